The switch inputs' detours, the top's IR drop and release 1.0
=============================================================

This record covers the cause of the switch inputs' setup misses that kept the wider
partition supply pins out of the last pass, the port buffers that cure it (``flow12``),
the hold ECO on the top's routed database, the record runs of the new layouts
(``rec14``, ``rec15``, ``rec16``) and the release run from a clean checkout
(``release1``).

What the switch inputs missed on
--------------------------------

The previous record (Closure of the top's IR drop, hold, mutants and the offset sweep,
section Attempts) put the setup misses of grid3's layouts down to the clock: capture
registers clocked up to 70 ps before the budgets' reference register. That reading was
wrong. grid3 was rebuilt from the committed flow with the partition's M5 pins at
0.408 um (``exp1``, the same -77.0 ps as before) and read again on the router's
extraction:

* The spine's clk registers are clocked within 18 ps of one another at SS (417.0 to
  435.5 ps, 6,134 registers) and within 13 ps at FF (258.6 to 271.3 ps). The 1,184
  capture registers of the switch inputs lie inside that spread.
* The 67 ps between the reference (459.2 ps) and the capture register of the worst path
  (391.9 ps) in the timing report are the two ends of the 5% derate, late on the
  reference's clock path and early on the capture's, about 42 ps on an insertion of
  425 ps, plus about 25 ps between the two registers. The earlier figures of 458 and 388
  ps were these derated arrivals.
* The difference between the layouts that met setup and those that did not is in the
  port wires. The worst path, ``sw_block[502]``, has its pin at x = 263.1 um under
  ``u_group1``, 19 um east of the spine's rows, and its first buffer at the foot of the
  spine (239.2, 3.2). The router took the net up M7 to y = 54.7 um, west along M6 into
  the spine and down M7 again to the buffer: 160.7 um of wire behind the tester's
  BUFx2: 27.3 fF, a slew of 221 ps at the pin, and 241 ps from the pin through the two
  buffers in front of the hold cells. The next four misses were nets of 125 to 158 um.

About 500 switch nets a side have their pins under the lower partitions, whose M1 to M5
are closed, so each rises on M7 at its pin and crosses the partition on M6 at a height of
its own: with the M6 pitch of 0.064 um and the top's straps, some 60 um of tracks a side.
The placer put every port buffer at the foot of the spine, next to the pins, so every
net that got a higher track came down the spine again. Which nets got which tracks moved
with any change to the partition's views or the top's grid, which is why the misses
looked chaotic.

The cure: port buffers at their tracks' height
----------------------------------------------

flow/fxs_top/ports.tcl, called in the detailed placement stage after the port buffers
are inserted, spreads each side's buffers of the south ports whose pins lie outside the
spine up the spine's edge, eight to a micron of height, the farthest pin lowest, and
moves the register behind each buffer next to it; the legalizer then finds each its
nearest free site. 511 buffers went up the west edge and 510 up the east, over 64 um
each.

On grid3's pins (``flow12``, the committed flow) the switch inputs' wires came out at a
mean of 69.7 um (75.0 um in ``exp1``), 108.7 um at the 90th percentile (136.2) and
172.6 um at most (197.1); the five worst nets of ``exp1`` went from 125 to 161 um to 64
to 89 um. After repair on the global routes, 1,333 gcell edges stood over the adjusted
capacity (M6 and M7 are given 60% of their tracks), all with free tracks, against 770 in
``exp1``; the detailed router finished with no marker. The flow read setup +11.0 ps and hold
+3.7 ps at the end, and the grid probe read 1.79% on VDD and 1.27% on VSS, within the
top's 2%. The layouts rebuild identically at 4 and at 8 threads (same DEF files).

The hold ECO
------------

``rec15`` (sign-off's timing and electrical checks on that layout) failed hold on one
endpoint: ``sw_block[776]`` at -0.3 ps at FF in both modes, where the flow's extraction
read +3.7 ps. The path runs through two hold buffers, the first of them an SLVT BUFx2.
The top now has a stage ``9_eco`` (flow/fxs_top/eco.tcl, flow/lib/eco.tcl) on the routed
database, ahead of fill and the final views: every hold path under 8 ps at the fast
corner has its buffers taken, from the capture end, to the regular-Vt cell of the same
size, as long as the endpoint keeps 20 ps of setup. The flavors share one footprint and
one set of pin shapes, so no wire moves. One swap was made (``hold8844``, SLVT to RVT):
the endpoint went to +10.0 ps of hold with 72.1 ps of setup, and the flow's worst hold to
+8.2 ps (``sw_block_q[115]``), with setup unchanged at +11.0 ps.

Record runs
-----------

RECORD_RUNS

Release 1.0
-----------

RELEASE_RUN
