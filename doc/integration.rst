Ansano-FXS chip integration
===========================

The chip places ``fxs_top`` as one hard block of 446.256 x 381.630 um in ASAP7. Inside it
four copies of the partition ``fxs_group`` stand 2 x 2 around a central spine of 70.8 um,
with a row channel of 12 um between the rows. It runs on ``clk`` at 1.5625 GHz and on the
APB clock ``pclk`` at 100 MHz, and has 2,827 signal pins on three edges:
the switch on the south edge, the PCS on the north edge, and APB and the receive sideband
on the west edge. The east edge has no signal pin. The ports and their behaviour are
specified in the Ansano-FXS interface document. The figures here come from the routed
layouts of both levels and the runs named.

.. image:: layout.png
   :width: 480

The picture is drawn from the top's GDS by ``make doc-floorplan``. Each partition's banks
stand in two rows of four on its north and south edges, on the side away from the spine.
The pacing memories stand in the lower spine, and the H-tree runs up the spine's centre
line. The supply straps are left out.

Outline and layers
------------------

The block uses every metal layer from M1 to M9 over its whole outline, so the chip must
route no wire over it and keep its own cells out of it.

==========  ==========================================================================
layers      use in the top
==========  ==========================================================================
M1, M2      cell rails
M2 to M7    signals, and M4 to M7 for the clock trees
M6, M7      signal pins, M7 on the south and north edges and M6 on the west edge
M5 to M9    supply straps, of which M6 to M9 also cover the partitions
M8, M9      supply alone, with the M9 straps as the supply pins
M1 to M5    blocked over each partition, which routes these layers itself
==========  ==========================================================================

The row channel holds no cells, and its west half is closed to the top's routing on M1 to
M3, so that the west inputs cross it on wide wires higher up. The flow writes an abstract
and timing views for the partition alone. ``make handoff`` writes the top's abstract
(LEF) with the other hand-off views, and timing views of ``fxs_top`` are not written.

Pins
----

The signal pins stand on every other track, 0.128 um apart, since vias on neighbouring
tracks break the cut spacing at the die edge. Each signal pin is 0.032 um wide and
0.069 um deep, and ``clk`` is 0.32 um deep. The table is written by scripts/pin_summary.py
from the top's routed DEF (build/fxs_top/final.def)::

  python3 scripts/pin_summary.py build/fxs_top/final.def --rst \
    --group "switch lanes=sw_valid*,sw_client*,sw_block*" --group "credits=sw_credit_*" \
    --group "PCS blocks=pcs_block*" --group "PCS ready=pcs_ready*" --group "sideband=rx_*" \
    --group "APB inputs=apb_psel,apb_penable,apb_pwrite,apb_paddr*,apb_pwdata*" \
    --group "APB outputs=apb_prdata*,apb_pready,apb_pslverr"

Spans are measured from the die's south-west corner, in x along the south and north edges
and in y along the west edge.

============  ======  ====  ============  =====  ==============================================================
pins          dir     bits  edge          layer  span along the edge (um)
============  ======  ====  ============  =====  ==============================================================
scan_in       input   72    south         M7     99.2 to 113.0, 333.3 to 347.1
scan_out      output  72    south         M7     104.4 to 108.9, 337.4 to 341.8
rst_n         input   1     south         M7     113.1
switch lanes  input   1184  south         M7     126.4 to 203.7, 239.7 to 319.8
credits       output  320   south         M7     127.4 to 128.2, 201.4 to 243.3, 316.8 to 318.8
clk           input   1     south         M7     223.1
scan_en       input   1     south         M7     333.1
test_mode     input   1     south         M7     342.0
PCS ready     input   16    north         M7     113.2 to 113.6, 155.1 to 155.5, 290.8 to 291.2, 332.4 to 333.0
PCS blocks    output  1056  north         M7     155.6 to 290.6
APB inputs    input   51    west          M6     160.7 to 171.5
APB outputs   output  34    west          M6     161.0 to 167.2
pclk          input   1     west          M6     171.6
presetn       input   1     west          M6     171.7
sideband      input   16    west          M6     171.9 to 173.8
VSS           inout         south, north  M9     83 straps 1.6 um wide, every 5.4 um, x 2.2 to 445.0
VDD           inout         south, north  M9     82 straps 1.6 um wide, every 5.4 um, x 4.8 to 442.2
VSS           inout         west, east    M8     71 straps 1.6 um wide, every 5.4 um, y 2.2 to 380.2
VDD           inout         west, east    M8     70 straps 1.6 um wide, every 5.4 um, y 4.8 to 377.4
============  ======  ====  ============  =====  ==============================================================

The switch and PCS pins of groups 0 and 2 lie west of the die's centre line (x = 223.1 um)
and those of groups 1 and 3 east of it. The scan pins of the top's chains 0 to 3 and of
``u_group0`` and ``u_group2`` stand at the west end of the south edge, with ``rst_n``, and
the rest at the east end with ``scan_en`` and ``test_mode``. The west pins lie within
30 um of the row channel's middle (y = 190.7 um). The west inputs cross a partition to the
spine unbuffered, about 180 um, so their slew at sign-off rests on the assumed driver
below.

Clocks
------

``clk`` enters at the middle of the south edge and drives the root of a fixed H-tree on M6
and M7, which runs up the spine's centre line. The tree's six taps feed the four
partitions' clock pins and the spine's two roots, and arrive within 8.3 ps of each other
at SS and 8.7 ps at FF (``flat10``). ``pclk`` enters on the west edge and has a tree of its own. The
constraints time every input, the clock pins included, as driven by a
``BUFx2_ASAP7_75t_R``, and the chip's drivers must be at least as strong.

The port budgets below count from the clock at the block's register nearest the mean clock
arrival, which sign-off's constraint helper picks. The chip's registers that face the
ports must therefore be clocked at about the same insertion delay as the block's port
registers, or the chip must move the budgets by the difference. The arrivals of ``clk``
at the port registers are these, late arrivals with the 5% derate, from flat timing of both
levels in the functional mode on ``flow18`` (``flat10``, tabled by ``make port-arrivals``).
The top's reference register for ``clk`` is ``g_resize[2].u_resize.client_rate[11]``, at
481.7 ps at SS and 297.1 ps at FF:

=============================  =====  ======================  ======================
registers                      count  SS min, mean, max (ps)  FF min, mean, max (ps)
=============================  =====  ======================  ======================
switch lanes (``sw_*_q``)      1184   474.0, 485.6, 492.2     291.8, 299.7, 305.2
credits (``sw_credit_*``)      320    479.3, 483.1, 489.7     296.6, 299.6, 304.5
PCS ready (``pcs_ready_q``)    8      475.3, 479.8, 484.0     295.0, 297.6, 300.6
PCS blocks (``pcs_block``)     1056   465.6, 474.5, 478.8     288.9, 294.5, 297.7
sideband (``rx_*_q``)          16     483.2, 483.8, 484.3     299.9, 300.6, 301.1
APB bridge, clk side           88     480.8, 484.8, 487.6     296.5, 298.8, 300.8
every clk register of the top  6536   407.7, 482.1, 492.2     254.2, 297.4, 305.3
=============================  =====  ======================  ======================

Only 8 ``pcs_ready`` registers exist, because streams 2 and 3 of each group ignore their
ready at ``INSTANCES`` = 2. Over both levels, the insertion delay of ``clk`` is at most
492 ps at SS and 316 ps at FF against 645 ps, and the skew is 44 ps and 29 ps against
120 ps (``flat10``, on ``flow18``).

Port budgets
------------

The budgets are in ps from the clock edge at the reference register. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF, and the limits that
sign-off locks give the same driver and load. The table gives the mode ``func``.

=================================  ======  =====  ===============  ===============
ports                              edge    clock  input max, min   output max, min
=================================  ======  =====  ===============  ===============
``sw_valid``, ``sw_client``,       south   clk    290, 0
``sw_block``
``sw_credit_*``                    south   clk                     290, 0
``pcs_ready``                      north   clk    256, 0
``pcs_block``                      north   clk                     256, 0
``rx_*``                           west    clk    352, 0
``apb_*``                          west    pclk   5000, 0          5000, 0
``scan_in``, ``scan_out``, bits    south   clk    32, 0            32, 0
other than 7
``scan_in[7]``, ``scan_out[7]``    south   pclk   500, 0           500, 0
``scan_en``, ``test_mode``         south   clk    32, 0
=================================  ======  =====  ===============  ===============

In functional use the scan ports are not read, and keep a twentieth of the period. In the
mode ``shift`` both clocks run at 10 ns, and the scan ports, ``scan_en`` and ``test_mode``
have 2,000 ps, a fifth of the period, on either side. ``rst_n`` and ``presetn`` have no
budget. Their assertion is asynchronous and reaches only the clear pins of their
synchronizers. Each is bounded at 640 ps from the pin to those clear pins, and no hold
check applies to them.

Hold on the switch inputs has the least margin of the top (+5.9 ps at sign-off in ``release1``), because an
input's capture register can be clocked after the reference register at FF while the
minimum input delay is 0. The chip must therefore not clock the
registers that drive the switch lanes earlier than the block's port registers.

The APB request and acknowledge cross between ``pclk`` and ``clk`` inside the block
through two-flop synchronizers, so the chip may run ``pclk`` asynchronous to ``clk``. The
route stage repairs against ``clk`` budgets 12 ps tighter, and sign-off times the budgets
above.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are active
low and asynchronous, and each enters every clock domain that it affects through a
two-flop synchronizer in the spine, and the pin reaches nothing but the synchronizers'
clear pins. In ``u_reset_sync`` the pin clears both flops, and its output is registered
once more in the spine and at each partition's pin before it fans out. In the other three
the pin clears the first flop alone, and the second, an ordinary flop, passes both the
assertion and the release on at a rising edge of the domain's clock. Logic therefore sees
either reset change only at an edge of its own clock. A reset
must be held for at least 4 cycles of its own clock, and that clock must run meanwhile,
because the synchronizers assert and release it and the partitions reset synchronously. A
domain leaves reset at the third rising edge of its clock at which its reset pin is high.

==========================  =======  =====  ====================================================
synchronizer                input    clock  resets
==========================  =======  =====  ====================================================
``u_reset_sync``            rst_n    clk    the spine through one more flop, and each partition
                                            through a flop at its pin
``u_pclk_core_reset_sync``  rst_n    pclk   the APB side's view of the clk domain's reset
``u_preset_sync``           presetn  pclk   the APB side
``u_clk_apb_reset_sync``    presetn  clk    the clk side of the APB bridge through one more
                                            flop
==========================  =======  =====  ====================================================

Either reset can be asserted and released alone, as the interface specification describes
(section Clocks and resets). At power-up both must be asserted, and they can be released
in either order. An APB access that starts within three ``pclk`` cycles after ``rst_n``
rises may end with ``apb_pslverr`` instead of being served, so the first access should
wait for those cycles. With ``test_mode`` at 1 each synchronizer passes its reset pin
straight through, and in ``shift`` the tester holds both resets high. The synchronizers'
first flops, and both flops of ``u_reset_sync``, are the only flops with an
asynchronous reset and are not scanned. The other second flops are scanned like any
other.

Test
----

=====  ===========  =============  ===========  ==========================================
mode   ``scan_en``  ``test_mode``  clocks       use
=====  ===========  =============  ===========  ==========================================
func   0            0              640 ps and   functional, with the scan outputs not read
                                   10 ns
shift  1            1              10 ns both   scan shift, with the clock gates open, the
                                                reset synchronizers bypassed and both
                                                resets held at 1
=====  ===========  =============  ===========  ==========================================

No mode times capture (``scan_en`` 0 with ``test_mode`` 1). The top has 72 chains. Bits 0
to 7 are the spine's own, and bit 8 + 16g + j is chain j of ``u_group<g>``, which reaches
the top's pins through buffers only. The lengths come from the chain lists of the routed
levels (build/fxs_top/scan_chains.txt and build/fxs_group/scan_chains.txt).

===================  ==========  =====  ===================================
``scan_in`` bits     clock       count  flops a chain
===================  ==========  =====  ===================================
0 to 6               clk         7      873
7                    pclk        1      142
8 to 71              clk         64     2,208 (chains 0, 2, 5, 8, 10 and 13
                                        of each partition) or 2,209
===================  ==========  =====  ===================================

The spine holds 6,253 scan flops and each partition 35,338, so the longest chain sets a
shift of 2,209 cycles. Chains are stitched by location after global placement, and no
chain ends on a synchronizer's first stage.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9 straps, 1.6 um
wide every 5.4 um for each net, which run the full height of the die and end on the south
and north edges. The M8 straps, at the same width and pitch, end on the west and east
edges and are pins too. Sign-off's drop analysis feeds the top through its 231 M9 pin
shapes a net. The chip must join the M9 straps, from V9 above or at the edges, and must
not add a strap of its own inside the outline.

The static IR-drop limit of 3% per rail is shared as 1% inside a partition and 2% in the
top. The partitions draw about nine tenths of the top's current through their M5 pins, so
those pins are 0.408 um wide and the top's grid is dense over them: M6 0.16 um every
5.4 um, M7 0.288 um every 10.8 um, and M8 and M9 1.6 um every 5.4 um. Power and drop are
taken at the workload with ``pclk`` at 10 ns.

==========  ===========  =========================  =========================  =========
level       limit        VDD                        VSS                        run
==========  ===========  =========================  =========================  =========
partition   1%           0.72%                      0.70%                      release1
top         2%           1.80%                      1.41%                      release1
summed      3%           2.52%                      2.11%                      release1
==========  ===========  =========================  =========================  =========

The partition draws 131.5 mW and the block 560.8 mW with its four partitions
(``release1``). Most of the top's drop lies in the partitions' M5 pins, between their
ends at the partition's edge and the first M6 strap of the top, up to 3.35 um away: at
0.12 um wide they took 15.7 of the top's 26.6 mV on VDD (``signoff11``), and at 0.408 um
the top's drop went from 3.79% to 1.80% on VDD.

Partition
---------

``fxs_group`` is 186.624 x 183.6 um. ``u_group0`` stands south-west and ``u_group2``
north-west, both R0, and ``u_group1`` and ``u_group3`` stand east of the spine, mirrored
(MY), so that every copy has its pins on the spine side. Its abstract
(build/fxs_group/views/fxs_group.lef) obstructs M1 to M5 over the whole outline, and its
slow, typical and fast timing views are written from the routed layout.

.. image:: partition.png
   :width: 420

The picture is drawn from the partition's GDS by ``make doc-partition-picture``. The eight
banks stand in two rows of four along the north and south edges of the west half, each
with an 8 um routing gap in front of its pin edge, and the pins stand on the east edge.
======================  ============  ====  ============  =====  ======================================================
pins                    dir           bits  edge          layer  span along the edge (um)
======================  ============  ====  ============  =====  ======================================================
switch lanes            input         296   east          M4     16.9 to 45.2
scan                    input/output  32    east          M4     67.9 to 70.9
register bus            input/output  82    east          M4     71.0 to 84.1, 101.5 to 114.0
rst_n                   input         1     east          M4     71.4
scan_en                 input         1     east          M4     72.0
clk                     input         1     east          M4     91.8
test_mode               input         1     east          M4     106.8
calendar and occupancy  input/output  36    east          M4     107.7 to 115.7
PCS                     input/output  134   east          M4     146.8 to 159.6
VSS                     inout               south, north  M5     43 straps 0.408 um wide, every 4.32 um, x 2.2 to 183.6
VDD                     inout               south, north  M5     43 straps 0.408 um wide, every 4.32 um, x 2.6 to 184.1
======================  ============  ====  ============  =====  ======================================================

The table is written by scripts/pin_summary.py from build/fxs_group/final.def, with the
groups ``switch lanes=sw_*``, ``PCS=pcs_*``, ``register bus=cfg_*``, ``calendar and
occupancy=cal_*,occ_*`` and ``scan=scan_in*,scan_out*``. Spans are in y from the
partition's south edge. The top's M6 straps cross every M5 supply pin and feed it through
a via. One set of budgets serves all four placements. Inputs arrive at most 280 ps and at
least 40 ps after the edge, outputs have 280 ps and -50 ps, and the driver and load are
those of the top.

Memories
--------

==================  =========  ========================  ==============  ===========
memory              where      instances                 power (locked)  views
==================  =========  ========================  ==============  ===========
fakeregfile_64x64   partition  8 a partition, two-port   1.8 mW each     LEF, typical
fakeram7_128x64     spine      2 (pacing loop),          2.4 mW each     LEF, typical
                               single-port
==================  =========  ========================  ==============  ===========

Both are the kit's placeholder memories. The kit gives each a LEF and a Liberty view at
the typical corner (0.7 V, 25 C), and no layout. The GDS holds empty cells of these
names, which the chip's merge must fill with real memories of the same outline and pins.
The simulation models in rtl/models stand in for their behaviour. The typical view is used
at every corner with a derate of 10% either way. Every figure that touches a memory is
therefore an estimate: the bank read path and the pacing loop's memory paths at SS and FF,
the partition's timing views, the memories' power, and through it the power and IR drop
of both levels.

Results
-------

The figures below come from the whole sign-off runs ``signoff23`` (partition) and
``signoff24`` (top), the summed drop ``targets10`` and the flat timing run ``flat10``, all
on the layout ``flow18``, whose outline, pins and scan chains this document gives (runs,
"Third round of repairs: the pacing loop around a resize").

=========================================  ================================  =========
figure                                     result                            run
=========================================  ================================  =========
whole sign-off, partition                  SIGNOFF PASS, 28 checks passed    signoff23
whole sign-off, top                        SIGNOFF OPEN, 28 passed; M4.W.3   signoff24
                                           open, listed
setup at SS and hold at FF, partition      +22.3 ps, +10.9 ps                signoff23
setup at SS and hold at FF, top            +9.7 ps, +6.1 ps                  signoff24
setup at SS, flat over both levels         +6.7 ps (func)                    flat10
hold at FF, flat over both levels          +11.1 ps (func), +11.3 ps         flat10
                                           (shift)
power on the workload, partition           140.8 mW                          signoff23
power on the workload, top and partitions  600.3 mW                          signoff24
static drop on VDD and VSS, partition      0.72%, 0.70%                      signoff23
static drop on VDD and VSS, top            1.70%, 1.43%                      signoff24
static drop on VDD and VSS, both summed    2.42%, 2.13% (at most 3%)         targets10
=========================================  ================================  =========

Open items
----------

The design is not signed off, and neither is release 1.0 (commit b1ebcdf). The
partition is signed off (``signoff23``, SIGNOFF PASS). The top's run ``signoff24`` is open
on 60 markers of the rule M4.W.3 at the partition's supply via pads over its memories, which sign-off draws without the memories' pins at the top (listed in
signoff/pending; ``make macro-pads`` finds every marker on such a pad). Sign-off with
``--release`` has not been made on the repaired design.

Some parts of the block are outside what sign-off checks, and the chip must cover them:

* The memories have no layout, and LVS and DRC took them as their LEF pins.
* The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device, and no antenna check ran.
* DRC ran on a sample of windows (351 of 1,755 in the top in ``signoff24``, 73 of 361 in
  the partition in ``signoff23``), and markers in rules that the kit's own blocks break too
  were not judged.
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, and the scan outputs
  were not compared. The scan chains were checked by simulation of the routed netlists.
* In the partition, 11 of 107,321 compare points of the equivalence check rest on 20,000
  random cycles and not on a proof.
* The crossing of ``rst_n`` into the partitions is listed with its reason and not verified.
* Power activity comes from a simulation without cell delays, so glitch power is left out.
* One set of RC rules serves the slow and the fast corner.
* Timing views (Liberty) of the top are not written, so the chip times the block from its
  netlist, SPEF and SDC.
