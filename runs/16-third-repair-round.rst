Third round of repairs: the pacing loop around a resize
=======================================================

This record covers the repair of the pacing loop around a resize (commits 7ea429b and
abf015a), the bench runs that show it (``bench22``, ``sweep1``, ``sweep2``, ``size4``,
``size5``), the top laid out again (``flow17``, ``flow18``) and the whole sign-off of
both levels on ``flow18`` (``signoff23``, ``signoff24``). The partition's RTL and layout
did not change: its layout is ``flow16``'s.

The setpoint step after a shrink
--------------------------------

After a shrink, software writes the new size's setpoint once the resize is done (the
interface document, Resize step 7). For 14 slots to 1 that is a step from 26 to 5. The
integrator took the whole error while the occupancy followed the step, so the loop sent
a credit of 0 twice and then held the credits under the drain until the integrator
unwound (I went from -1 to -30 with KI = 3), and the client starved about 600 cycles
after the write. A grow's step 1 wound the integrator the other way before its freeze.

A client now settles from any visit whose setpoint, with the resize's raise, differs from
its previous visit's. The integrator holds while the error keeps its sign and shrinks, so
the proportional term alone carries the occupancy to the new setpoint (doc/plan.rst,
Resize reserve and ramp). The state memory keeps the setpoint seen, the settling bit and
the last error of each client.

The integrator at the switch
----------------------------

The switch visit multiplied the frozen integrator by R_new / R_old. That scaled the
overhead blocks' correction, as meant, but also the wind-up from step 1 and the fraction
under the integral shift. A grow from 1 slot to 14 with the integrator frozen at 53 (KI
= 5) gave 741, 23 blocks per 256 cycles where about 2 were due, and the region overflowed.
The switch visit now moves the integrator by the overhead share of the change in rate
alone, (R_new - R_old) x 2^KI / (16 x (20 x ``OH_INTERVAL`` + 1)), which leaves the loop's
bias as it was at any factor. The top works the quotient out serially during the resize
and takes ``OH_INTERVAL`` from a copy of each write to the group's register.

With that move the integrator's value at the start is no longer needed. On 7ea429b it was
still frozen from the start, and a freeze that caught it just below a block boundary left
the proportional term to carry a whole block through the wait: resize_grow failed at seed
7 (group 2, mean 48.9 before its switch where 52 was due). From abf015a the integrator
runs until the switch and is frozen from the switch visit to the release.

Tests
-----

resize_factor (commit 7f610ad, bounds tightened in 338b6a3) resizes client 0 of each
group by the Resize steps, with plan-sized regions and gross rates: group 0 shrinks 14
slots to 1 at ``OH_INTERVAL`` 3 (KP 0, KI 3), group 1 grows 1 to 14 at 4 (KP 2, KI 5),
group 2 shrinks 24 to 2 at 1 (KP 1, KI 4) and group 3 grows 2 to 24 at 2 (KP 0, KI 6).

=============  =========================================  ==========================================
commit         resize_factor                              resize_shrink, resize_grow
=============  =========================================  ==========================================
156a704        fails at seeds 1 to 4: error blocks and    pass at seed 1
               UNDERRUN 1 to 2 on group 0, OVERFLOW 4 to
               13 or wrong blocks on group 1
7ea429b        passes at seeds 1 to 8                     resize_grow fails at seed 7 (above)
abf015a        passes at seeds 1 to 8 (``bench22``)       pass at seeds 1 to 8 (``bench22``)
=============  =========================================  ==========================================

In ``bench22`` (commit abf015a) resize, resize_shrink, resize_grow and resize_factor
passed at seeds 1 to 8 and the other eight tests at seed 1, 40 runs in all. After step 7
the resized clients of resize_factor read 4 at the lowest on group 0 (setpoint 5) and 3
on group 2 (setpoint 6). The plan's table takes resize_shrink's and resize_grow's
figures.

``make -j2 resize-sweep`` runs resize_factor over the 102 runs of
tests/cases/resize_sweep.txt, each run four cases and each case watched from its start:
48 runs of resizes at ``INSTANCES`` = 2 (shrinks from 6 to 36 slots down to 1 to 3 and
grows from 1 or 2 up to 8 to 36, at ``OH_INTERVAL`` 1, 2, 3, 4 and 8, KP 0 to 2 and KI 3
to 7), 48 runs of steady traffic at the new sizes with the same gains, and 6 runs at
``INSTANCES`` = 4. Every gain ran its steady traffic without an error block.

=======  =======  ==========  ==========================================================
run      commit   passed      failed
=======  =======  ==========  ==========================================================
sweep1   7ea429b  97 of 102   grows 2 to 36 and 2 to 24 with KP 0, held at S + reserve,
                              1 block above the region less its taken blocks (four runs);
                              a 72-slot client in steady traffic at ``INSTANCES`` = 4
sweep2   4d8ba2d  98 of 102   grows 2 to 24 held at S + reserve, read 65 against 64
                              (four cases in three runs: KP 0 at ``OH_INTERVAL`` 1, 2
                              and 8, KP 2 at 3); the same 72-slot client, 68 against 66
=======  =======  ==========  ==========================================================

No run of either sweep counted OVERFLOW, UNDERRUN or QUEUE_OVERFLOW or sent an error
block, and the lowest read was 1 (``sweep2``: shrinks of 36 slots to 1 and 2 at
``OH_INTERVAL`` 8, and 48 to 3 at ``INSTANCES`` = 4), against 2 in steady traffic at one
slot. The failures are on the region's upper side: the plan gives the region 2 blocks
above the setpoint for the spreading error, while the occupancy ran up to 3 above it
(the 24-slot regions have no spare from rounding) and the high mark stands at S + 4. The taken blocks stayed below the plan's bound, so
nothing overflowed. This stands in signoff/pending (resize-sweep). ``OH_INTERVAL`` 1023
is not in the list, since one run takes over 10 million cycles.

At ``INSTANCES`` = 4, ``make size4`` (whole_client, resize_shrink, resize_grow and now
resize_factor, seeds 1 to 6) passed 24 of 24 on 7ea429b (``size4``).

The top
-------

The top was laid out again from synthesis, the partition's layout kept: ``flow17`` on
7ea429b (setup +2.2 ps, hold +10.5 ps) and ``flow18`` on abf015a. ``flow18`` meets setup
by 6.7 ps and hold by 11.6 ps in the flow, with no router marker. Synthesis gives 19,536
cells (6,660 registers), and its latest path runs through the share's quotient. The cell
targets on ``flow18`` (``targets9``) give the top 2,216 hold buffers, 3.71% of its cell
area, the chip 2.46%, and SLVT 14.8% of the top's cells, all met. The routed netlist was
proved equal to the RTL at both levels.

Whole sign-off of both levels
-----------------------------

``signoff23`` is the partition's whole run with ``--record`` at ``-j 8`` on commit
4d8ba2d, with nothing else running (1 h 58 min; memory in use peaked at 41 GB of 47). It
ends **SIGNOFF PASS** with 28 checks passed:

===========  =================================================================
check        result
===========  =================================================================
slack        setup +22.3 ps at SS, hold +10.9 ps at FF
ir           0.72% on VDD, 0.70% on VSS, against 1%
power        140.8 mW on the workload at TT
coverage     99.8% of lines (1,070 of 1,072), 99.4% of branches (344 of 346)
mutants      28 of 30 (93%), one proved equivalent; control 19 of 20 (95%);
             survivors 11, 18 and 104, as in ``signoff21``
drc, lvs     pass (drc on 73 of 361 windows)
goals        die area 34,264 um2 against at most 34,300: pass
===========  =================================================================

``signoff24`` is the top's whole run with ``--record`` at ``-j 8`` on the same commit,
after ``signoff23`` and again alone (1 h 29 min; memory in use peaked at 38 GB). It ends
SIGNOFF OPEN: 28 checks passed, and drc is open under its 'tool:' row.

===========  =================================================================
check        result
===========  =================================================================
slack        setup +9.7 ps at SS (``sw_client[24]`` to its port register), hold
             +6.1 ps at FF (``rx_lock[0]`` to its port register); port skew
             13.8 ps
ir           1.70% on VDD, 1.43% on VSS, against 2%
power        600.3 mW on the workload at ``pclk`` 10 ns, TT, each partition
             with ``signoff23``'s 140.8 mW
coverage     98.8% of lines (1,823 of 1,845), 98.1% of branches (626 of 638)
mutants      26 of 30 (86.7%, at least 85), control 19 of 20 (95%);
             survivors 6, 21, 25 and 101, those argued before, and 24, new
levels       pass: it takes ``signoff23``'s PASS
goals        die area 170,304 um2 against at most 170,400: pass
drc          open: 60 M4.W.3 markers of the partition's supply via pads
             (the 'tool:' row), as in ``signoff22``
===========  =================================================================

The 'tool:' row of M4.W.3 was tried again in this run and still holds: at the top,
sign-off draws only the top's own memories as their LEF pins, not those inside the
partition's GDS. ``make macro-pads`` stands in as before: on this run's markers it found
all 74 pads inside a supply pin of their own net and all 60 markers on them, and its
fault check failed as it must (``pads4``). The summed drop of both levels is 2.42% on VDD
and 2.13% on VSS against 3% (``targets10``, whose fault check failed as it must).
Excerpts: runs/excerpts/signoff23-fxs_group.txt and signoff24-fxs_top.txt.

Survivor 24 is new with the repair: the shadow's stored error with bit 0 stuck at 1. The
sequencer's client reads its settling state from the shadow, and no test stepped its
setpoint there. Commit 209b18c steps the silent resize's client to an even setpoint once
the resize is done and checks that its integrator takes the whole error at each visit. On
a copy of the pacing loop with the mutant the resize test fails on all four groups, and
on the RTL it passes. Both sign-off runs above used the bench before that commit. The top's
lock, design, bench, coverage and mutants checks alone on 209b18c (``mutants6``, 47 min)
catch 27 of 30 mutants (90%) and 19 of 20 control mutants. Survivor 24 is caught, and 6,
21, 25 and 101 remain, as argued before. Excerpt: runs/excerpts/mutants6-fxs_top.txt.

Flat timing and hand-off
------------------------

``flat10`` is ``make flat-timing`` with the clock targets, the port arrivals and the
H-tree report on ``flow18``, each with its fault check, which failed as it must (28 min):

=====  ======  ==========  =========
mode   corner  setup (ps)  hold (ps)
=====  ======  ==========  =========
func   slow    +6.7        +22.6
func   fast    +127.3      +11.1
shift  slow    +472.8      +22.6
shift  fast    +560.7      +11.3
=====  ======  ==========  =========

The insertion delay of ``clk`` is at most 492 ps at SS and 316 ps at FF, the skew 44 ps
and 29 ps, and the H-tree's taps lie within 8.3 ps and 8.7 ps. ``make handoff`` wrote the
17 views of both levels (``handoff4``), and doc/layout.png is drawn from ``flow18``.
