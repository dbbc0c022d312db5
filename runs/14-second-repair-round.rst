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
