Scan enable and reset paths at placement
========================================

Runs ``flow1`` and ``flow2`` placed both levels with the full RTL at ``INSTANCES`` = 2.

The first placed partition missed by 205 ps, and every worst path started at
``scan_en``: the flow's constraints leave ``scan_en`` free so that the shift paths get hold
repair, and so its 280 ps input budget and a buffer tree to 30,000 scan flops were timed
at 640 ps::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_buffer.g_bank[5].queue[1][226]$_DFFE_PP_
     24   29.6   91.3  113.3  735.6 v scan_enable_l0_497/Y (BUFx4_ASAP7_75t_R)
                             -205.4   slack (VIOLATED)

``scan_en`` is 0 in functional use and moves only between shift cycles of 10 ns, which the
mode ``shift`` times. The flow's constraints now drop the setup check from ``scan_en`` and
keep its hold check. Sign-off's modes never read this exception.

The top then missed by 121 ps on a path from ``rst_n`` through the asynchronous clear of
the reset synchronizer and the whole reset tree, which the specification bounds by
640 ps as an asynchronous input. The spine's reset is now registered once more after the
synchronizer, and each partition registers its reset next to its pin, so the
asynchronous assertion reaches only those flops within the cycle.

=========  ===========  ============  ===========  ============
run        group WNS    group TNS     top WNS      top TNS
=========  ===========  ============  ===========  ============
flow1      -205.4 ps    -5,181,953    --           --
flow2      -144.2 ps    -47,922       -120.6 ps    -9,910
=========  ===========  ============  ===========  ============
