Runs
====

Every run is at full size, with scan flops and clock gates in. Setup is at the slow
corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF), with 5% OCV derates and the
specification's uncertainties. Placed runs use ideal clocks and have no hold figure;
routed runs are timed on the flow's extracted wires, with the clock trees built. WNS and
hold are in ps. Overflow is the global router's, DRC the router's markers after the
finish, and areas are standard-cell areas of the last stage.

=======  ==================================  =========  ==========  ========  ======  ========  ========  =====  ================
run      change                              level      stage       WNS (ps)  TNS     hold      overflow  DRC    cell area (um2)
=======  ==================================  =========  ==========  ========  ======  ========  ========  =====  ================
flow1    first placement, INSTANCES = 2      fxs_group  placed      -205.4    -5.2e6  --        --        --     --
flow2    no setup from scan_en in the flow   fxs_group  placed      -144.2    -47922  --        --        --     --
flow2                                        fxs_top    placed      -120.6    -9910   --        --        --     --
flow3    spine and partition reset flops     fxs_group  placed      -66.7     -8008   --        --        --     19,393
flow3                                        fxs_top    placed      -64.6     -994    --        --        --     3,776
flow4    scheduler rework, top wires M4-M7   fxs_group  placed      -33.2     -601    --        --        --     19,279
flow4                                        fxs_top    placed      0.0       0       --        --        --     3,732
flow5    setup repair after placement        fxs_group  placed      +12.2     0       --        --        --     19,388
flow5                                        fxs_top    placed      +13.7     0       --        --        --     3,790
flow6    clock trees, H-tree, routing, GDS   fxs_group  GDS         +1.7      0       +11.7     0         0      --
flow6                                        fxs_top    GDS         +1.9      0       +10.2     0         0      --
flow7    test_mode slew, port budgets,       fxs_group  GDS         +7.3      0       +10.1     0         0      19,976
         reset bound at the partitions
flow7                                        fxs_top    GDS         +4.2      0       +12.2     0         0      4,152
flow8    partition test_mode on global       fxs_group  GDS         +8.8      0       +10.2     0         0      19,955
         routes, west input spacing, port
         margin in the top's repair
flow8                                        fxs_top    GDS         +15.3     0       +10.3     0         0      4,251
flow9    rebuild of flow8 after the          fxs_group  GDS         +8.8      0       +10.2     0         0      19,955
         machine's stop
flow9                                        fxs_top    GDS         +15.3     0       +10.3     0         0      4,251
flow10   top grid: M6 0.16 um every 5.4,     fxs_top    GDS         +11.4     0       +13.2     0         0      4,253
         M7 0.288 every 10.8, M8 and M9
         1.6 every 5.4
flow11   west inputs twice as wide from      fxs_top    GDS         +9.9      0       +2.8      0         0      4,261
         M4 up, row channel's M1-M3 closed
flow12   partition M5 pins 0.408 um wide     fxs_group  GDS         +5.8      0       +10.1     0         0      20,101
flow12   south port buffers spread up the    fxs_top    GDS         +11.0     0       +8.2      0         0      4,400
         spine's edges; hold ECO (9_eco)
flow13   688bcd3 rebuilt for flat timing     both       GDS         --        --      --        --        --     as flow12
integ1   bank-read repair at the old         fxs_group  placed      -90.6     -4146   --        --        --     22,468
         outline: 73.3% at the floorplan
flow14   five RTL repairs, partition at      fxs_group  GDS         +13.6     0       +11.1     0         0      23,728
         63% (186.6 x 183.6 um)
flow14                                       fxs_top    GDS         +5.0      0       +11.3     0         0      --
flow15   rst_n's clk synchronizer clears     fxs_top    GDS         +18.0     0       +10.0     0         0      4,321
         both flops again
flow16   integrator scaled at a resize,      fxs_top    GDS         +5.1      0       +11.3     0         0      4,196
         delay cells for hold repair
flow17   setpoint steps settle, overhead     fxs_top    GDS         +2.2      0       +10.5     0         0      --
         share moved at the switch
flow18   integrator runs until the switch    fxs_top    GDS         +6.7      0       +11.6     0         0      4,533
=======  ==================================  =========  ==========  ========  ======  ========  ========  =====  ================

Synthesized sizes of ``flow5``: the partition has 89,549 cells (32,654 flops, 3,122 clock
gates, 8.8% SLVT) and the top 18,083 (6,276 flops, 2.6% SLVT), the partition as a box.
The partition's die is 172.8 x 170.6 um at 63.0% utilization at the floorplan, 74.0%
after placement; the top's die is 418.6 x 355.4 um with a 70.8 um spine and a 12 um row
channel. After routing (``flow8``) the chip holds 448,969 standard cells, fill and taps
left out.

Sign-off and scripts
--------------------

=========  ===================================  ===============================================================
run        what                                 result
=========  ===================================  ===============================================================
signoff1   whole sign-off of fxs_group, flow7   FAIL: 25 passed; failed electrical, mutants, record
signoff2   whole sign-off of fxs_top, flow7     not ended; the checks decided pass (crossings after a fix)
flat1      flat timing, both levels, flow7      pass: setup +14.6 ps, hold +8.4 ps at worst
targets1   clock, cell and IR target scripts    clock and cell targets pass; IR not run (no top run)
mutants2   bench and mutants of fxs_top         bench passes (23.5 s); 27 of 30 and 16 of 20 caught
cov1       coverage of the bench at the top     99.0% of lines, 98.2% of branches
signoff3   whole sign-off of fxs_group, flow8   OPEN: 26 passed; mutants open (old bench), figures recorded
mutants3   bench and mutants of fxs_group,      27 of 30 and 16 of 20 caught; bench passes (28.0 s)
           new tests
flat2      flat timing, both levels, flow8      pass: setup +15.3 ps, hold +9.1 ps at worst
targets2   clock and cell target scripts,       clock targets pass; cells pass with the top's hold share
           flow8                                listed (7.64%)
signoff4   whole sign-off of fxs_top, flow8     stopped after an hour (drc at 37 of 303 windows); power
                                                and IR failed on the workload's pclk, the rest passed
cov2       coverage of the bench at the top,    99.0% of lines, 98.2% of branches
           new tests
signoff5   drc of fxs_top, flow8 (--only)       pass: 303 of 1,512 windows, no marker beyond a stock block's
signoff6   the top's remaining checks, flow8    13 passed (mutants 27 of 30, 16 of 20); levels open on
           (--only, --record)                   signoff3's OPEN verdict; figures recorded
signoff7   whole sign-off of fxs_top, flow8,    stopped after 1 h 25 min on a stale pending row; power
           workload at pclk 10 ns               passed (548 mW), IR open at 8.03% VDD, 8.17% VSS
signoff8   whole sign-off of fxs_top, flow8     lost with the machine before it reported
signoff9   whole sign-off of fxs_group, flow9   PASS: 27 passed, setup +23.8 ps, hold +9.7 ps, 130.8 mW,
                                                IR 0.99% VDD and 0.94% VSS
irprobe1   the top's grid under its macros'     grids ranked; H2 kept (4.5 mV VDD, 3.1 mV VSS against
           currents, eleven grids               23.8 and 28.3 on the old grid)
flat3      flat timing, both levels, flow10     pass: setup +16.7 ps, hold +10.2 ps at worst
targets3   clock and cell target scripts,       pass: the top's hold buffers 5.75% of its cell area
           flow10
signoff10  whole sign-off of fxs_top, flow10    FAIL: 27 passed; slew of apb_pwdata[4] 0.339 ns; IR open
                                                at 3.79% VDD, 2.74% VSS
west1      west inputs' routing rules, with     six tries; the rule of flow11 kept (slew met, setup
           sign-off's electrical and slack      +12.8 ps, hold +1.4 ps)
           (--only)
signoff11  whole sign-off of fxs_top, flow11    OPEN: 28 passed; IR open at 3.79% VDD, 2.74% VSS; setup
                                                +12.8 ps, hold +1.4 ps
flat4      flat timing, both levels, flow11     pass: setup +13.7 ps, hold +2.9 ps at worst
targets4   clock, cell and IR target scripts,   clock and cell targets pass (top hold buffers 5.76%); IR
           flow11                               summed 4.78% VDD, 3.68% VSS, listed
irprobe2   the grid probe in openroad, on       reads 3.79% and 2.74%, sign-off's figures; ranks grid1 to
           signoff11's layout and the attempts  grid3
grid1      top M6 every 2.7 um over the         probe 1.99% VDD, 1.75% VSS; top setup -72.7 ps (switch
           partitions                           inputs); a 1.4 um shift of the straps -66.8 ps
grid2      partition M5 pins 0.312 um           probe 2.10%, 1.49%; setup +9.6 ps; upper row's straps moved:
                                                1.98%, 1.49%, setup -6.9 ps
grid3      partition M5 pins 0.408 um           probe 1.79%, 1.27%; six layouts, setup -42 to -77 ps on
                                                switch inputs; not taken
signoff12  whole sign-off of fxs_group, flow9   PASS: 29 passed; setup +23.8 ps, hold +9.7 ps, IR 0.99% and
           layout, bench with +test=corners     0.94%, mutants 27 of 30 and 17 of 20
signoff13  whole sign-off of fxs_top, flow11    killed for memory after 18 min (13 checks passed); not
           layout, bench with +test=corners     repeated
bench14    fxs_top --only bench,coverage,       PARTIAL: bench, coverage (99.1%, 98.4%) and mutants (27 of 30,
                                                16 of 20) pass
           mutants, on the same commit
flat5      flat timing, both levels, flow9 and  pass: setup +13.7 ps, hold +2.9 ps at worst (shift, FF),
           flow11, with each placement's worst  placements' inside hold +10.2 ps, edge +22.5 to +34.1 ps
targets5   clock, cell and IR target scripts    clock and cell targets pass; IR summed 4.78% VDD, 3.68% VSS,
                                                listed
htree1     make htree-report, flow11 layout     pass: tap spread 5.4 and 6.2 ps, insertion 455 and 303 ps,
                                                skew per placement 21 to 34 ps
handoff1   make handoff, flow9 and flow11       17 views in build/handoff/, none missing or empty
exp1       grid3 rebuilt, flow of 4bb7b65 with  top setup -77.0 ps: switch nets up to 161 um, brought down the
           the partition pins at 0.408 um       spine again to buffers at its foot
rec14      fxs_group, checks with figures,      PARTIAL: 16 passed; setup +21.3 ps, hold +9.5 ps, 131.5 mW, IR
           --record, flow12                     0.72% and 0.70%
rec15      fxs_top, the same, flow12 before     stopped: hold -0.3 ps on sw_block[776]
           the ECO
rec16      fxs_top, the same, after the ECO     slack, electrical and the rest pass: setup +7.3 ps, hold +5.9
                                                ps; power and IR without the partitions (see the record)
rec17      fxs_top power and ir alone           34.8 mW, 1.67%: no partition power without a whole partition
                                                run on the same GDS; not used
release1   clean checkout of b1ebcdf: make      partition PASS (29); top FAIL (28 passed; drc and lvs on the
           signoff, make handoff                doubled cells of the merged GDS); scripts: flat timing FAIL (hold
                                                -2.2 ps func FF, -1.2 ps shift FF), clock, cell and IR targets
                                                pass, each fault check failed as it must; handoff 17 views
lvs18      fxs_top lvs alone, first GDS fix     FAIL: VDD to VSS short, the partition's via definition at the
                                                top
lvs20      fxs_top lvs alone, commit 8317087    pass (7 of 7)
htree2     make htree-report, release1's        pass: tap spread 5.75 and 6.45 ps, insertion 491 and 306 ps,
           checkout and flat reports            skew per placement 22 to 31 ps
drc21      fxs_top drc alone, commit 8317087    FAIL: gds/cells passes; 52 M4.W.3 markers at one spot over
                                                u_group3, listed
flat6      flat timing on flow13 with the       hold +8.18 ps at FF in both modes (was -2.23 and -1.24 ps)
           top's own reference registers
cross1     fxs_top crossings, flow14            FAIL: rst_n taken past the first-stage-only synchronizer
cross2     fxs_top crossings, flow15            pass
signoff14  whole sign-off of fxs_top, flow15    stopped: 18 passed (setup +14.7 ps, hold +8.1 ps, lvs,
                                                crossings); coverage build failed on the bench's size; the
                                                partition's run beside it killed for memory
bench15    fxs_top bench and coverage, the      bench FAIL (workload underrun, resize_grow on one group);
           bench split into processes           coverage ERROR on the failing run
bench16    the same, workload setpoints         bench FAIL (resize_grow on one group)
bench17    the same, resizes forked per group   bench PASS (14), coverage PASS: 98.8% lines, 98.2% branches
drc22      fxs_top drc alone, flow15            OPEN: 60 M4.W.3 markers over u_group1, listed
flat7      flat timing and clock targets,       pass: setup +17.5 ps, hold +10.1 ps; insertion 488 and
           flow15                               312 ps, skew 41 and 37 ps, taps 5.9 and 6.7 ps
signoff15  fxs_group --only, no simulation,     19 checks pass: setup +22.3 ps, hold +10.9 ps, lvs, crossings
           flow15
mutants4   fxs_top mutants, bench17's bench     pass: 27 of 30, 18 of 20
bench18    fxs_group bench and coverage with    bench PASS (13), coverage PASS: 99.8% lines, 99.4% branches
           the ten runs (CI's part)
bench19    fxs_top --only lock,design,bench,    bench PASS: ten runs in 103.7 s, reset_clk with the two new
           reset_clk's new read pileups         pileups on group 1
size1      the bench at INSTANCES = 3 and 4     resize runs pass at 3 and 4 after two bench fixes; workload
           (scratch copies)                     fails at 3 and 4, full_load at 4 (the bench's programming
                                                and switch model)
pads1      make macro-pads on drc22's markers   pass: 74 pads inside their pins, 60 of 60 markers on them
signoff16  whole sign-off of fxs_group,         OPEN: 27 passed, goals open (die area, listed); setup +22.3
           flow15, --record                     ps, hold +10.9 ps, 140.7 mW, IR 0.72% and 0.70%, mutants 27
                                                of 30 and 19 of 20; a first try killed for memory
signoff17  whole sign-off of fxs_top, flow15,   OPEN: 26 passed; drc (M4.W.3, tool row), levels and goals
           --record                             open, listed; setup +14.7 ps, hold +8.1 ps, 598.8 mW, IR
                                                1.70% and 1.42%, mutants 27 of 30 and 19 of 20
flat8      flat timing, clock, cell and IR      flat pass (setup +17.5 ps, hold +10.1 ps), clock targets as
           targets, macro-pads, on flow15 and   flat7, cells pass with the top's hold share listed (7.47%),
           signoff16/17 (targets6)              IR summed 2.42% VDD and 2.13% VSS, macro-pads pass; each
                                                fault check failed as it must
bench20    fxs_top --only lock,design,bench     bench PASS: ten runs in 117.2 s
           with corners' new read backlog
probe24    the pacing sample against the pins,  at 2 instances the cut lies from t + 40 - d to t + 43, d the
           a probe beside the bench (not        streams' difference in cycles of pcs_ready low; later at 3
           committed)                           and 4
bench21    resize_shrink and resize_grow,       b47ca07 fails (shrink at all 8 seeds, grow at 1 and 2); the
           seeds 1 to 8, before and after the   repair passes at all 8
           integrator's scaling
size2      whole_client at INSTANCES = 3 and    at 4 the old rule fails 6 of 20 seeds, the new passes 40 of
           4, old and new setpoint rule         40; at 3 both pass 20 of 20
hold1      top from flow15's placement, delay   setup -8.1 ps: setup repair took HB1xp67 as rebuffers
           cells free in the tree and route
           stages
hold2      the same, delay cells free for the   1,473 hold buffers (about 116 um2) against 3,954 (323 um2);
           hold repairs alone                   setup +16.3 ps, hold +8.1 ps in the flow
flow16     top from synthesis: the              setup +5.1 ps, hold +11.3 ps in the flow; 2 min 14 s
           integrator's scaling and hold2's
           repair (commit 17c3197)
targets7   make cell-targets on flow16          pass: top hold buffers 4.22% (2,352 cells), chip 2.48%
timing23   fxs_top --only timing, flow16        8 checks pass: setup +0.5 ps (rx_ca[0]), hold +4.3 ps
                                                (rx_lock[3]), port skew 20.7 ps of 32 at SS
size3      make size4: whole_client,            pass: 18 of 18
           resize_shrink and resize_grow at 4,
           seeds 1 to 6
signoff18  whole sign-off of fxs_group,         FAIL on the stale die-area row alone: 27 passed; die area
           flow16 rebuilt at df11769, --record  34,264 um2 passed; setup +22.3 ps, hold +10.9 ps, 140.8 mW,
                                                IR 0.72% and 0.70%, mutants 28 of 30 and 19 of 20
signoff19  whole sign-off of fxs_top, flow16    OPEN: 27 passed; levels (signoff18's FAIL) and drc (M4.W.3,
           rebuilt, --record                    tool row) listed; die area 170,304 um2 passed; setup +0.5
                                                ps, hold +4.3 ps, 598.5 mW, IR 1.70% and 1.43%, mutants 27
                                                of 30 and 19 of 20
pads2      make macro-pads on signoff19's       pass: 74 pads inside their pins, 60 of 60 markers on them;
           markers, with macro-pads-fault       the fault check failed as it must
flat9      flat timing, clock targets, port     flat pass: setup +5.4 ps, hold +11.1 ps (func) and +11.3 ps
           arrivals and htree-report on flow16  (shift); insertion 480 and 314 ps, skew 34 and 38 ps, taps
           rebuilt, with their fault checks     7.5 and 7.9 ps; each fault check failed as it must
signoff20  whole sign-off of fxs_group, flow16  killed for memory after 25 min (10 checks passed), beside
           rebuilt, after the row's removal,    flat9's sessions; no verdict, and signoff18's folder was
           -j 10                                emptied by it
checks9    CI's layout and stand-alone parts    pass: floorplan-check, cell-targets, four-state, slow-pclk,
           on flow16 rebuilt, each alone        offset-sweep, reset-reach, equivalence, scan-shift, early;
                                                each fault check failed as it must
signoff21  whole sign-off of fxs_group,         PASS: 28 passed; figures as signoff18 (setup +22.3 ps, hold
           flow16 rebuilt, without the          +10.9 ps, 140.8 mW, IR 0.72% and 0.70%, mutants 28 of 30 and
           outline's row, --record, alone       19 of 20); 2 h 20 min
signoff22  whole sign-off of fxs_top, flow16    OPEN: 28 passed, levels passes on signoff21; drc (M4.W.3,
           rebuilt, without the levels row,     tool row) listed; figures as signoff19 (setup +0.5 ps, hold
           --record, alone                      +4.3 ps, 598.5 mW, IR 1.70% and 1.43%)
pads3      make macro-pads on signoff22's       pass: 74 pads inside their pins, 60 of 60 markers on them;
           markers, with macro-pads-fault       the fault check failed as it must
targets8   make ir-targets on signoff21 and     pass: summed drop 2.42% VDD, 2.13% VSS against 3%; the fault
           signoff22, with its fault check      check failed as it must
handoff3   make handoff on flow16               17 views of both levels written, none empty
ci1        .ci/run on a clean clone of b7cfc9b  pass: 16 of 16 parts in 67 min 37 s
sweep1     make resize-sweep on 7ea429b         97 of 102: four grows to 24 or 36 slots 1 block above the
                                                region less its taken blocks, a 72-slot client at 4
                                                instances 3 above; no block lost, lowest read 2
size4      make size4 on 7ea429b, with          pass: 24 of 24
           resize_factor
bench22    bench on abf015a: four resize tests  pass: 40 of 40; resize_factor fails on 156a704 at seeds 1
           at seeds 1 to 8, the rest at seed 1  to 4, and resize_grow on 7ea429b at seed 7
sweep2     make resize-sweep on 4d8ba2d         98 of 102: four grows to 24 slots read 65 against 64, the
                                                72-slot client 68 against 66; no block lost, lowest read 1
targets9   make cell-targets on flow18          pass: top hold buffers 3.71% (2,216 cells), chip 2.46%; top
                                                SLVT 14.8%
bench23    bench on 4d8ba2d, registered tests,  pass: 11 of 11
           seed 1
signoff23  whole sign-off of fxs_group on       PASS: 28 passed; setup +22.3 ps, hold +10.9 ps, 140.8 mW,
           4d8ba2d (flow16's partition),        IR 0.72% and 0.70%, coverage 99.8% and 99.4%, mutants 28 of
           --record, alone                      30 and 19 of 20; 1 h 58 min
signoff24  whole sign-off of fxs_top on         OPEN: 28 passed, levels passes on signoff23; drc (M4.W.3,
           4d8ba2d (flow18), --record, alone    tool row) listed; setup +9.7 ps, hold +6.1 ps, 600.3 mW, IR
                                                1.70% and 1.43%, coverage 98.8% and 98.1%, mutants 26 of 30
                                                and 19 of 20; 1 h 29 min
pads4      make macro-pads on signoff24's       pass: 74 pads inside their pins, 60 of 60 markers on them;
           markers, with macro-pads-fault       the fault check failed as it must
targets10  make ir-targets on signoff23 and     pass: summed drop 2.42% VDD, 2.13% VSS against 3%; the fault
           signoff24, with its fault check      check failed as it must
size5      make size4 and make size3 on         pass: 24 of 24 at 4 instances, 6 of 6 at 3
           110e204
flat10     flat timing, clock targets, port     flat pass: setup +6.7 ps, hold +11.1 ps (func) and +11.3 ps
           arrivals and htree-report on         (shift); insertion 492 and 316 ps, skew 44 and 29 ps, taps
           flow18, with their fault checks      8.3 and 8.7 ps; each fault check failed as it must; 28 min
handoff4   make handoff on flow18               17 views of both levels written, none empty, in 26 s
mutants6   fxs_top --only lock, design, bench,  PARTIAL, 5 passed: mutants 27 of 30 (90%) and 19 of 20; survivor
           coverage, mutants on 209b18c         24 of signoff24 now caught; coverage 98.8% and 98.1%; 47 min
=========  ===================================  ===============================================================

Records
-------

* 01-first-synthesis.rst: the cell counts and the choice of ``INSTANCES`` = 2.
* 02-scan-enable-and-reset.rst: flow1 and flow2.
* 03-scheduler-and-top-wires.rst: flow3 and flow4.
* 04-placement-repair.rst: flow5.
* 05-mutants.rst: the first mutants check and the tests that followed.
* 06-clock-and-routing.rst: flow6.
* 07-signoff.rst: flow7, signoff1, signoff2, flat1 and targets1.
* 08-second-signoff.rst: flow8, signoff3 to signoff6, mutants3, cov2, flat2 and targets2.
* 09-third-signoff.rst: the slow-pclk workload's fix, signoff7 and signoff8, flow9 to
  flow11, signoff9 to signoff11, irprobe1, west1, flat3, flat4, targets3 and targets4.
* 10-closure.rst: the IR diagnosis, irprobe2, grid1 to grid3, hold, the mutant survivors,
  the offset sweep, signoff12, signoff13, bench14, flat5 and targets5.
* 11-release.rst: exp1, flow12, the hold ECO, rec14 to rec17, irprobe3, release1, htree2, lvs18,
  lvs20 and drc21.
* 12-design-repairs.rst: the five RTL repairs and their tests, flow13, flat6, integ1, flow14,
  cross1, cross2, flow15, signoff14, bench15 to bench18, drc22, flat7, signoff15 and mutants4.
* 13-whole-signoff.rst: signoff16, signoff17, bench19, bench20, size1, pads1, the top's
  hold buffers, flat8 and targets6.
* 14-second-repair-round.rst: probe24, bench21, size2, hold1, hold2, flow16, targets7,
  timing23, size3, signoff18, signoff19, pads2, flat9, signoff20 and checks9.
* 15-flow16-whole-signoff.rst: signoff21, signoff22, pads3, targets8, handoff3
  and ci1.
* 16-third-repair-round.rst: flow17, flow18, sweep1, sweep2, size4, size5, bench22, bench23,
  targets9, signoff23, signoff24, pads4, targets10, flat10, handoff4 and mutants6.
