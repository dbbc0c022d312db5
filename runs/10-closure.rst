Closure of the top's IR drop, hold, mutants and the offset sweep
=================================================================

This record covers the diagnosis of the top's static drop on ``signoff11``, the grid probe
that now reads sign-off's figure (``irprobe2``), three attempts at the drop
(``grid1`` to ``grid3``), the hold margins, the surviving mutants and the switch request
at every offset of the prefetch window, and the whole runs that followed on one commit
(``signoff12``, ``signoff13``, ``bench14``, ``flat5``, ``targets5``).

The locked outlines
-------------------

The locked limits now hold each level's outline as a goal on ``die_area_um2``: at most
29,500 um2 for the partition and 149,000 um2 for the top, against 29,486.6 and 148,903 at
the freeze. ``signoff lock`` passes, and the goals check passed in both whole runs below.
No attempt below changed an outline.

Where the top's drop builds up
------------------------------

``make ir-path`` (scripts/ir_path.py) takes the current of every grid segment from
sign-off's own ir/NET.current.csv and each segment's resistance from a SPICE netlist of the
same grid, and finds each node's drop as the least sum of current times resistance over
the paths from the M9 pins. Along the worst path, signoff11's drop splits as follows
(runs/excerpts/irpath1-signoff11.txt). The path adds up to the check's figure within
0.2%, and the script fails when it does not (given 20 mV in place of 26.6, it printed
FAIL and exited 1).

================================  ===========  ===========
level                             VDD (mV)     VSS (mV)
================================  ===========  ===========
M9 and V8                         0.0          0.0
M8                                0.1          0.6
M7 and V7                         4.1          1.5
M6 and V6                         4.0          2.7
M5 to M6 vias (V5)                2.6          3.2
partition M5 pins                 15.7         11.3
total, against sign-off           26.6 (26.6)  19.2 (19.2)
================================  ===========  ===========

The solver ties each partition's supply terminal to three nodes of every one of its 40 M5
pins, at both ends and in the middle, through a milliohm each. All 120 nodes of a
partition therefore stand at one voltage, and the partition's 187 mA divide over them by
the resistance of each one's way up. The ends are the worst. A pin's end at the
partition's edge lies up to 3.35 um below the first M6 strap, and that stub of 0.12 um
wide M5 (12.9 ohm) carries 1.2 mA. The upper row fares worse than the lower because the
row channel is not a whole number of M6 pitches, so the core's straps meet the upper
partitions 0.96 um later. The same stub is the worst part of a pin for current that comes
in along its length, since a free end of length L drops with L squared over 2, against
the pitch squared over 8 between straps.

The probe now reads sign-off's figure
-------------------------------------

The old probe ran in the place-and-route tool, whose grid solver spreads a hardened
block's current over every node of its pins, and read 0.65% and 0.45% on flow11 against
sign-off's 3.79% and 2.74%. ``make ir-probe`` now runs in openroad on the level's DEF
(or on sign-off's copy of the layout), with the kit's sheet and cut resistances taken
from the platform's RC rules, the partitions at their sign-off power (130.8 mW), the
memories at 2.4 mW and the top's cells sharing the remaining 30.1 mW by area. Reading
Liberty in that session overrode the given powers with timing's default activity (the
memories drew 100 mA each), so it reads none. On signoff11's own database it read 3.79%
and 2.74%, the check's figures, so it ranks grids below (``irprobe2``).

Attempts
--------

Each attempt was judged with the probe on the routed top and with the flow's timing at
the end of routing. None was taken to a sign-off run, for the reason given after the
table.

======  ====================================================  ===============  ===============
run     change                                                probe VDD, VSS   top setup, flow
======  ====================================================  ===============  ===============
flow11  the committed layout                                  3.79%, 2.74%     +9.9 ps
grid1   top M6 every 2.7 um over the partitions, from 0.1 um  1.99%, 1.75%     -72.7 ps
        inside their edges
grid1b  as flow11, with the straps over all partitions moved  not run          -66.8 ps
        1.4 um towards their edges
grid2   partition M5 pins 0.312 um wide (from 0.12)           2.10%, 1.49%     +9.6 ps
grid2b  grid2 with the upper row's M6 straps placed as the    1.98%, 1.49%     -6.9 ps
        lower row's are
grid3   partition M5 pins 0.408 um wide                       1.79%, 1.27%     -77.0 ps
======  ====================================================  ===============  ===============

Wider pins lower the drop everywhere along them, and the partition's own routing kept its
timing (setup +5.8 to +13.8 ps, hold +10.1 to +12.4 ps, no routing violation) and its
outline. Denser M6 straps over the partitions lower the drop too, but the lower
partitions' straps near the die's south edge take the M6 tracks on which the switch
inputs run about 50 um to the spine (grid1's worst path, ``sw_block[729]``, came through
buffers at 237 ps of slew). Only grid3 reaches the top's 2% with the partition's share
inside the summed 3%.

Five more layouts on grid3's pins, with the partition's hold margin at 10 or 12 ps, the
top's at 10 or 15 ps, M7 straps every 5.4 um over the partitions, the upper row's straps
as in grid2b, or the clock stage's hold repair keeping 40 ps of setup in hand, missed
setup by 42 to 61 ps, all on switch inputs. The cause is in the clock, not in the grid.
The switch inputs' budgets count from the register nearest the mean clock arrival
(458 ps at SS), while some of their capture registers are clocked up to 70 ps earlier
(388 ps). At FF the order is partly the other way: the reference is at 254 ps and some
capture registers at 290, so the clock stage puts hold cells on those inputs (74 ps at
SS on ``sw_block[502]`` in grid3), which the routed wires then push past the setup
budget. Any change to the partition's views or the top's grid moves the top's placement
and tree, and with them which inputs get early and late clocks. Of the thirteen top layouts routed
in this pass, two met setup: flow11's rebuild and grid2, whose drop is still over 2%. The
cure is a tighter clock arrival over the switch port registers, which this pass did not
make. The layouts therefore stay those of flow9 and flow11 (the same DEF files as
signoff9 and signoff11), and fxs_top:ir and ir-targets stay in signoff/pending with the
best figure reached on a routed layout (grid3, 1.79% and 1.27% by the probe) and this
cause.

Correction, added with the next record: this reading of the cause was wrong. The 458 and
388 ps were the two ends of the 5% derate on the clock paths, not a spread of the tree,
which held the spine's registers within 18 ps; the misses came from port wires that the
router brought down the spine again. See "The switch inputs' detours, the top's IR drop
and release 1.0", section What the switch inputs missed on.

Hold
----

The flow's hold margin stays at 10 ps at both levels. grid3's layouts were also built with
12 ps in the partition and 15 ps in the top, and missed setup for the reason above. The
top's worst hold at sign-off (+1.4 ps in signoff11, ``sw_block[27]``) is the other side
of the same spread: that input's capture register is clocked after the reference
register at FF, against a minimum input delay of 0. The flat run below gives the worst
hold of each placement.

=========================  ============  =============  ==========  ===========
worst hold at FF (flat5)   inside, func  inside, shift  edge, func  edge, shift
=========================  ============  =============  ==========  ===========
u_group0 (R0, south-west)  10.2 ps       10.3 ps        26.9 ps     26.9 ps
u_group1 (MY, south-east)  10.2 ps       10.3 ps        22.5 ps     22.5 ps
u_group2 (R0, north-west)  10.2 ps       10.3 ps        34.1 ps     34.1 ps
u_group3 (MY, north-east)  10.2 ps       10.3 ps        32.3 ps     32.3 ps
spine, registers           6.8 ps        6.8 ps         -           -
spine, from ports          4.7 ps        2.9 ps         -           -
spine, to ports            47.9 ps       49.8 ps        -           -
=========================  ============  =============  ==========  ===========

The partitions' inside paths read alike because flat timing reads one extraction of the
partition for all four copies. The edge paths (spine registers into the partition's
ingress) differ by the taps: u_group1's tap is the latest of the six (152.1 ps at SS,
105.8 ps at FF, against 146.6 to 149.3 and 99.6 to 103.6), so its capture registers are
clocked latest against the spine's launching registers and its edge has the least hold.
The worst hold of all is the switch input ``sw_block[27]`` (+2.9 ps in shift at FF).

Mutants
-------

The last whole mutants runs left seven survivors at each level. Each was read against the
interface specification to see whether a short run can bring it to an output. Two can,
and a new bench run, ``+test=corners``, now catches both. The other twelve change
nothing at the pins in any run the specification allows, or only in a case that the
design is not sized for. The RTL and the draw are unchanged.

The corners run
~~~~~~~~~~~~~~~

The run resets both domains and drives group 0 alone, in two steps with an ``rst_n``
pulse between them.

* Counter top. Lanes 0 to 3 carry blocks of an inactive client in every cycle for 16,385
  cycles, so ``DROP_INACTIVE`` goes from 65,532 to 65,536 in one step. It must read
  0xFFFF, ``DROP_GROUP`` must read 0, and a write must clear it to 0.
* Chained reads. Clients 0 and 8 take block r of their regions in round cycle 10 of
  instances 0 and 1, so that both instances ask bank r in one cycle and one of them
  waits. In cycles 11 and 12 instance 0 reads bank r + 1 twice (clients 1 and 9) and
  instance 1 reads bank r + 2 twice (clients 2 and 10). The instance that waited still
  holds its second read when its first is served, and its third read must be chained
  behind the second. A round has 21 cycles at ``OH_INTERVAL`` = 1, so the instances
  take turns at waiting. Each client has one packet of 12 blocks, written before the
  enable, and every block must arrive in its slot.

The run takes 17,329 cycles, about 1.1 s in sign-off's build.

Results per survivor
~~~~~~~~~~~~~~~~~~~~

The mutants were applied by hand to a copy of the RTL, each behind a plusarg, and the
bench was built from that copy in Verilator as sign-off builds it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - number
     - draw
     - change
     - verdict
   * - group 19
     - all
     - scheduler line 995, ``variant_select[0]`` inverted in the selection of
       ``chosen_link``
     - caught by ``+test=corners``. The waiting instance loses its third read, and its
       stream stops at that slot and sends error blocks (``slot 25 of group 0 carries an
       error block between packets of client 10``). The run fails with the change on
       either instance.
   * - group 100
     - control
     - group registers line 300, the saturating load of counter 1 (``DROP_INACTIVE``)
       lost, so the counter holds instead of reaching 0xFFFF
     - caught by ``+test=corners`` (``DROP_INACTIVE after 65,540 drops ... reads
       0000fffc, expected 0000ffff``).
   * - group 10
     - all
     - scheduler line 763, ``popping[1]`` stuck at 0 in ``direct``
     - unreachable. The term matters only when the far part of instance 1's queue is
       empty while its near part is full. From the start the queue holds 36 entries, and
       a stall of the 20-cycle marker gap and the overhead cycle leaves at least 2 in
       the far part. Even past that, the mutant only sends one descriptor through the
       far part a cycle later, so the data window is 7 entries for a while, where a read
       needs 3 cycles.
   * - group 15
     - all
     - scheduler line 559, bit 0 of ``stage3_event[i][j-1] + 1`` stuck at 1
     - unreachable. With two instances the only affected event is that of the second
       lane when a repeat is owed, which is 2 or more in both forms. A rank is 0 or 1,
       so no take, run or second idle changes.
   * - group 94
     - control
     - scheduler line 762, ``fill[i] != DATA_DEPTH`` stuck at 0 in ``move``
     - unreachable. A descriptor goes to the far part only while the near part is full,
       and every later pop moves one in, so the near part is always full while the far
       part holds anything. The dropped term is therefore always 0 where it is read.
   * - group 99
     - control
     - scheduler line 1271, ``fill[i] != DATA_DEPTH`` stuck at 0 in ``primed_next``
     - unreachable. Nothing pops before the first ``primed``, and a near slot can only
       be present after it has been entered, so all eight present bits imply a fill of
       8. After the start ``primed`` is no longer read.
   * - group 109
     - control
     - group line 331, ``!calendars_frozen`` stuck at 1 in ``idle_write``
     - unreachable. Calendar writes come only from the resize sequencer, which is in
       states 4 and 5 from the switch request until 4 x 256 cycles after the switch,
       while the markers leave within the prefetch depth. A refused write could only
       clear the idle flag if a PCS stream were held for some 1,000 cycles, far past the
       marker gap that the queues are sized for.
   * - top 6
     - all
     - APB bridge line 88, ``pclk_core_reset_n`` stuck at 1 in the reset of the
       acknowledge synchronizer
     - unreachable. The state machine reads the acknowledge only while the
       synchronized ``rst_n`` is high. ``rst_n`` clears the acknowledge on the clk side
       within two clk cycles, well inside the minimum reset of 4 cycles, so both flops
       of the synchronizer hold 0 by the time the synchronized reset is released.
   * - top 97
     - control
     - APB bridge line 189, the reset of ``request`` lost
     - unreachable. The flop can differ only in the first reset cycle, when the clk
       side accepted a request in the same cycle. Under ``rst_n`` the register decoder
       is in reset in that cycle too. Under ``presetn`` the access is abandoned after
       its request reached the clk domain, where the specification lets a write take
       effect or not and drops the response.
   * - top 19
     - all
     - scheduler line 314 (group 2), ``next_entry_valid[0]`` inverted in
       ``stage1_same[0][1]``
     - unreachable. That flag feeds only lane 0's last-lane flag. When both lanes carry
       one client, lane 1 is also marked last and wins in every consumer, which take the
       lanes in ascending order, and when lane 0 is unassigned its flags are masked by
       its valid bit.
   * - top 20
     - all
     - scheduler line 969 (group 2), ``entry_link[7]`` inverted in the selection of
       ``variant_link``
     - unreachable. The bit links an entering read to list place 7 of instance 1. An
       instance with two or more waiting reads is served in every cycle, since the
       other instance blocks at most one bank, so a list of eight banks waiting is never
       built while the streams are fed. Links on empty places are ignored.
   * - top 104
     - control
     - resize line 142 (group 3), the target map's clock gate enable stuck at 1
     - unreachable. The map flops load only when written or in reset, so clocking them
       in every cycle keeps the same values.
   * - top 105
     - control
     - overhead line 145 (group 0, instance 1), ``block_index[2:0] == 0`` stuck at 1 in
       ``capture``
     - unreachable. The fields are then captured again at overhead blocks 1 to 7, but
       they are read only for the CRC of block 1, which every frame reaches after a
       fresh capture at its block 0.
   * - top 109
     - control
     - scheduler line 1047 (group 0), the clear of list place 7's valid bit always on
     - unreachable, for the reason given for top 20: list place 7 is never valid.

Bench time
~~~~~~~~~~

The bench was run through sign-off at each level (``signoff run signoff/fxs_top.toml
--only bench`` and the same for ``signoff/fxs_group.toml``, four threads). All runs pass,
and the five runs together stay well under the limit of 40 s.

==============  ===============  =================
run             fxs_top (s)      fxs_group (s)
==============  ===============  =================
workload        1.76             2.24
resize          4.10             4.75
reset_clk       3.09             4.80
reset_apb       6.14             7.72
corners         1.06             1.15
total           16.2             20.7
==============  ===============  =================

Before the new run the four took 14.3 s (top) and 16.3 s (partition). The figure
``bench_cycles`` still comes from the workload run (22,090 cycles), and
``bench_min_cycles`` drops from 22,090 to 17,329, which is the corners run.

Checks
~~~~~~

The bench was built from a copy of ``rtl/`` in Verilator, with the options that
sign-off uses, and run from the repository root as sign-off runs it::

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module fxs_tb -o bench \
    --x-initial unique --x-assign unique -CFLAGS -O1 COPY/<design files> \
    model/fxs_ref_pkg.sv tb/fxs_tb_pkg.sv tb/fxs_tb_switch.sv tb/fxs_tb_pcs.sv \
    tb/fxs_tb_far_end.sv tb/fxs_tb.sv rtl/models/*.sv
  OBJ/bench +verilator+seed+1 +verilator+rand+reset+1 +test=corners +period_ns=0.64 +helper_mutant=N

In the changed copy each mutant is switched on by ``+helper_mutant=N``. The build takes
about 22 minutes, mostly in the C++ compiler.

=============================  ==============  =============================================
RTL                            run             result
=============================  ==============  =============================================
unchanged                      all five        BENCH PASS
copy, no mutant                corners         BENCH PASS
group 19 (instance 1)          corners         BENCH FAIL, stopped at 12 failures
group 19 (instance 0)          corners         BENCH FAIL, stopped at 12 failures
group 100                      corners         BENCH FAIL, 1 failure
group 10, 15, 94, 99, top 19   corners         BENCH PASS
=============================  ==============  =============================================

The last row only shows that the corners run leaves those mutants alone, as expected.
Their verdicts rest on the reasoning above and were not checked by a proof. The mutants
check itself was not rerun, so the new counts of caught mutants are still to be read
from the runs below (signoff12, bench14).

The switch request at every offset of the prefetch window
---------------------------------------------------------

``make offset-sweep`` (tests/cases/offset_sweep_tb.sv) runs outside sign-off's bench and in
CI. Group 0 has its overhead interval at 1 (multiframes of 5,376 cycles) and clients 0
to 3 carry traffic. At each offset from 0 to 80 cycles before the boundary, the far end's
CR for client 0 returns that many cycles before the first boundary the copy allows, once
for a grow and once for a shrink, each trial after the previous one reports done. Each is
checked against the bench's scoreboard for lost, duplicated or reordered blocks, with the
overflow, underrun, refusal and queue-overflow flags at 0 and the occupancy in its region.
All 162 trials passed. Requests 43 cycles or more before the boundary took it, and closer
ones took the next. ``make offset-sweep-fault`` drops one block, then enters one twice, at
offset 43 in the scoreboard's expected stream, and passes only if the sweep fails at that
offset alone. Both did. The sweep takes about 35 s of simulation on one core.

Whole runs on one commit
------------------------

Both levels were to be signed off whole on their final layouts, which are those of flow9
and flow11 (``make flow`` rebuilt the same DEF files, byte for byte), with the bench of
commit c20e11e and signoff/pending as committed in a1480c7. The partition's run came
first, as the top's levels check reads it. The top's run was killed for memory, because
flat timing's four sessions ran beside it, and there was no time left in this pass for a
whole run of 75 minutes. The top's last whole run therefore stays ``signoff11``, on the
same DEF, GDS, netlist and constraints, with the bench before the corners run. The checks
that the bench change touches were rerun on this commit as ``bench14``. Gate-level
simulation and power, which also run the bench, were not rerun at the top.

=========  ===============  ====================================================================
run        verdict          figures
=========  ===============  ====================================================================
signoff12  SIGNOFF PASS     fxs_group, 29 checks passed in 93 min: setup +23.8 ps, hold +9.7 ps,
                            130.8 mW, IR 0.99% VDD and 0.94% VSS, 99.6% of lines and 98.9% of
                            branches, mutants 27 of 30 (90%) and 17 of 20 (85%)
signoff13  killed           fxs_top: stopped by the machine's out-of-memory killer after 18 min
                            (12 GB in the sign-off process while flat5 ran beside it), with 13
                            checks passed (lock to sdc); not repeated
bench14    PARTIAL          fxs_top, --only bench,coverage,mutants: bench 9 of 9, coverage 99.1% of lines
                            and 98.4% of branches, mutants 27 of 30 (90%) and 16 of 20 (80%),
                            the same seven survivors as signoff11; 26 min
=========  ===============  ====================================================================

The corners run caught the partition's control mutant 100 in signoff12, which lifts the
control draw from 16 to 17 of 20. Sign-off's mutant 19 still survived it, although the
hand-applied inversion of ``variant_select[0]`` failed the corners run on either instance.
Sign-off applies its mutant to one bit of its own netlist, and the difference between that
bit and the hand-applied change was not traced. At the top the same seven survivors remain (bench14), as expected, since the corners run
was aimed at the partition's.

Flat timing (``flat5``) on the same layouts passes in both modes at SS and FF, with setup
+13.7 ps (func, SS) and hold +2.9 ps (shift, FF) at worst. The clock targets pass
(insertion 455 ps at SS and 303 ps at FF, skew 36 and 37 ps, tap spread 5.4 and 6.2 ps),
and so do the cell targets (hold buffers 1.98% of the partition's cell area, 5.76% of the
top's and 2.17% of the chip's, SLVT 9.74% and 11.07%). The IR target script reads the two
runs and fails the summed drop, 4.78% on VDD and 3.68% on VSS, which ir-targets lists
(``targets5``). ``make htree-report`` passes on the same layout. It also shows that
u_group0's tap stands 20 um east of the point that mirrors u_group2's, so that its last
wire is 25.8 um of M6 against 4.3 to 5.9 um for the others. The spread stays within its
10 ps, and the tap's placement was not changed.

CI
--

The CI parts now run side by side on cores of their own (scripts/run_parts): the top's
mutants on eight, the flow on four, and the simulations and checks on the rest, with the
parts that read the layouts started once the flow has passed. Each part's log goes to
build/ci/. The scheduler was run on the short parts and on a part made to fail (the
failure was counted, and a part that needed it was counted as failed without running).
The whole schedule was not run on a clean clone in this pass, since the whole sign-off runs
took the machine, so the new CI time is not measured. The top's mutants, which took 25 to
60 minutes in earlier runs, bound it.
