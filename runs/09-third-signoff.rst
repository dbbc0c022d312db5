Third whole sign-off of both levels
===================================

This record covers the slow-pclk workload's fix, the top's whole run ``signoff7`` on
``flow8``, the rebuild ``flow9``, the partition's whole run ``signoff9``, the top's new
power grid (``irprobe1``, ``flow10``) and the top's whole run ``signoff10`` on it, with
the flat timing and target scripts on it (``flat3``, ``targets3``), the west inputs' new
routing (``west1``, ``flow11``) and the top's whole run ``signoff11`` on that, with
``flat4`` and ``targets4``.

The workload at pclk 10 ns
--------------------------

The workload failed with pclk at its specified 10 ns (``make slow-pclk``): client 0's
first block was dropped for overflow after the register set-up. The fault was the
bench's. It wrote the pacing contexts during its 74,000-cycle register set-up, before the
groups were enabled, and each context's integrator took in its whole setpoint at every
visit with no block arriving: client 0's credit rose from 26 to 36 blocks a visit. Once
traffic started, the wound-up integrators sent more than the slots took and the region
overflowed, as the pacing loop in the interface specification says it must. The workload
now writes each client's context once its group is enabled, the rate ahead of the
setpoint, and the specification's pacing section says how to bring a client up. The bank
pile-up that the workload provokes held four writes on one bank for 31 cycles at the
bench's short pclk and 34 at 10 ns, against at least 20. The top's sign-off takes its
power from this workload at 10 ns, over the 4,000-cycle window that the bench brackets
with FIGURE lines.

``signoff7``: the top's whole run on ``flow8``
----------------------------------------------

``signoff7`` was a whole run of the top on ``flow8`` with the workload above. It was
stopped after 1 h 25 min, once its power check had passed: signoff/pending still listed
the top's power, and a row under which nothing fails turns the verdict to a failure, so
the run could not end OPEN. Before the stop it had passed 22 checks, among them bench
(8 of 8) and gatesim (8 of 8), and power (4 of 4 items, 548 mW on the workload with the
partitions). Its IR drop was open::

    ir   VDD 8.03% (56.2 mV) at u_group3, VSS 8.17%, against at most 2%

The worst nodes were the partitions' supply terminals (53 to 57 mV), then the pacing
memories' (32 to 36 mV at 2.4 mW each); the standard cells' worst was 21.3 mV on VDD and
23.6 mV on VSS at the spine's north edge. The power row left signoff/pending and the IR
rows took these figures. ``signoff8``, the next whole run of the top, was lost with the
machine before it reported.

``flow9``: the rebuild
----------------------

The build folder did not survive the machine's stop, so ``flow9`` rebuilt both levels
from the committed files, at 8 threads as before, in about 6 minutes. Its final reports
give the figures of ``flow8``: the partition at setup +8.8 ps and hold +10.2 ps, the top
at +15.3 ps and +10.3 ps.

``signoff9``: the partition, SIGNOFF PASS
-----------------------------------------

``signoff9`` is the partition's whole run on ``flow9`` (``-j 10``, 75 minutes, with the
top's grid trials beside it)::

    PASS  lock, placement, size, grid, structure, design, macros, crossings, lvs,
          parasitics, electrical, slack, corners, equiv, bench, coverage, rtl,
          exceptions, constrained, clocks, sdc, routing, drc, power, ir, mutants,
          gatesim
    SIGNOFF PASS fxs_group: 27 passed; not applicable: frozen, antenna, rebuilt,
          levels, goals, faults, record

Its figures: setup +23.8 ps, hold +9.7 ps, 130.8 mW on the workload, and the mutants
check passed on the bench's new tests: 27 of 30 caught in the full draw (at least 85%)
and 16 of 20 in the control draw (at least 70%). runs/signoff.csv holds the recorded
figures, and runs/excerpts/signoff9-verdict.txt the verdict lines.

The top's power grid
--------------------

The partitions draw about nine tenths of the top's current through their M5 pins, and
the top fed them through M6 straps every 10.8 um, M7 every 21.6 um and M8 and M9 every
32.4 um. The implementation plan (section Floorplan) gives the top 2% of the 3% budget,
and ``signoff7`` read four times that.

``make ir-probe`` (flow/fxs_top/ir_probe.tcl) solves the top's grid with the place and
route tool's static analysis, each partition drawing 128.5 mW (its own run's figure at
the time) and each pacing memory 2.4 mW, the standard cells nothing. It ranks grids in
seconds on the grid stage's database; sign-off stays the judge. On ``flow9``'s top it
read 23.8 mV on VDD and 28.3 mV on VSS, where ``signoff7`` read 56.2 and 57.2 mV, so
sign-off's model read about 2 to 2.4 times the probe's on that grid.

``irprobe1`` tried grids on the grid stage: each was written into the strap lines of
flow/fxs_top/pdn.tcl, the top's grid stage rebuilt, and ``make ir-probe
IR_PROBE_STAGE=3_pdn`` run on it (strap width and pitch in um; the probe's worst drop in
mV; the routed ones through the whole top flow at 4 threads)::

    grid  M6          M7           M8, M9          VDD    VSS   routed
    old   0.288/10.8  0.544/21.6   1.6/32.4        23.8   28.3  flow9: +15.3 ps
    A     0.288/10.8  0.544/21.6   2.0/10.8        10.7   12.0
    B     0.288/10.8  0.544/10.8   2.0/10.8         5.3    5.8
    C     0.288/5.4   0.544/10.8   2.0/10.8         3.6    3.0  4 router violations
                                                                left at the south
                                                                pins, -21 ps
    A3    0.288/10.8  0.544/21.6   1.6/5.4          9.0    9.5
    G2    0.288/10.8  0.288/10.8   1.6/5.4          4.8    5.0  clean, +0.6 ps
    G7    0.288/10.8  0.160/7.2    1.6/5.4          4.8    4.9  clean, +13.5 ps
    H2    0.160/5.4   0.288/10.8   1.6/5.4          4.5    3.1  clean, +11.4 ps

M8 and M9 carry no signals, so they went as dense as their spacing rule lets 1.6 um
straps go; at 2.0 um the router's check found 283 spacing faults between them. Denser M6
and M7 at their old widths (grid C) took tracks that the switch and scan pins at the south
edge need. Narrower straps at half the pitch take about the tracks of the old ones, and
grid H2 was kept: ``flow10`` is the top rebuilt on it, with setup +11.4 ps and hold
+13.2 ps in the flow's final report, no router violation, and the probe at 4.5 mV on VDD
and 3.1 mV on VSS. The same layout came out of the flow at 4 and at 8 threads.

``signoff10``: the top on ``flow10``
------------------------------------

``signoff10`` is the top's whole run on ``flow10`` (``-j 12``, 72 minutes)::

    PASS  lock, placement, size, design, structure, parasitics, slack, corners,
          crossings, grid, equiv, rtl, exceptions, clocks, constrained, sdc, lvs,
          routing, macros, bench, coverage, gatesim, power, mutants, drc, levels,
          goals
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst input3555/A 0.3393 ns (at most 0.32)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7934 % (at most 2), 26.6 mV at u_group3 (330.936, 269.064)
            fail drop/VSS: 2.7419 % (at most 2), 19.2 mV at u_group1 (331.128, 86.424)
    SIGNOFF FAIL fxs_top (not signed off): 27 passed; failed: electrical; open: ir

Setup +11.8 ps and hold +11.0 ps, 558.1 mW on the workload at pclk 10 ns, drc clean on
303 of 1,512 windows with the new grid, mutants 27 of 30 and 16 of 20, and the levels
check passed on ``signoff9``'s verdict.

The drop fell from 8.03% to 3.79% on VDD and from 8.17% to 2.74% on VSS, far less than the
probe had promised (26.6 mV against its 4.5 mV, where it had read 23.8 mV against sign-
off's 56.2 mV on the old grid). Sign-off's own current file (ir/VDD.current.csv) shows
why. Its solver takes each partition's power in at one node on each of the partition's 40
M5 supply pins, all on the partition's middle row (y = 269.064 um in u_group3), so about
187 mA a partition enter the grid along one row of nodes. The largest currents run from
there through about a micron of each pin's M5 to the nearest M6 strap (2.1 mA), through
that crossing's via (1.5 mA), along M6 to the nearest M7 strap (2.0 mA), and up through M6
to M7 vias of 3.0 mA each. The probe runs the same kind of solve with the flow's layer
values in place of sign-off's, and its figures were off by a factor that changed with the
grid (2.4 on the old one, 5.9 on the new): it ranked the grids but did not predict sign-
off's drop. What decides sign-off's figure is the grid near that row: more M6 straps and
via cuts over the partitions, or more supply pins on the partition. Neither was tried in
this pass; the top's IR row and the summed-drop row in signoff/pending carry the new
figures and this cause.

The slew miss is ``apb_pwdata[4]``, a west input, which the router took 173 um along the
empty row channel on M4 at the least width in place of M6 over the partition.

The west inputs (``west1``)
---------------------------

Each try rebuilt the top's route stage (4 threads) and ran sign-off's electrical and
slack checks on it (``--only electrical,slack``, an output folder of its own)::

    west inputs' rule and layers                 flow setup   sign-off
    spacing x2, layers M6-M7                     -5.8 ps      (flow failed)
    spacing x2, width x2 M1-M7                   -48.4 ps     (flow failed)
    spacing x2, layers M4-M7                     -0.2 ps      (flow failed)
    spacing x2, width x2 M4-M7                   +11.5 ps     slew 0.3397 ns (on M2,
                                                              172 um), setup +6.6 ps
    spacing x2, width x2 M4-M7, layers M4-M7     +4.2 ps      slew met, setup -2.0 ps
    spacing x2, width x2 M4-M7, M1-M3 closed     +9.9 ps      slew met, setup +12.8 ps,
      in the row channel                                      hold +1.4 ps

Forcing the west inputs onto a layer range moved the switch inputs' routes in the spine,
where the setup margin is smallest. Closing the channel's M1 to M3, which only the west
inputs cross, kept them on the wide M6 wires over the partition and left the rest of the
layout about as it was. ``flow11`` is the top with that rule, the last row above.

Flat timing and targets
-----------------------

``flat3`` and ``targets3`` ran on ``flow10``: flat setup +16.7 ps and hold +10.2 ps at
worst, and the top's hold buffers at 5.75% of its cell area, under the 7% that ``flow8``
had missed (7.64%): the top's hold buffers fell from 4,113 to 2,986 with the new grid's
routes. The row for it left signoff/pending.

``flat4`` and ``targets4`` ran on ``flow11``, the layout of ``signoff11``
(runs/excerpts/flat4-summary.txt, flat4-clock.txt and targets4-cells.txt)::

    mode   corner  setup WNS   setup TNS   hold WNS    hold TNS  (ps)
    func   slow        13.73        0.00      13.60        0.00
    func   fast       130.25        0.00       4.74        0.00
    shift  slow       451.58        0.00      14.61        0.00
    shift  fast       550.80        0.00       2.86        0.00

Insertion delay is 455.0 ps at SS and 302.5 ps at FF (at most 645), skew 36.3 ps and
37.0 ps (at most 120), and the H-tree's taps spread over 5.4 ps and 6.2 ps (at most 10).
The top's hold buffers are 5.76% of its cell area (2,988 cells) and 2.17% over the chip;
SLVT cells are 11.07% of the top's cells and 9.74% of the partition's. Each script failed
its broken copy, as it must. The worst flat hold, +2.9 ps in shift mode at FF, is the
switch input ``sw_block[27]``, the path of sign-off's worst hold below (+1.4 ps).

``signoff11``: the top on ``flow11``
------------------------------------

``signoff11`` is the top's whole run on ``flow11`` (``-j 12``, 69 minutes, with ``flat4``
and ``targets4`` beside it)::

    PASS  lock, placement, size, structure, design, crossings, equiv, parasitics,
          electrical, slack, corners, grid, clocks, constrained, exceptions, sdc,
          lvs, rtl, power, coverage, routing, bench, macros, gatesim, mutants, drc,
          levels, goals
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.7934 % (at most 2), 26.6 mV at u_group3 (330.936, 269.064)
            fail drop/VSS: 2.7419 % (at most 2), 19.2 mV at u_group1 (331.128, 86.424)
    SIGNOFF OPEN fxs_top (not signed off): 28 passed; open: ir

Setup +12.8 ps (``scan_in[53]`` into ``u_group2``), hold +1.4 ps (``sw_block[27]``), the
worst slew 0.296 ns on a west input (at most 0.32), 558.1 mW on the workload, 99.0% of
lines and 98.2% of branches, mutants 27 of 30 (90%) and 16 of 20 (80%), drc clean on 303
of 1,512 windows, and the levels check passed on ``signoff9``. The IR drop is that of
``signoff10``, as the grid is the same, and stays open in signoff/pending with its
cause. runs/excerpts/signoff11-verdict.txt holds the verdict lines, and runs/signoff.csv
the recorded figures.

``make ir-targets`` then added the two levels' drops from ``signoff9`` and ``signoff11``
(``targets4``, runs/excerpts/targets4-ir.txt): 4.78% on VDD and 3.68% on VSS against 3%,
which the ir-targets row in signoff/pending lists. Its check on a copy with the
partition's drop raised failed, as it must.

The parts of CI that this pass's changes reach were run on ``flow11``: the flow of both
levels, the top's early sign-off checks, equivalence of the top's routed netlist with the
RTL, the floorplan and scan target check (67 of 67 at the top), the scan shift simulation
of both levels, and the cell targets with their fault check; all passed. The whole of
.ci/run was not repeated on a clean clone in this pass.
