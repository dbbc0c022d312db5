Whole sign-off of the repaired design
=====================================

This record covers the whole sign-off of both levels on the repaired design's layout
(``flow15``), with ``--record``, the bench tests that followed the mutant survivors, the
bench at 3 and 4 instances, the M4.W.3 markers at the top, the top's hold buffers and the
scripts that follow sign-off (``signoff16``, ``signoff17``, ``bench19``, ``bench20``,
``size1``, ``pads1``, ``flat8`` and ``targets6``).

The partition
-------------

The first try of ``signoff16`` was killed for memory 20 minutes in, while a flat timing
session (8.5 GB) and a bench build ran beside it, and its sign-off process alone held
13 GB. It was run again alone at ``-j 8`` on commit 37d536c, whose bench holds the tests
below, and took 1 h 54 min with up to 37 GB in use. It ended SIGNOFF OPEN, with only the
die-area goal open, which signoff/pending lists (runs/excerpts/signoff16-fxs_group.txt)::

    PASS  slack        36 of 36 items passed, 3166 s
    PASS  bench        13 of 13 items passed, 5053 s
    PASS  power        3 of 3 items passed, 5513 s
    PASS  drc          3 of 3 items passed, 6055 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_64x64
    PASS  ir           2 of 2 items passed, 6174 s
    PASS  gatesim      20 of 20 items passed, 6386 s
    PASS  mutants      2 of 2 items passed, 6855 s
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN fxs_group (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  =================================
figure                             release1            signoff16
=================================  ==================  =================================
setup WNS, func SS                 +21.3 ps            +22.3 ps
hold WNS, func FF                  +9.5 ps             +10.9 ps
synthesized cells                  89,549              109,786
die area                           29,487 um2          34,264 um2 (goal 29,500, listed)
power, workload at TT              131.5 mW            140.7 mW (83.0 mW in the memories)
static IR drop, VDD and VSS        0.72%, 0.70%        0.72%, 0.70%
lines and branches covered         99.6%, 98.9%        99.8%, 99.4%
mutants caught, all and control    27 of 30, 17 of 20  27 of 30, 19 of 20
=================================  ==================  =================================

The power comes from the workload run with every slot of groups 0 and 3 assigned at
OH_INTERVAL 1023, which also gives the sustained figure (1.0000 blocks per instance per
cycle over the figure window). The memories' power is what their Liberty and the locked
``macro_mw`` give, so power and IR drop are estimates.

The partition's four survivors are in the scheduler: ``popping[1]`` stuck at 0 and the
full window's term stuck at 0 in the direct and move conditions of the data window
(lines 785 and 786), bit 0 of an event count's increment stuck at 1 (line 578) and bit 2
of a free slot's index stuck at 0 (line 921).
The top
-------

``signoff17`` ran alone at ``-j 8`` on commit 3132f2d (the same RTL, bench and layout)
once the partition's run had ended, and took 1 h 37 min. It ended SIGNOFF OPEN with three open checks, each on a listed row
(runs/excerpts/signoff17-fxs_top.txt)::

    OPEN  drc          3 of 4 items passed, 5566 s
            fail rule/M4.W.3: 60 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (386.75, 7.08) in fxs_top, (386.75, 8.62) in fxs_top, (386.75, 5.54) in fxs_top and 57 more; stock blocks have none
    OPEN  levels       0 of 1 items passed, 0 s
            fail fxs_group: build/signoff/fxs_group/report.json says OPEN
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.703e+05 (at most 1.49e+05)
    SIGNOFF OPEN fxs_top (not signed off): 26 passed; open: drc, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==================  =================================
figure                             release1            signoff17
=================================  ==================  =================================
setup WNS, func SS                 +7.3 ps             +14.7 ps (``sw_block[818]``)
hold WNS, func FF                  +5.9 ps             +8.1 ps
power, workload at TT, pclk 10 ns  560.8 mW            598.8 mW (576.4 mW in blocks and
                                                       memories)
static IR drop, VDD and VSS        1.80%, 1.41%        1.70%, 1.42%
lines and branches covered         99.1%, 98.4%        98.8%, 98.2%
mutants caught, all and control    27 of 30, 16 of 20  27 of 30, 19 of 20
drc, lvs                           FAIL, FAIL          OPEN (M4.W.3, listed), pass
=================================  ==================  =================================

The power and IR drop come from the workload with every slot of groups 0 and 3 assigned at
OH_INTERVAL 1023 and pclk at 10 ns, each partition counted with its own run's power.
Summed over both levels the drop is 2.42% on VDD and 2.13% on VSS against 3%
(``targets6``). The top's mutants catch survivor 91 of ``mutants4`` with the new end of
``reset_clk``. Survivors 6, 21, 24 and 101 remain (see below).

The mutant survivors
--------------------

Each of the five survivors of ``mutants4`` was made by hand in a scratch copy of the RTL
and run against the bench (the scheduler's with a zero start, as the sign-off's simulator
starts, since four-state runs read never-written list entries as caught).

====  =========================================  ===============================================
no.   mutation                                   outcome
====  =========================================  ===============================================
6     ``pclk_core_reset_n`` stuck at 1 in the    no port can show it: the acknowledge synchronizer
      bridge's pclk handshake reset              differs for one pclk cycle after a short
                                                 ``rst_n`` pulse, and only where ``clk_ack`` was
                                                 high as the reset came, when the pclk side is
                                                 still in its finished state with penable high and
                                                 does not read it; ``clk_ack`` is held low
                                                 through a longer reset
101   ``clk_handshake_reset_n`` stuck at 1 in    no port can show it within the interface: the
      ``request``'s logic                        register differs only in the first reset cycle;
                                                 under ``rst_n`` the registers are in reset then
                                                 and the next cycle, and under ``presetn`` alone
                                                 the interface leaves open whether a write that
                                                 has reached ``clk`` takes effect
21    ``next_entry_valid[0]`` inverted in        the form for lanes 1 and 0 is caught by seven
      ``stage1_same``                            runs; the survivor's form changes only lane 0's
                                                 last-lane flag, which every use ANDs with lane
                                                 0's valid bit, and where both lanes hold one
                                                 client lane 1 is last as well and wins
24    bit 0 of the constant of the               not caught: mimicked as the write of one copy
      ``next_sequence`` write                    landing in the other instance's entry. It only
                                                 changes which instance a bank serves first, and
                                                 no run loads a bank near its deadline (the
                                                 tightest grant in group 1 came at distance 10
                                                 against about 3)
91    ``joining && kept`` inverted in            caught by the new end of ``reset_clk``: two read
      ``next_row``                               pileups on group 1 of 96 rounds each, on the
                                                 even and then the odd banks, with instance 0
                                                 crowded, build a read list behind a waiting read
                                                 at all 184 bank and list-place pairs of instance
                                                 0 (about 25 before); every instance-0 copy tried
                                                 fails there, the instance-1 copies already failed
                                                 in ``workload`` or ``full_load``
====  =========================================  ===============================================

The sign-off names a survivor's module and line but not its bank and list place, so the
copies mimicked are a sample. Only the mutants check of a whole run tells whether the
drawn copies of 24 and 91 are caught. ``reset_clk`` grew from 52,807 to 59,328 cycles,
and the ten runs took 103.7 s together in the sign-off's simulator (``bench19``), against
the 40 s that the sign-off's guide gives for all runs together.

The partition's own draw in ``signoff16`` left four survivors, all in the scheduler, taken
the same way after that run (commits 3cf900a and fd338d8, in the bench after both whole
runs):

====  =========================================  ===============================================
no.   mutation                                   outcome
====  =========================================  ===============================================
28    bit 2 of ``free_slot`` stuck at 0 in the   caught by the new end of ``corners``: the drawn
      ``next_slot`` link (instance 0, bank 6,    copy joins a read to a list three or more places
      list place 1)                              behind a waiting read, which no run did (instance
                                                 0 of group 0 joined only 1 or 2 places behind).
                                                 A read backlog on group 0 of 92 rounds, on the
                                                 even and then the odd banks, meets every bank and
                                                 list place; the copy fails there at seeds 1 and
                                                 2 from zero and all-ones starts
11    ``popping[1]`` stuck at 0 in ``direct``    no port can show it in running traffic: it needs
                                                 instance 1's far queue empty with its window full
                                                 as it pops and a decision arrives, and the far
                                                 queue drains only while instance 0 stands still,
                                                 within the 21 blocks of skew that ``PREFETCH`` =
                                                 ``DATA_DEPTH`` + 28 leaves room for (the least far
                                                 count at such a pop in all runs was 4)
18    bit 0 of an event count's increment        no port can show it at ``INSTANCES`` = 2: the
      stuck at 1                                 second lane's event is 2 or 3 (3 or 4 mutated)
                                                 and a rank is 0 or 1, so no take, run limit or
                                                 idle event changes
104   the full window's term stuck at 0 in       equivalent: whenever the far queue holds a
      ``move``                                   descriptor the data window is full (both clear
                                                 together, the far queue first fills only with the
                                                 window full and no pop, and every later pop is
                                                 matched by a move)
====  =========================================  ===============================================

The catch of 28 was seen in the simulator with hand-made copies, not in a mutants check;
``corners`` grew from 17,353 to 23,291 cycles. Mutant 11 has one corner that was not
tried: a disable in the cycle that instance 1's window has just filled, which delays one
descriptor's read by a cycle during the drain. Mutant 18's argument holds only at 2
instances. A link mutant of instance 1 like 28 would still survive, since instance 1 of
group 0 never joins a list three places on. The ten runs with both new ends passed the
sign-off's bench check (``bench20``), in 117.2 s together.

Sizes 3 and 4
-------------

The bench was run at ``INSTANCES`` = 3 and 4 in scratch copies with only the package's
``INSTANCES`` changed (``size1``). Two faults were in the bench and are mended: the
calendar read lead that the bench assumed was the 2-instance figure (47 cycles), where the
walk reads the calendar 55 and 62 cycles ahead at 3 and 4 (the interface's Calendar
section gives the larger leads), and the resize run grew its clients past what an 8-row
region holds at 3 and 4 by the plan's rule for regions (Regions, setpoints and marks), so
the region overflowed and the ingress dropped two blocks as the interface's Switch lanes
section says. The run now grows a client only as far as the rule allows.

=================================================  ====  ====  =============================
run                                                2     3     4
=================================================  ====  ====  =============================
resize, resize_shrink, resize_grow, resize_abort   pass  pass  pass
disable_enable, reset_clk, reset_apb, corners      pass  pass  pass
full_load                                          pass  pass  fail: the switch model needs
                                                               five lanes
workload                                           pass  fail  fail
=================================================  ====  ====  =============================

``workload`` at 3 gives group 0 one-row regions with a setpoint of 4, below the plan's
rule for a client of two slots, and at 3 and 4 a fully assigned group of 32 clients does
not fit the buffer's 64 rows by that rule, as the plan says for 4. ``full_load`` at 4
assigns all 80 slots, and the nominal rates then fill the group's four lanes. The
interface's Credits section lets the switch carry less where the credits exceed what
four lanes carry, and the bench's switch model does not do that. Two drafts of such a model
did not make the run pass at 4 (one still needed more lanes, the other underran), so
whether a fully assigned group at 4 instances is sustained stays open. Neither run is
meaningful at 3 or 4 as programmed, and no RTL fault was found at those sizes.

M4.W.3 at the top
-----------------

The top's drc (``drc22`` on ``flow15``) gave 60 markers of M4.W.3 (an M4 shape whose
vertical width is an even multiple of the least width), all at x = 386.75 um and 394.8 to
394.9 um over ``u_group1``. Each is a vertical edge of the M4 pad of a V4 supply via in
the partition's grid (``VIA45_1_5_58_58`` and ``VIA45_1_2_58_58``, 96 nm tall), which
joins an M5 strap over a memory to one of the memory's M4 supply pins. The memory has no
layout. The partition's own run takes it as its LEF pins (``signoff16``'s drc note), so
there the pad lies inside a 96 nm by 8.17 um pin and is part of it. The top's run takes
only the top's own memories as their pins (its note names ``fakeram7_128x64`` alone), so
the partition's pads stand alone there, and the markers move with the windows that the
run draws (over ``u_group3`` in ``drc21``). signoff/pending lists the item with a reason
starting with 'tool:'.

``make macro-pads`` stands in for the rule on those pads (``pads1``). It places the
memory's supply pins from its LEF at each of the partition's eight memories, requires
every supply via pad of an even multiple of 24 nm to lie inside a pin of its own net, and
requires each M4.W.3 marker of a top run to lie on the edge of such a pad in one of the
four copies::

    macro-pads: 74 supply via pads of an even multiple of 24 nm in build/fxs_group/final.def, 8 instances of fakeregfile_64x64
    macro-pads: 60 M4.W.3 markers in build/so-drc-top/drc/violations.txt, 60 on such pads
    macro-pads: PASS

``make macro-pads-fault`` moves one pad 0.2 um off its pin and adds a marker away from
every pad, and each failed as it must.

The top's hold buffers
----------------------

The top's hold buffers are 3,954 cells, 7.47% of its cell area against under 7%. Traced
from each buffer through the chain to the pin that it ends on, 1,712 pad the switch block
inputs' capture registers, 344 the other switch ports, 536 the PCS ports (492 on the
block outputs), 323 the pacing loop and its memories and 133 the resize sequencers. The
port budgets' minimum of 0 counts from the reference register's early arrival at FF, and
each capture register's late arrival (5% later each way) and the 8 ps hold uncertainty
are padded on the port's own path. The tree stage inserts 2,501 of them and the route
stage 1,448. A route stage rerun from the tree stage's database with the delay cells
HB1xp67 to HB4xp67 allowed gave the same buffers, cell for cell, so the share stays
listed.

Scripts after sign-off
----------------------

``make signoff``'s scripts were run on the same layouts and reports (``flat8``, whose
results are also ``targets6``). Flat timing gave flat7's figures again (setup +17.53 ps
func SS, hold +10.11 ps func FF and +11.25 ps shift FF), and the clock targets pass
(insertion 487.7 and 312.4 ps, skew 41.1 and 36.7 ps, tap spread 5.88 and 6.71 ps). The
cell targets pass with the top's hold share listed, the IR targets sum 2.42% on VDD and
2.13% on VSS against 3%, and ``make macro-pads`` passes on signoff17's markers (60 of 60,
the same windows as drc22). Each fault check failed as it must. ``--release`` was not
run, since the open rows would fail it.

