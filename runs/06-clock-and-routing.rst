Clock trees, routing and GDS
============================

Run ``flow6`` carried both levels from placement through the clock tree, routing, fill
and GDS (``make build/fxs_top/final.odb``, 8 threads for the partition and 4 for the
top). The first tries failed in the router and in the top's clock tree, and each fix
below went into the next run.

Partition
---------

The first detailed route stopped at once with DRT-0073: 1,300 bank pins lay on no M4
track, because the banks had been placed at computed points in turned orientations.
The floorplan now places every block with ``place_macro``, which moves it by a few
nanometres onto the tracks. The placement that followed missed setup by 39 ps with ideal
clocks, and the restricted repair (sizing, swaps and buffers) made it worse and was
taken back. Placement now runs the full setup repair and only reports a miss, since the
stages behind the tree repair again and the final stage fails on what is left.

The tree is built from the clock pin with a skew bound of 40 ps and a slew aim of 45 ps,
the banks on the same tree as the flops::

  [INFO CTS-0901]  Latency 257.8 - 278.8 ps, skew 21.0 ps, largest slew at a register 79.3 ps

A first sign-off run on that layout failed three ways: 27 ports met logic with no
buffer, the scan enable tree's nets had their buffers' names (a flat netlist reader
refused them, so power, IR, equivalence and the gate-level bench could not run), and
five write-data bits are read nowhere. Every port now gets a buffer, the tree's nets are
named ``*_out``, and the five bits are listed under ``[[allow]]``. Routing, clocks,
constraints, exceptions, slack, DRC and LVS passed on that run.

Top
---

The spine's tree was first built from the two spine roots and the outputs of every
clock gate as separate nets. The tree builder then balances no gated branch against the
rest: flops behind gates came about 75 ps after the others, and the west sideband inputs
missed setup by 73 ps, because their capture flops were early against the mean arrival
that the port budgets count from. Building from the clock source with the H-tree's nets
skipped gave 153 ps of skew. The working form makes the two spine roots the sources of
clocks of their own while the tree is built, so that it sees only the spine::

  [INFO CTS-0901]  Latency 161.8 - 166.4 ps, skew 4.6 ps
  [INFO CTS-0901]  Latency 176.3 - 187.0 ps, skew 10.7 ps

Delay cells at both roots then bring the spine's mean arrival within half a cell of the
partitions' (eight cells, 431.5 against 433.7 ps at SS). The sideband inputs run 180 um
from the west edge to the spine with a weak outside driver; one buffer in front of the
clock pins of their 16 capture flops moves those flops about 20 ps later, inside the
30 ps that port registers may stand from the mean.

Detailed routing of the top first left about 600 markers, nearly all at the die edge:
pins stood on neighbouring tracks, so their vias broke the cut spacing, and the M6
straps ran to the die edge, where they shorted west pins. Pins now stand on every other
track over 220 um of the south and north edges (300 um at first, which left the farthest
switch pins 7.6 ps short) and 60 um of the west edge, the M6 and
M7 straps end at the core, and the global router sees 40% less capacity on M6 and M7,
the only layers over the partitions. That left one marker, between the upper pacing
memory's lowest read pin and the lower memory's outline; the memories now stand four
rows apart.

The scan outputs of the partitions reached the top's pins 50 ps late against a fifth of
the functional period. The tester reads the chains only while it shifts, so that budget
now binds in shift mode only, and in functional use the scan ports keep a twentieth of
the period (sign-off wants a budget above zero on every timed port).

Results
-------

==========================  ==============  ==============
figure                      fxs_group       fxs_top
==========================  ==============  ==============
setup WNS, extracted, SS    +1.7 ps         +0.6 ps
hold WNS, extracted, FF     +11.7 ps        +11.4 ps
TNS                         0               0
routing markers             0               0
tree latency at SS          258 to 279 ps   see the tap report
==========================  ==============  ==============

The H-tree's taps first arrived 17.5 ps apart at SS and 13.1 ps at FF: the two spine
roots were 15 ps early, because the middle branch's driver and end stand side by side
and the router did not draw its wire out to the other branches' 92 um (the routed length
stayed 0.05 um, with a minimum length asked). A delay cell of the tree's own kind now
stands in that branch, and the taps arrive within 4.2 ps at SS and 4.8 ps at FF
(reports/9_final.taps.rpt of the top)::

  slow   htree_tap_u_group0/A                134.3 ps
  slow   htree_tap_u_group1/A                137.1 ps
  slow   htree_tap_spine_north/A             133.4 ps
  slow   spread 4.2 ps
  fast   htree_tap_u_group1/A                 96.2 ps
  fast   htree_tap_spine_north/A              91.4 ps
  fast   spread 4.8 ps

With it, and the pin span and scan budgets above, the top closed at setup +1.9 ps and
hold +10.2 ps on extracted wires, with the taps within 5.8 ps at SS and 4.7 ps at FF.
