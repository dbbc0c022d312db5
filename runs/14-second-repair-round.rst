Second round of repairs and the delay cells at the top
======================================================

This record covers the pacing sample's window (``probe24``), the integrator after a
resize (``bench21``), the setpoint at four instances (``size2``), the hold repair's buffer
at the top (``hold1``, ``hold2``), the layout of the repaired top (``flow16``) and its
checks, and the whole sign-off of both levels on it (``signoff18``, ``signoff19``).

The pacing sample's window
--------------------------

``probe24`` ran the bench in the simulator with a probe beside it, not committed, that
matched each credit's occupancy sample to the pin cycles of the client's taken blocks
(workload and full_load at 2 instances, full_load at 3, resize and disable_enable at 4,
seed 1). The sampled level equalled the occupancy register two cycles before its capture
for all 24,695 credits of the workload, and each popped data block was found on
``pcs_block`` two cycles after its pop (541,141 of 541,141). The cut on the pin side, for a
credit in cycle t, fell as below, by the largest difference d between two of the group's
streams in the cycles that ``pcs_ready`` had been low since the enable:

=========================  =============  ==========================  =====================
run                        ``INSTANCES``  d = 0                       d > 0
=========================  =============  ==========================  =====================
workload                   2              t + 40 to t + 43 (18,538)   t + 20 to t + 43 at
                                                                      d = 20 (4,096)
full_load                  2              t + 40 to t + 41 (3,256)    t + 34 to t + 41 at
                                                                      d up to 6 (17,907)
full_load                  3              t + 48 (518)                t + 42 to t + 49
resize, disable_enable     4              t + 54 to t + 58            t + 37 to t + 58
=========================  =============  ==========================  =====================

Credits in parentheses. The lower end moves one cycle earlier with each unit of d, which
is the case that needed q one above the window that the interface gave before. The
interface (Pacing loop) now gives t + 40 - d to t + 43 at 2 instances and states that the
window is given for 2 instances only.

The integrator after a resize
-----------------------------

The top now scales the frozen integrator by the new rate over the old at the switch
(doc/plan.rst, Resize reserve and ramp). resize_shrink (12 slots to 3) and resize_grow
(4 to 20) pace groups 0 and 1 at the slots' gross rates at ``OH_INTERVAL`` = 1 and check
the integrator a visit after the switch and the occupancy for 12 visits after the
release (``bench21``, bench seeds 1 to 8):

=================  ======================================  ==================================
run                commit b47ca07                          after the repair
=================  ======================================  ==================================
resize_shrink      fails at all 8 seeds; error block       passes at all 8; lowest read 6,
                   inside a packet and UNDERRUN at seeds   mean 7.8 to 8.0 against 8
                   1 and 3; lowest read 1 to 3
resize_grow        fails at seeds 1 and 2 (the only ones   passes at all 8; lowest read 20 to
                   run), on the integrator                 22, mean 23.5 to 24.7 against 21
=================  ======================================  ==================================

A shrink from 18 slots to 1 at ``OH_INTERVAL`` = 4, run once in a copy of the bench,
starved on b47ca07 (lowest read 0) and passed after the repair (lowest read 2, mean 4.3
against 5). It is not in the committed bench, since it would double resize_shrink's
length. Both resize runs also pass at ``INSTANCES`` = 4 (``make size4`` with
``SIZE_TESTS_4="resize_shrink resize_grow"``, seeds 1 and 2). The repair costs the top
about 510 cells in synthesis (122 flops, 2.8% of its area).

The setpoint at four instances
------------------------------

whole_client puts one client on every slot of groups 0 and 1 at ``OH_INTERVAL`` = 1, with
the setpoint, marks and rows from the plan's rule and seeded gains (KP 0 to 2, KI 3 to 6).
At 4 instances with the rule of b47ca07 (S = 35, marks 33 and 39) it failed at 6 of 20
seeds with an error block inside a packet, and the occupancy fell to 18. The rule now adds
the idles deleted while the marks lag and the overhead cycle (doc/plan.rst, Regions,
setpoints and marks): S = 58, marks 56 and 62, 41 rows, and whole_client passed at seeds
1 to 40 (``size2``). At 3 instances it passed at seeds 1 to 20 under both rules. The
lowest occupancy seen at 4 instances was 38, one block below the derived S0 of 39, and
above the 35 that the write queues need.

Under the plan's terms no placement of 32 clients on 80 slots fits the 64 rows at
``INSTANCES`` = 4: every one needs at least 88 rows, most of them for the taken but unread
blocks (ceil(65 s / 20) + 4 a client). A lead as short as 20 cycles would still need 70
rows. At most 15 clients fill 80 slots there. The case stays open at 4 instances
(doc/design_review.rst, R2-4).

The hold repair's buffer at the top
-----------------------------------

The hold repair takes the buffer of most delay for its area among the allowed cells.
With the HB cells barred that was BUFx2 (12.8 ps at FF for 0.073 um2), where HB3xp67 gives
25.6 ps for 0.087 um2 and HB4xp67 33.8 ps for 0.102 um2. Both trials start from flow15's
placed top:

======  ========================================  ========  ========  ============  =========
run     delay cells                               setup     hold      hold buffers  area
======  ========================================  ========  ========  ============  =========
flow15  barred                                    +18.0 ps  +10.0 ps  3,954         323 um2
hold1   free for the tree and route stages        -8.1 ps   +9.3 ps   2,682         about 181
hold2   free for the two hold repairs alone       +16.3 ps  +8.1 ps   1,473         about 116
======  ========================================  ========  ========  ============  =========

In ``hold1`` setup repair took HB1xp67 as rebuffers on the switch inputs (113 ps at SS on
one), so the flow frees the delay cells for the hold repairs of the tree and global-route
stages alone. The repair after detailed routing keeps BUFx2.

The repaired top
----------------

``flow16`` is the top laid out again from synthesis with the integrator's repair and the
delay cells (commit 17c3197); the partition's layout is ``flow15``'s, unchanged. The flow
took 2 min 14 s. Its final report gives setup +5.1 ps (rx_ca[0] to its port register, whose
capture clock comes 63 ps before the reference register's) and hold +11.3 ps. The cell
targets (``targets7``) give the top 2,352 hold buffers, 176.9 um2 or 4.22% of its cell
area, against 7.47% on flow15, and the chip 2.48%. Sign-off's timing checks alone on
``flow16`` (``timing23``) passed slack, corners, parasitics and electrical.

``flow16`` was built again on an empty build folder at commit df11769, both levels from
synthesis to GDS, in 5 min 18 s at 8 threads. Its final reports equal the first build's:
partition setup +13.6 ps and hold +11.1 ps, top +5.1 ps and +11.3 ps, and ``make
cell-targets`` printed the same table as ``targets7``. The sign-off runs below read this
build.

``make size4`` now runs resize_shrink and resize_grow beside whole_client at
``INSTANCES`` = 4, seeds 1 to 6: all 18 runs passed (run ``size3``).

Whole sign-off of both levels
-----------------------------

``signoff18`` is the partition's whole run on ``flow16`` with ``--record``, at ``-j 8``
(2 h 4 min). It passed 27 checks and failed one:

===========  =================================================================
check        result
===========  =================================================================
slack        setup +22.3 ps at SS (``u_scheduler.first_slot`` to
             ``first_distance``), hold +10.9 ps at FF (a scan path inside the
             scheduler); shift mode the same at hold
ir           0.72% on VDD, 0.70% on VSS, against 1%
power        140.8 mW on the workload at TT
coverage     99.6% of lines, 99.1% of branches
mutants      28 of 30 (93%), one proved equivalent; control 19 of 20 (95%).
             Survivors 11, 18 and 104 are those of ``signoff16``, argued in
             the record of the whole sign-off (The mutant survivors)
drc, lvs     pass (drc on 73 of 361 windows)
goals        die area 34,264 um2 against at most 34,300: pass; the pending
             row written for the old outline then failed, since nothing
             failed under it
===========  =================================================================

The verdict is SIGNOFF FAIL on that row alone. The row, and the top's die-area row,
were taken out (commit 5106110). The partition's whole run was not made again after that,
so no PASS of it stands, and the top's levels check, which takes the partition's verdict,
is listed in signoff/pending. Excerpt: runs/excerpts/signoff18-fxs_group.txt.

``signoff19`` is the top's whole run on ``flow16`` with ``--record``, at ``-j 8`` (1 h
39 min), made after ``signoff18`` with both die-area rows gone. It ends SIGNOFF OPEN: 27
checks passed, and drc and levels are open, both under rows of signoff/pending.

===========  =================================================================
check        result
===========  =================================================================
slack        setup +0.5 ps at SS (``rx_ca[0]`` to its port register), hold
             +4.3 ps at FF (``rx_lock[3]`` to its port register), as in
             ``timing23``; port skew 20.7 ps against 32 ps at SS
ir           1.70% on VDD, 1.43% on VSS, against 2%
power        598.5 mW on the workload at ``pclk`` 10 ns, TT, each partition
             with signoff18's 140.8 mW
coverage     98.7% of lines, 97.8% of branches
mutants      27 of 30 (90%), control 19 of 20 (95%); survivors 6, 21, 24 and
             101, those of ``signoff17`` (The mutant survivors)
goals        die area 170,304 um2 against at most 170,400: pass
drc          open: the same 60 M4.W.3 markers of the partition's supply via
             pads (the 'tool:' row); 351 of 1,755 windows
levels       open: signoff18's report says FAIL (listed)
===========  =================================================================

The 'tool:' row of M4.W.3 was tried again in this run and still holds: at the top, sign-off
draws only the top's own memories as their LEF pins, not those inside the partition's
GDS, so each pad stands alone there. ``make macro-pads`` stands in as before: on this run's markers it found all 74 pads
inside a supply pin of their own net and all 60 markers on them, and its fault check
failed as it must (``pads2``). Excerpt:
runs/excerpts/signoff19-fxs_top.txt.

Both runs note that the bench's ten runs took 106 s (partition) and 110 s (top), over the
40 s past which sign-off's gate-level simulation and mutants slow down. The bench was not
shortened.

``signoff20`` was the partition's whole run again, with the row gone, at ``-j 10`` beside
the flat timing sessions below. It was killed for memory after 25 minutes, with 10 checks
passed and no verdict, and it had emptied ``signoff18``'s folder first. The remaining time
did not allow another two-hour run, so no PASS of the partition stands. The summed drop
of both levels (``make ir-targets``) reads sign-off's folders and was not run on
``flow16``. The two runs' own drops, 0.72% and 1.70% on VDD and 0.70% and 1.43% on VSS,
add up to the 2.42% and 2.13% of ``targets6``, against 3%, but that sum was not made by
the script.

Flat timing
-----------

``flat9`` is ``make flat-timing`` with the clock targets, the port arrivals and the H-tree
report on ``flow16``, each with its fault check:

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   SS      +5.4        +22.6
func   FF      +123.9      +11.1
shift  SS      +477.6      +22.6
shift  FF      +563.5      +11.3
=====  ======  ==========  =========

The clock of ``clk`` over both levels: insertion delay 480 ps at SS and 314 ps at FF, skew
34 ps and 38 ps, tap spread 7.5 ps and 7.9 ps; each target passed and each fault check
failed as it must. The port arrivals are tabled in doc/integration.rst (Clocks).

CI's parts on the rebuilt ``flow16``
------------------------------------

``checks9`` ran the parts of ``make test`` that read the layouts or stand alone, each by
its make target on this build: floorplan-check (91 and 67 targets), cell-targets and its
fault check, four-state, slow-pclk, offset-sweep (first offset that takes its boundary
59) and its fault check, reset-reach and its fault check, equivalence (both final
netlists equivalent), scan-shift (16 chains of at most 2,209 flops, 8 of at most 891)
and early (5 checks passed at each level). All passed, and each fault check failed as it
must. The lock, design, bench and coverage parts and the top's mutants were run inside
``signoff18`` and ``signoff19``, not as CI's own parts. The flow part is the rebuild
itself. ``.ci/run`` as a whole was not run on a clean clone of these commits.
