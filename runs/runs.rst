Runs
====

Every run is at full size, at the slow corner (SS, 0.63 V, 100 C) with 5% OCV derates and
19 ps of setup uncertainty, scan flops and clock gates in, and ideal clocks, since no
clock tree is built yet. Hold, overflow and DRC columns stay empty until the clock tree
and routing run. Areas are standard-cell areas after detailed placement.

=======  ==================================  =========  ==========  ==========  ======  ========  =====  ================
run      change                              level      stage       WNS (ps)    TNS     overflow  DRC    cell area (um2)
=======  ==================================  =========  ==========  ==========  ======  ========  =====  ================
flow1    first placement, INSTANCES = 2      fxs_group  placed      -205.4      -5.2e6  --        --     --
flow2    no setup from scan_en in the flow   fxs_group  placed      -144.2      -47922  --        --     --
flow2                                        fxs_top    placed      -120.6      -9910   --        --     --
flow3    spine and partition reset flops     fxs_group  placed      -66.7       -8008   --        --     19,393
flow3                                        fxs_top    placed      -64.6       -994    --        --     3,776
flow4    scheduler rework, top wires M4-M7   fxs_group  placed      -33.2       -601    --        --     19,279
flow4                                        fxs_top    placed      0.0         0       --        --     3,732
flow5    setup repair after placement        fxs_group  placed      +12.2       0       --        --     19,388
flow5                                        fxs_top    placed      +13.7       0       --        --     3,790
=======  ==================================  =========  ==========  ==========  ======  ========  =====  ================

Synthesized sizes of ``flow5``: the partition has 89,549 cells (32,654 flops, 3,122 clock
gates, 8.8% SLVT) and the top 18,083 (6,276 flops, 2.6% SLVT), the partition as a box.
The partition's die is 172.8 x 170.6 um at 63.0% utilization at the floorplan, 74.0%
after placement; the top's die is 418.6 x 355.4 um with a 70.8 um spine and a 12 um row
channel.

Records
-------

* 01-first-synthesis.rst: the cell counts and the choice of ``INSTANCES`` = 2.
* 02-scan-enable-and-reset.rst: flow1 and flow2.
* 03-scheduler-and-top-wires.rst: flow3 and flow4.
* 04-placement-repair.rst: flow5.
* 05-mutants.rst: the first mutants check and the tests that followed.

Sign-off's coverage check (``--only coverage`` on the top, run ``coverage``, at the
commit that added the mutant checks) passed with 98.2% of lines and 97.1% of branches;
it is not yet part of CI, which takes it from RTL freeze on.
