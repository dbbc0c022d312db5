The switch inputs' detours, the top's IR drop and release 1.0
=============================================================

This record covers the cause of the switch inputs' setup misses that kept the wider
partition supply pins out of the last pass, the port buffers that cure it (``flow12``),
the hold ECO on the top's routed database, the record runs of the new layouts
(``rec14``, ``rec15``, ``rec16``) and the release run from a clean checkout
(``release1``).

What the switch inputs missed on
--------------------------------

The previous record (Closure of the top's IR drop, hold, mutants and the offset sweep,
section Attempts) put the setup misses of grid3's layouts down to the clock: capture
registers clocked up to 70 ps before the budgets' reference register. That reading was
wrong. grid3 was rebuilt from the committed flow with the partition's M5 pins at
0.408 um (``exp1``, the same -77.0 ps as before) and read again on the router's
extraction:

* The spine's clk registers are clocked within 18 ps of one another at SS (417.0 to
  435.5 ps, 6,134 registers) and within 13 ps at FF (258.6 to 271.3 ps). The 1,184
  capture registers of the switch inputs lie inside that spread.
* The 67 ps between the reference (459.2 ps) and the capture register of the worst path
  (391.9 ps) in the timing report are the two ends of the 5% derate, late on the
  reference's clock path and early on the capture's, about 42 ps on an insertion of
  425 ps, plus about 25 ps between the two registers. The earlier figures of 458 and 388
  ps were these derated arrivals.
* The difference between the layouts that met setup and those that did not is in the
  port wires. The worst path, ``sw_block[502]``, has its pin at x = 263.1 um under
  ``u_group1``, 19 um east of the spine's rows, and its first buffer at the foot of the
  spine (239.2, 3.2). The router took the net up M7 to y = 54.7 um, west along M6 into
  the spine and down M7 again to the buffer: 160.7 um of wire behind the tester's
  BUFx2: 27.3 fF, a slew of 221 ps at the pin, and 241 ps from the pin through the two
  buffers in front of the hold cells. The next four misses were nets of 125 to 158 um.

About 500 switch nets a side have their pins under the lower partitions, whose M1 to M5
are closed, so each rises on M7 at its pin and crosses the partition on M6 at a height of
its own: with the M6 pitch of 0.064 um and the top's straps, some 60 um of tracks a side.
The placer put every port buffer at the foot of the spine, next to the pins, so every
net that got a higher track came down the spine again. Which nets got which tracks moved
with any change to the partition's views or the top's grid, which is why the misses
looked chaotic.

The cure: port buffers at their tracks' height
----------------------------------------------

flow/fxs_top/ports.tcl, called in the detailed placement stage after the port buffers
are inserted, spreads each side's buffers of the south ports whose pins lie outside the
spine up the spine's edge, eight to a micron of height, the farthest pin lowest, and
moves the register behind each buffer next to it; the legalizer then finds each its
nearest free site. 511 buffers went up the west edge and 510 up the east, over 64 um
each.

On grid3's pins (``flow12``, the committed flow) the switch inputs' wires came out at a
mean of 69.7 um (75.0 um in ``exp1``), 108.7 um at the 90th percentile (136.2) and
172.6 um at most (197.1); the five worst nets of ``exp1`` went from 125 to 161 um to 64
to 89 um. After repair on the global routes, 1,333 gcell edges stood over the adjusted
capacity (M6 and M7 are given 60% of their tracks), all with free tracks, against 770 in
``exp1``; the detailed router finished with no marker. The flow read setup +11.0 ps and hold
+3.7 ps at the end, and the grid probe read 1.79% on VDD and 1.27% on VSS, within the
top's 2%. The layouts rebuild identically at 4 and at 8 threads (same DEF files).

The hold ECO
------------

``rec15`` (sign-off's timing and electrical checks on that layout) failed hold on one
endpoint: ``sw_block[776]`` at -0.3 ps at FF in both modes, where the flow's extraction
read +3.7 ps. The path runs through two hold buffers, the first of them an SLVT BUFx2.
The top now has a stage ``9_eco`` (flow/fxs_top/eco.tcl, flow/lib/eco.tcl) on the routed
database, ahead of fill and the final views: every hold path under 8 ps at the fast
corner has its buffers taken, from the capture end, to the regular-Vt cell of the same
size, as long as the endpoint keeps 20 ps of setup. The flavors share one footprint and
one set of pin shapes, so no wire moves. One swap was made (``hold8844``, SLVT to RVT):
the endpoint went to +10.0 ps of hold with 72.1 ps of setup, and the flow's worst hold to
+8.2 ps (``sw_block_q[115]``), with setup unchanged at +11.0 ps.

Record runs
-----------

Sign-off's record check compares each whole run's main figures with runs/signoff.csv, so
the new layouts' figures were written there first, by runs of the checks that give them
with ``--record``:

=======  =========  =====================================================================
run      level      result
=======  =========  =====================================================================
rec14    fxs_group  SIGNOFF PARTIAL, 16 checks passed: setup +21.3 ps, hold +9.5 ps,
                    131.5 mW, IR 0.72% on VDD and 0.70% on VSS (runs/excerpts/
                    rec14-fxs_group.txt)
rec15    fxs_top    stopped after slack failed hold on ``sw_block[776]`` (-0.3 ps), before
                    the ECO (runs/excerpts/rec15-fxs_top.txt)
rec16    fxs_top    after the ECO: slack, electrical, clocks, sdc and the rest pass, setup
                    +7.3 ps, hold +5.9 ps (runs/excerpts/rec16-fxs_top.txt)
rec17    fxs_top    power and ir alone
=======  =========  =====================================================================

rec16 and rec17 read the top's power as 34.8 mW and its drop as 1.67%: a run of some
checks counts no partition power, because the partitions' power comes only from a whole
partition run on the same GDS, and build/signoff/fxs_group then held ``signoff12``, on
the old GDS. Both figures are therefore not the top's, and the top's power row of
runs/signoff.csv was left at ``signoff11``'s 558.1 mW; the release run below measured
both with the partitions in. The grid probe on flow12's top, with the partitions at
130.8 mW, read 1.79% on VDD and 1.27% on VSS (runs/excerpts/irprobe3-summary.txt), so
fxs_top:ir and ir-targets left signoff/pending before the release.

Release 1.0
-----------

``release1`` is the release run of commit b1ebcdf: a clean clone, ``make signoff
THREADS=8 SIGNOFF_JOBS=14`` (both levels rebuilt from synthesis to GDS, sign-off of each
level, flat timing and the clock, cell and IR target scripts, each with its check on a
broken copy), then ``make handoff``. The layouts it built equal flow12's (same DEF and
GDS files as the working build).

=====================================  ===========  ===================================================
step                                   time (UTC)   result
=====================================  ===========  ===================================================
both levels to GDS                     06:13-06:23  as flow12
sign-off, fxs_group                    06:23-07:34  SIGNOFF PASS, 29 checks passed
sign-off, fxs_top                      07:34-08:41  SIGNOFF FAIL, 28 passed; failed drc and lvs
flat timing (four sessions)            08:41-09:29  FAIL: hold -2.23 ps (func, FF) and -1.24 ps
                                                    (shift, FF) on ``sw_block[115]``; setup +15.76 ps
flat timing on a broken copy           09:29        failed, as it must
clock targets and broken copy          09:29        PASS: insertion 490.7 and 305.9 ps, skew 58.1
                                                    and 34.0 ps, tap spread 5.75 and 6.45 ps; the
                                                    copy failed
cell targets and broken copies         09:29        PASS: hold buffers 1.99%, 6.28%, 2.21% chip;
                                                    SLVT 10.46%, 9.09%; the copies failed
IR targets and broken copy             09:29        PASS: summed 2.515% VDD, 2.108% VSS; the copy
                                                    failed
make handoff                           09:29-09:30  17 views, none missing or empty
=====================================  ===========  ===================================================

Verdict lines (runs/excerpts/release1-verdicts.txt)::

  SIGNOFF PASS fxs_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL fxs_top (not signed off): 28 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, faults

The partition: setup +21.3 ps, hold +9.5 ps, 131.5 mW, drop 0.72% on VDD and 0.70% on
VSS, coverage 99.6% of lines and 98.9% of branches, mutants 27 of 30 and 17 of 20, and
record passed against rec14's figures. The top: setup +7.3 ps, hold +5.9 ps, 560.8 mW
with the partitions, drop 1.80% on VDD (12.6 mV at ``u_group3``) and 1.41% on VSS
against 2%, coverage 99.1% and 98.4%, mutants 27 of 30 and 16 of 20 (the same survivors
as before), and record passed (power 560.8 mW against signoff11's 558.1).

Both failures at the top have one cause, in the merge of the partition into the top's
GDS. The writer reads the kit's cell GDS and the partition's GDS, which holds its own
copies of the 286 kit cells and 5 via cells that it uses, and joins cells of one name by
adding their shapes, so each of these 291 cells held its shapes twice: lvs failed
gds/cells (``fxs_group is not drawn as in its library``), and drc failed the same item
and four rules on M4 and M5 (3,912 M4.AUX.3, 4,025 M4.S.1, 19,163 M4.W.3 and 26
M5.AUX.3 markers in fxs_top, spread over the windows, on the doubled via cells that the
top's own wires use too). The partition's own GDS has no such copy. The same merge wrote
signoff11's GDS, whose lvs and drc passed; why the doubling shows only now was not
traced.

The fix is scripts/gds_dedupe.py, called by the top's final stage after the writer: it
puts every cell that the kit's GDS or the partition's GDS defines back to that
definition, and fails on a cell whose shapes are not a whole multiple of it. On the same
layout the partition cell of the top's GDS then equals the partition's GDS shape for
shape. lvs then passed alone (``lvs20``, 7 of 7). A first version, which gave every
shared via cell the partition's definition, shorted VDD to VSS at the top (``lvs18``):
one via cell, ``VIA_VIA45_1_2_58_58``, is defined otherwise by the top, and now keeps the
top's definition in a cell of its own. drc alone on the fixed GDS (``drc21``) passed
gds/cells and left 52 markers of M4.W.3 (M4 vertical width an even multiple of the
least) at x = 367.2 to 367.3 um, y = 341.6 to 343.1 um, over ``u_group3`` near the
north edge, where release1 also had 26 M5.AUX.3 markers; the router's own check reports
none there. Those wires were not read or mended in this pass, and the row
fxs_top:drc:rule/M4.W.3 stands in signoff/pending.

Release 1.0 is therefore commit b1ebcdf and is **not signed off**: the partition passed
and the top failed drc and lvs on its GDS. Since no whole run passed at both levels,
sign-off was not run with ``--release``. The whole run took 3 h 16 min (06:13:30 to 09:29:37).

One session of flat timing (shift at FF) was started by hand from the same checkout at
08:58, beside the sequential sessions of ``make signoff``, so that the run would end in
this session; make then found its report made and went on. Its inputs and command were
make's own.

Against the README's table before the run: the partition's sign-off figures equal
rec14's, and the top's setup and hold equal rec16's; the top's power (560.8 mW) is within
0.5% of the recorded 558.1; flat setup moved from +13.7 ps (flat5, the old layouts) to
+15.8 ps, and flat hold from +2.9 ps to -2.2 ps, a miss that the top's own sign-off does
not see (signoff/pending, flat-func-fast-hold and flat-shift-fast-hold: about 10 ps
between the top's and flat timing's reading of one port path, not traced); insertion
rose from 455 to 491 ps at SS with the ten spine delay cells that the later partition
insertion called for (eight before); skew from 36 to 58 ps at SS; hold buffers at the
top from 5.8% to 6.3%.

``make htree-report`` then ran in the same checkout on release1's flat clock reports
(``htree2``, runs/excerpts/htree2-report.txt): PASS, taps within 5.75 ps at SS and
6.45 ps at FF, insertion 463 to 491 ps at SS and 296 to 306 ps at FF, and skew 23 to
31 ps within each placement (58 and 34 ps over the chip).

Not done in this pass: a whole run of the top on the fixed GDS, the top's M4.W.3 markers
(signoff/pending), the flat hold miss, and sign-off with ``--release`` at either level.

