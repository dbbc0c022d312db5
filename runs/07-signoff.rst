Whole sign-off of both levels
=============================

Run ``flow7`` rebuilt both levels from a clean build folder at 8 threads, with the fixes
below, and ``signoff1`` and ``signoff2`` are the whole sign-off runs of the partition and
the top on it. ``flat1`` is the flat timing across both levels and ``targets1`` the
project's own target scripts, on the same databases.

Partition
---------

The partition's first whole run failed its slew limit on the nets of the ``test_mode``
tree (0.37 ns against 0.32 ns). The flow holds ``test_mode`` at 0 by case analysis, which
leaves those nets out of every slew repair. The clock stage now runs one ``repair_design``
with the case analysis lifted and a 25% slew margin. ``signoff1`` still found six pins
over the limit (0.365 ns at ``test_mode_tree_l0_75/A``), since the routed wires of that
tree came out longer than the placement's estimate. The same repair on global routes
cured this in the top (tries 2 and 3 below) and waits for the partition's next run;
signoff/pending lists the miss.

Top
---

Three sign-off checks failed on the top of ``flow6``:

* ``port_buffers``: timing repair had taken out the port buffers of ten sideband inputs
  and, with that kept back by ``-skip_buffer_removal``, the switch inputs missed setup by
  106 ps on global routes, because repair could no longer replace the buffers that
  ``buffer_ports`` leaves at the spine's edge. Only the west inputs (sideband and register
  bus), each feeding one capture flop, now keep their buffers by ``set_dont_touch``.
* ``slew``: the top's ``test_mode`` nets, as in the partition. The repair with the case
  analysis lifted runs after the tree and again on global routes (20% margin).
* ``slack``: sign-off read the switch inputs 15 to 19 ps worse than the flow. The port
  budgets count from the register nearest the mean clock arrival, which the constraints
  pick when they are read. The flow read them on the placement's wires and picked a
  register 20 ps before the one that sign-off picks on the extracted layout::

    flow    436.3   clock network delay (propagated)   u_pacing.g_port[10].port_client[0]
    signoff 0.4574  u_top_regs.cfg_addr[4]$_DFFE_PP_/CLK

  The route stage now reads the constraints again on global routes and on the first
  extraction, ahead of the routed repair, and the final stage after its extraction.

The sideband capture flops had a delay buffer in front of their clock pins, which put
them 49 ps after the mean arrival against the 32 ps that sign-off allows port registers
(``port_skew``). With the budgets read as above they meet setup without it.

Flat timing showed a path that neither level's own timing sees: the reset from ``rst_n``
to the first reset flop inside each partition, bounded at 640 ps by ``set_max_delay
-ignore_clock_latency``, arrived 3.5 ps late on try 2 and 96 ps late on try 3::

    589.0  ^ load_slew6317/Y (BUFx3_ASAP7_75t_SL)
    689.0  ^ u_group3/input11646/Y (BUFx2_ASAP7_75t_R)
    703.8  ^ u_group3/reset_n$_DFF_P_/D (SDFHx4_ASAP7_75t_SL)
    -96.4    slack (VIOLATED)

The partition's view gives its ``rst_n`` pin a setup of -89 ps, because the arc counts
the partition's clock latency, which ``-ignore_clock_latency`` leaves out, while the path
inside takes 128 ps with the flop's setup. The top's route stage now bounds the path to
the partitions' pins at 640 - 128 - 89 = 423 ps, and the reset reaches them at 456 ps in
place of 608 ps in the flow's terms; flat timing then has 14.6 ps of setup in hand at SS.

==================================  =========  =========  =========  =========
top on extracted wires              try 1      try 2      try 3      flow7
==================================  =========  =========  =========  =========
flow, setup WNS (SS)                +0.7 ps    +12.0 ps   +10.5 ps   +3.4 ps
flow, hold WNS (FF)                 +11.1 ps   +12.2 ps   +9.8 ps    +12.2 ps
sign-off, setup WNS (SS)            -5.2 ps    -3.4 ps    -1.6 ps    +2.0 ps
sign-off, hold WNS (FF)             +7.9 ps    +12.2 ps   +9.7 ps    +9.1 ps
sign-off, electrical                5 misses   pass       pass       pass
sign-off, port skew (limit 32 ps)   49.5 ps    44.8 ps    --         see below
==================================  =========  =========  =========  =========

Try 1 kept the buffers of the sideband inputs alone and had no setup margin; its
electrical misses were three slew pins and two register-bus inputs without a buffer.
Try 2 kept the buffers of every west input and repaired the ``test_mode`` nets on global
routes, with a setup margin of 8 ps. Try 3 dropped the sideband clock delay and raised the
margin to 24 ps, which repair could not reach on the switch inputs, where hold buffers
stand too. ``flow7`` reads the constraints again as above, with a margin of 12 ps. The
sign-off figures of the tries come from runs of the slack and electrical checks alone
(``--only``).

Flat timing
-----------

``flat1`` times both levels' final netlists flat in OpenSTA, each partition copy with
the partition's parasitics read by ``read_spef -path``, with the top's constraints, one
session a mode and corner (build/targets/flat/summary.txt)::

    mode   corner  setup WNS   setup TNS   hold WNS    hold TNS  (ps)
    func   slow        14.60        0.00       9.03        0.00
    func   fast       123.10        0.00      10.11        0.00
    shift  slow       440.42        0.00       8.39        0.00
    shift  fast       548.06        0.00      10.13        0.00

Each session reads 352 drivers without parasitics, all of them loadless (unused memory
outputs and adders' spare outputs); the script fails on one that has a load. A session
takes 17 to 20 minutes at 4 threads, most of it in reading the constraints, whose port
budgets search for the register at the mean clock arrival.

The clock figures come from the functional sessions (build/targets/clock.txt). Skew is
the spread of arrivals over every flop and memory clock pin, which bounds the skew of any
pair::

    corner slow
      insertion delay     449.25 ps at g_resize[3].u_resize.target[16][4]$_SDFFE_PP0P_/CLK (limit 645)
      skew                 33.52 ps (limit 120)
      tap spread            4.36 ps over 6 taps (limit 10)
    corner fast
      insertion delay     295.51 ps at u_group1/u_buffer.g_bank[0].u_bank.u_macro/wclk (limit 645)
      skew                 32.70 ps (limit 120)
      tap spread            5.60 ps over 6 taps (limit 10)

The timer's worst related pair (136.7 ps at SS) runs from a flop to the clock pin of the
partition's configuration clock gate, which stands early in the tree by design.

Targets
-------

``targets1`` ran the cell targets on the final DEFs (build/targets/cells.txt)::

    level      copies    cells   area um2   hold  hold um2  hold %    slvt  slvt %
    fxs_top         1    27311     4151.6   2756     229.0    5.52    3033   11.11
    fxs_group       4   104968    19975.5   4967     397.6    1.99   10639   10.14
    chip            1   447183    84053.5  22624    1819.2    2.16   45589   10.19

The IR-drop script adds the static drop of both levels per rail from the reports of their
whole runs. The top has no whole run yet, so the script has not run on ``flow7``, and its
check on a raised drop has not run either.

Each script was seen to fail on a broken copy of its input: a negative setup slack in a
flat report, a late pin among the taps, every fourth cell named as a hold buffer, every
cell swapped to SLVT, and a raised drop.

Mutants
-------

New tests for the survivors of the mutants check (commit of the four tests named
repeat_burst, read_pileup, long_interval_switch and access_across_release) brought the
bench from 24 of 30 to 27 of 30 in the general draw and from 13 of 20 to 16 of 20 in
control logic (run ``mutants2``, ``--only design,bench,mutants``); the four runs take
23.5 s together. The survivors that remain change no output that the specification
constrains:

* 6: the pclk side's clear of the handshake is redundant with ``clk_ack``'s, which
  clears within two clk edges of ``rst_n`` for any reset of four cycles or more.
* 97: only a request accepted exactly as ``presetn`` arrives changes, and the
  specification lets such a write take effect or not.
* 104 and 105: clock gates that open more often (the resize target gate and the
  overhead capture); the extra captures are overwritten before use. The check's proof
  did not finish at this size.
* 19: with two instances only lane 0's flag changes, and lane 1 overrides it where the
  flag is used.
* 20 and 109: a read list with two instances holds at most two waiting banks, so
  position 7 is never used.

Weaknesses of the bench found on the way: the APB master changes ``psel`` in the same
time step as a pclk edge, which the simulator runs as a blocking assignment, so the
edge that sees it depends on evaluation order (the new reset-release test sets up 0.2
of a pclk period late to avoid it); only one group runs an overhead interval other than
1, so bits 4 to 9 of the round counter are never exercised; and the specification does
not say how an access set up just before ``rst_n`` releases ends, where the test expects
``pslverr``.

Sign-off runs
-------------

The first whole runs of both levels went side by side with flat timing and the mutants
work, and the kernel stopped both for want of memory (each sign-off process held about
10 GB): the partition's after 158 minutes, when drc, gatesim, mutants, clocks, routing
and the constraint checks were still undecided, and the top's after 24 minutes. Their
results agree with the runs below wherever both ran. The partition's ``test_mode`` slew
miss showed there first, and its activity build for power and IR stopped at a time-out
(make killed with signal 15); both levels now have ``patience = 3``, and the partition's
power check then passed.

``signoff1`` is the partition's whole run on ``flow7`` (``-j 6``, three hours, while the
top's runs and the flat sessions shared the machine). Its verdict is FAIL, on three
checks::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       7 of 7 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 6 pins over; worst test_mode_tree_l0_75/A 0.3648 ns (at most 0.32), test_mode
            fail slew/shift/SS: 6 pins over; worst test_mode_tree_l0_75/A 0.3648 ns (at most 0.32), test_mod
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        3 of 3 items passed
    PASS  bench        7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      8 of 8 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for fxs_group: run once with --record, and commit it
    SIGNOFF FAIL fxs_group (not signed off): 25 passed; failed: mutants, electrical, record

The slew miss is the one described above. The mutants check, whose draw at the partition
covers the partition's modules alone, caught 21 of 30 in the general draw (85% needed)
and 16 of 20 in control logic (70% needed); the survivors lie in the scheduler's list
and event logic, the ingress's idle sorting and high mark, the group registers' counter
clear and the calendar freeze, and get better tests next. The record check fails because
runs/signoff.csv holds no figures yet: a whole run with ``--record`` writes them, and
this one was not. Its other figures: setup +33.2 ps at SS and hold +9.4 ps at FF,
99.5% of lines and 98.6% of branches covered, 128.6 mW, static drop 0.99% on VDD and
0.94% on VSS against the partition's 1%, and drc and lvs clean.

The top's whole run (``signoff2``) could not be finished in this session. Its drc alone
covers five times the partition's area, and the partition's 65 windows took about an
hour at four jobs. Two attempts ran on the final top layout: the first for 24 minutes
until the kernel stopped it, the second for 40 minutes beside ``signoff1``, stopped to
let that finish. The checks that they decided, and those run on their own on the same
layout, gave::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  crossings    6 of 7 items passed
            fail reset/rst_n: rst_n reaches u_group0.rst_n, which is no flip-flop, ...
    PASS  grid         7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    8 of 8 items passed          --only crossings, with the new entry
    PASS  constrained  19 of 19 items passed        --early on the final DEF
    PASS  sdc          23 of 23 items passed        --early on the final DEF
    PASS  exceptions   3 of 3 items passed          --early on the final DEF
    PASS  routing      6 of 6 items passed          --only clocks,routing
    PASS  clocks       16 of 16 items passed        --only clocks,routing

Sign-off's slack on this layout is setup +1.8 ps and hold +10.5 ps (``--only
slack,electrical``). The top's bench and mutants, which need only the sources, passed in
``mutants2``, and its coverage check (``cov1``) found 99.0% of lines and 98.2% of
branches. Its gatesim, macros, power, ir, drc, levels, goals, faults and record checks
were not run on this layout; signoff/pending lists them.
