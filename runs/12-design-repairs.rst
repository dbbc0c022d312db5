Five design repairs, the larger partition and flat timing's reference register
==============================================================================

This record covers five RTL repairs made after release 1.0, each answered by a bench test
or check that fails on commit 688bcd3 and passes after it, the partition's growth that the
scheduler's repair brings, the reset synchronizers as sign-off's crossing check takes
them, the reference register of flat timing, and the layouts and sign-off runs that
followed (``flow13`` to ``flow15``, ``integ1``, ``cross1``, ``cross2``, ``signoff14``,
``bench15`` to ``bench18``, ``drc22``, ``signoff15``, ``mutants4``, ``flat6`` and
``flat7``).

The repairs and their tests
---------------------------

=====================================  ==================================  ===================  =========================
fault on 688bcd3                       repair                              test                 688bcd3
=====================================  ==================================  ===================  =========================
a bank read that came late made the    each bank serves the waiting read   ``full_load``,       fails: slot 6 of group 3
inserter send an error block without   nearest its instance's head, from   ``workload``         carries an error block in
taking the slot, and the stream        any instance, and the data window                        a packet of client 110,
stayed one slot late                   holds 23 blocks (``DATA_DEPTH``;                         then the next client's
                                       ``PREFETCH`` 51)                                         slot carries its block
a disable and enable in traffic        a disable drains the taken          ``disable_enable``   fails: client 62 sends
reordered a client's blocks and        descriptors through their reads                          block 373 after 376
overflowed from places nothing read    before the walk clears
a shrink lowered the setpoint by the   a shrink keeps its setpoint, a      ``resize_shrink``,   shrink fails (error blocks
reserve and starved the client; a      grow raises it by the reserve       ``resize_grow``      from 515 cycles after the
grow's reserve was eaten by idle       (saturated at 1023); software                            start); grow passes, its
deletion                               writes the marks for the hold                            repair is the documented
                                                                                                high mark
lock loss or the time-out in state 1   state 1 aborts like 2 and 3 and     ``resize_abort``     fails: RESIZE_STATUS
was ignored                            withdraws the waiting old-rate                           0x901 where an abort was
                                       read                                                     due
rst_n alone could hang an APB access   every synchronizer output that      ``reset-reach``      fails: 28 registers
(a synchronizer output used as a       logic uses is taken at one edge                          reached
next-state condition)
=====================================  ==================================  ===================  =========================

After the repairs all ten bench runs pass in the simulator with seeds 1 to 3, the four-state
check passes and fails without a reset, and ``make reset-reach`` passes while
``reset-reach-fault`` fails as it must. The workload's figure is now taken on groups 0 and 3
with every slot assigned at ``OH_INTERVAL`` = 1023 over 61,383 cycles (three overhead
periods): 1.0000 blocks per instance and cycle. On 688bcd3 the same run reads 0.6938 and
fails.

The plan's setpoint rule was also short: a client's slots may stand together, so the walk
takes a round's blocks in bursts. With the rule of ceil(8 r) + 3 a 20-slot client at
S = 11 underran after the plan-sized grow. The plan now adds the round's swing,
ceil(s (20 x ``INSTANCES`` - s) / (20 x ``INSTANCES``)), and the sized tests use it.

The bank reads
--------------

At full load every instance needs a read in every cycle, so a cycle lost to a bank
conflict could only be made up in a cycle that needed no read, which at the standard
overhead interval comes once in 20,461 blocks. The repair lets each bank choose among all
instances, earliest deadline first, so that an instance can take several reads in one
cycle, and deepens the data window to the worst excess load on one bank plus the read's
latency (doc/plan.rst, Scheduler prefetch). Each data slot now selects its bank's read
data through an 8-to-1 select. Synthesis of the partition:

=================  ==========  ==========
figure             688bcd3     now
=================  ==========  ==========
cells              89,557      109,786
registers          32,654      35,338
cell area (um2)    17,986      21,022
=================  ==========  ==========

At the old outline (29,486 um2, the locked goal of 29,500) the partition started at 73.3%
and stood at 84.7% after global placement with setup at -90.6 ps (``integ1``), against the
specified 63% and the 80% placed target. The flow sizes the outline from the synthesized
area at 63%, so the partition is now 186.6 x 183.6 um (34,263 um2) and the top 446.3 x
381.6 um (170,300 um2). Both locked outline goals therefore fail; signoff/pending lists
them as limits that no longer match the specified utilization.

Reset synchronizers and the crossing check
------------------------------------------

The first repair cleared only the first flop of each synchronizer, so that every output
asserts at an edge. Sign-off's crossing check (``cross1``, on ``flow14``) then failed
reset/rst_n: it took rst_n past that synchronizer to ``spine_reset_n`` and to the
partitions' reset pins, as if they were the first stages of new synchronizers. The
synchronizer of rst_n into clk clears both flops again, as on 688bcd3, since its output
is registered in the spine and at each partition's pin before any logic uses it. The
other three keep the first-stage clear. ``cross2`` (on ``flow15``) passed.

Flat timing's reference register
--------------------------------

Release1's flat timing read hold -2.23 ps on ``sw_block[115]`` where the top's sign-off
read at least +5.9 ps. The constraints count the port budgets from the register nearest
the mean clock arrival, and in a flat session that mean took in the partitions' 131,000
registers as well as the top's own. On 688bcd3's layout rebuilt (``flow13``) the reference
came 10.4 ps earlier at FF (244.2 against 254.6 ps), which moved the minimum input delay
by as much. The top's final stage now records its reference registers, and flat timing
names them (``flat6``: hold +8.18 ps at FF in both modes on the same layout, the
flow's own figure).

Layouts
-------

=======  =========  ==========  ========  ========  ========  =====
run      level      stage       WNS (ps)  hold      overflow  DRC
=======  =========  ==========  ========  ========  ========  =====
flow13   fxs_group  GDS         +5.8      +10.1     0         0
flow13   fxs_top    GDS         +11.0     +8.2      0         0
integ1   fxs_group  placed      -90.6     --        --        --
flow14   fxs_group  GDS         +13.6     +11.1     0         0
flow14   fxs_top    GDS         +5.0      +11.3     0         0
flow15   fxs_top    GDS         +18.0     +10.0     0         0
=======  =========  ==========  ========  ========  ========  =====

``flow13`` is 688bcd3's layout rebuilt for the flat diagnosis; ``flow15``'s partition is
``flow14``'s.

Sign-off
--------

The top's whole run on ``flow15`` (``signoff14``) passed 18 checks, among them slack
(setup +14.7 ps at SS, hold +8.1 ps at FF, both modes), lvs, crossings, clocks and
electrical. Its coverage build then failed::

  Error: symbol `_ZZ56Vbench_fxs_tb___eval_initial__TOP__fxs_tb__Vtiming__3__6P13Vbench_...'
  is already defined

The bench ran every test from one process, so the simulator built one function of 1.6
million lines holding all ten tests, whose compiled lambdas collided, and each build took
over an hour. The run was stopped. The partition's whole run, started beside it, ran out of
memory (the bench builds took some 7 GB each) and was killed. Each test now runs in a
process of its own, and a build takes about ten minutes.

Two bench runs then failed in the sign-off's simulator where the project's simulator had
passed them (``bench15``, ``bench16``):

* workload: a client of group 1 underran once at cycle 75,050. Groups 1 and 3 of the
  workload set hand-picked setpoints below the plan's rule for their clustered slots. They
  now take the plan's setpoint where theirs is lower.
* resize_shrink and resize_grow: every resize forked in a loop over the groups resized
  group 3, in that simulator, so the shrink passed for the wrong reason and the grow failed
  on a calendar entry. The loop now forks one branch for each group, and full_load's
  pcs_ready gaps take their streams from a queue.

``bench17``: bench PASS (14 items), coverage PASS with 98.8% of lines and 98.2% of
branches at the top. The ten runs took 99 s in all against the 40 s that sign-off notes
as the budget for fast mutants and gate-level runs.

``drc22`` (drc alone on ``flow15``'s top GDS): 60 markers of M4.W.3 at x = 386.75 um,
y = 5.5 to 8.6 um over ``u_group1``, listed. LVS had passed in ``signoff14``.

``flat7`` (flat timing on ``flow15`` with the top's reference registers):

======  ======  =========  =========
mode    corner  setup WNS  hold WNS
======  ======  =========  =========
func    SS      +17.53     +22.56
func    FF      +128.15    +10.11
shift   SS      +468.02    +22.56
shift   FF      +559.01    +11.25
======  ======  =========  =========

The clock targets on the same sessions pass: insertion 487.7 ps and skew 41.1 ps at SS,
312.4 ps and 36.7 ps at FF, and tap spread 5.88 and 6.71 ps. Both fault checks failed as
they must.

The CI parts that read the layouts or the RTL were run on the same commit: floorplan and
scan targets, scan shift, reset reach, four-state, the workload at the 10 ns pclk, the
offset sweep, the cell targets, equivalence and sign-off's early checks all passed, and
each fault check failed as it must. The cell targets pass with the top's hold buffers at
7.47% of its cell area against 7%, listed (``flow15``; 6.28% in ``release1``).

The partition's checks that need no simulation were run on ``flow15`` (``signoff15``,
``--only``): lock, design, size, placement, structure, macros, crossings, equivalence,
grid, routing, parasitics, slack, corners, clocks, electrical, sdc, constrained,
exceptions and lvs passed (19 checks), with setup +22.3 ps at SS and hold +10.9 ps at FF. Its bench and coverage, run as CI runs them (``bench18``), passed
with the ten runs: 99.8% of lines and 99.4% of branches. Its mutants, gate-level runs,
power, IR drop and drc were not run.

The top's mutants (``mutants4``) passed: 27 of 30 caught and 18 of 20 in control logic.
The survivors are a stuck pclk_core_reset_n in the bridge's pclk handshake reset, a stuck
clk_handshake_reset_n in its clk side, two terms of the scheduler's list upkeep
(``stage1_same`` and ``next_row``) and a constant bit of its sequence write. Sign-off's
tries to prove them equivalent were cut short (its solver was killed for memory beside
the other runs). No better test was written for them in this pass.

What is still to be made: a whole sign-off of both levels on the repaired design, with
``--record`` (runs/signoff.csv still holds release 1.0's figures, so sign-off's record
check will fail until then), the partition's mutants, power and IR
drop at both levels from the new workload, the top's gate-level runs, and ``--release``.

Not run or open
---------------

* At ``INSTANCES`` = 4 (scratch copies, not committed) the resize run fails with a client's
  block two positions early (slot 42 of group 0, cycle 17,137, with the bench model's
  calendar lead set for 4 instances), and full_load and workload stop because the bench's
  switch model needs five lanes for a full calendar. On 688bcd3 the resize run failed at 4
  as well, on its overhead fields. Neither was traced.
* The disable's loss is as specified: the blocks already taken are discarded. During a long
  disable the pacing loop goes on crediting, so the regions fill and later blocks overflow
  at places that will be read.
* The derivation of the data window rests on a drift of at most 21 blocks between the
  streams of a group, which no run exercised at its limit.
