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

=======  =======  ========  ==========================================================
run      commit   passed    failed
=======  =======  ========  ==========================================================
sweep1   7ea429b  97 of 102 grows 2 to 36 and 2 to 24 with KP 0, held at S + reserve,
                            1 block above the region less its taken blocks (four runs);
                            a 72-slot client in steady traffic at ``INSTANCES`` = 4
sweep2   4d8ba2d  98 of 102 grows 2 to 24 held at S + reserve, read 65 against 64
                            (four cases in three runs: KP 0 at ``OH_INTERVAL`` 1, 2
                            and 8, KP 2 at 3); the same 72-slot client, 68 against 66
=======  =======  ========  ==========================================================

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
