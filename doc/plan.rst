Ansano-FXS implementation plan
==============================

Ansano-FXS is the transmit shim of a 1.6 Tb/s FlexE interface, built in ASAP7 at 1.5625
GHz (640 ps), the 100GBASE-R block rate, so each 100G instance moves one 66b block per
cycle. Four FlexE groups of four 100G instances each are served by four copies of one
hardened partition, ``fxs_group``, placed around a central spine that holds the top
level, ``fxs_top``. The ports, registers and behaviour are specified in the Ansano-FXS
interface document. This document is the rest of the specification: the structure, the
sizes and margins and how they were derived, the floorplan and the clock.

Levels
------

=========  ==========  ==========================  ===========  ==============  ==================================
level      module      instances                   estimate     planned cells   memories
=========  ==========  ==========================  ===========  ==============  ==================================
partition  fxs_group   u_group0 to u_group3        64,000 each  110,000 each    8 x fakeregfile_64x64 (two-port)
top        fxs_top     1                           35,000       18,000          2 x fakeram7_128x64 (single-port)
=========  ==========  ==========================  ===========  ==============  ==================================

The size parameter is ``INSTANCES`` in ``fxs_pkg`` (100G instances per group, 2 to 4,
planned 4). Slots per group are 20 x ``INSTANCES``. The estimates were made before the
RTL was written, and the planned sizes were corrected after first synthesis. The
partition came to 108,496 cells at ``INSTANCES`` = 4 and 81,975 at 2, so it is built at 2,
the setting nearest the estimate. Its write side does not shrink with ``INSTANCES``: four
lanes of write queues and the written and occupied flags of 512 places stay the same. The
scheduler's data window (see Scheduler prefetch) brings it to 110,000 cells at that
setting. The top holds only the pacing,
resize and register logic and the APB bridge, and came to 18,000. The locked ``cells``
figures (128,000 and 70,000) are twice the estimates. They bound synthesis, and sign-off's
size check allows 1.5 times them. The counts of each run are recorded in runs/.

Both levels use one clock, ``clk``, for the datapath. The top also has ``pclk`` for the
APB side of its register bridge. Modes are ``func`` and ``shift``. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. ``rst_n`` and
``presetn`` are released through two-flop synchronizers in the top, which ``test_mode``
bypasses. These synchronizers' flops that the pins clear are the only flops with an
asynchronous reset, since no ASAP7 scan flop has one. The partitions receive a registered, synchronous ``rst_n``.

Group partition
---------------

A partition holds one FlexE group. Its units are, in the order of the data:

``fxs_ingress``
   registers the four lanes, checks group and client, follows each client's packet
   state, deletes or marks idles against the client's marks, and assigns each accepted
   block its position in the client's region.
``fxs_elastic_buffer``
   eight banks of 64 words of 64 bits for the payload, with the sync header, repeat and
   packet bits of each place in flops beside its bank. A write queue in front of each
   bank is made of one FIFO per lane. Two flags per place, occupied and written, keep a
   block from being sent before it is written and its place from being reused before it
   is read.
``fxs_calendar``
   calendars A and B, a valid bit and a local client for each slot.
``fxs_scheduler``
   walks the calendar in use, takes each slot's block, queues the reads per bank and
   instance, gives each bank to its most urgent read each cycle, writes the bank data
   into a prefetch buffer per instance, and chooses the multiframe boundary of a calendar
   switch.
``fxs_overhead``
   one per instance: overhead block insertion and the PCS handshake.
``fxs_group_regs``
   the group registers and counters on the ``cfg_`` bus.

Every partition pin is registered inside the partition, and every partition signal is
registered in the spine next to the partition's pins.

Top
---

The top registers every pin next to it. Switch lanes are registered at the south edge
and sent to their group. PCS blocks are registered at the north edge. The pacing loop
(``fxs_pacing``) and its two memories sit in the lower spine near the credit pins. The
four resize sequencers (``fxs_resize``), the register decoder (``fxs_top_regs``) and the
APB bridge (``fxs_apb_bridge``) sit at mid-height beside the row channel, through which
APB and the sideband arrive from the west edge.

Sizes and margins
-----------------

Scheduler prefetch
~~~~~~~~~~~~~~~~~~

The scheduler writes one descriptor per instance per cycle into a queue of ``PREFETCH``
entries for each instance, and stops while any queue is full. The ``DATA_DEPTH`` entries
nearest the output hold 66-bit data. The others hold descriptors of about 12 bits (bank,
row, kind and flags). The streams of a group drift apart by at most one alignment-marker
gap (20 cycles) and its overhead cycle.

A data descriptor's read can be matched from the cycle after the descriptor enters the
data window. The read then needs 3 cycles (the match, the bank read and the write into the
prefetch buffer), so a read with q entries in front of it in cycle t must be matched by
cycle t + q - 3, or later if its instance stalls. In each cycle every bank serves the
waiting read with the fewest entries in front of it, of any instance, and an instance takes
as many reads as banks serve it, since each prefetch slot selects the bank of its own
descriptor. Each bank therefore serves unit jobs earliest deadline first. A stall postpones
the deadlines of its instance's reads and leaves their order unchanged. A descriptor enters
a full window with ``DATA_DEPTH`` - 1 entries in front, so its read can be served in any of
``DATA_DEPTH`` - 3 cycles. Every read is then served in time if, in any L consecutive
cycles, at most L + ``DATA_DEPTH`` - 4 reads of one bank enter the windows.

Block position p of client c lies in bank (p + c) mod 8, so n consecutive positions of one
client put at most ceil(n / 8) reads on one bank. In L cycles at most ``INSTANCES`` x L
descriptors enter the windows, and because of the drift the walk issued them within L + 21
cycles, in which the 32 clients took at most ``INSTANCES`` x (L + 21) positions. One bank
thus receives at most

   R(L) = min(``INSTANCES`` x L, floor(``INSTANCES`` x (L + 21) / 8) + 28)

reads in L cycles, where 28 is the rounding of 32 clients' shares (32 x 7/8). The largest
excess E, the maximum of R(L) - L, is 19, 27 and 33 at ``INSTANCES`` = 2, 3 and 4.
Without the drift it is 16 and 24 at ``INSTANCES`` = 2 and 4, which 32 one-slot clients on
consecutive slots reach when their next blocks lie in one bank. Hence

   ``DATA_DEPTH`` >= E + 4,

and ``DATA_DEPTH`` is 23, 31 and 37.

While one instance stands still for a marker gap and its overhead cycle, the other
instances must keep a full data window, so that their reads keep the lead above. The walk
is four stages long and counts the descriptors in flight against the queue, and its full
flag is registered, which together cost 5 entries, so

   ``PREFETCH`` >= 20 + 1 + 5 + ``DATA_DEPTH``.

``PREFETCH`` = ``DATA_DEPTH`` + 28 leaves two entries spare, which gives 51 at the built
size.

Write queues
~~~~~~~~~~~~

Up to four blocks arrive per cycle, and block position p of client c lies in bank
(p + c) mod 8. In the worst case the 32 clients of a group are aligned on one bank and
the switch sends them in turn, four per cycle. Each lane then delivers 8 blocks to that
bank in 8 cycles while the bank drains 8 of the 32 in that time, and the next bank takes
the following window. A lane FIFO thus holds at most 6 entries, and ``WRITE_DEPTH`` = 8
leaves 2 spare. A full FIFO drops the block and counts ``QUEUE_OVERFLOW``, which the
bench requires to stay zero.

Regions, setpoints and marks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A client with s slots drains r = s/20 blocks per cycle. Its region must hold:

* its setpoint S;
* the spreading error of the switch, at most one block either way (2 blocks);
* its taken but unread blocks. The walk runs at most ``PREFETCH`` cycles ahead of every
  instance's output, so these are at most ceil(``PREFETCH`` x s / 20) + ``INSTANCES``;
* the resize reserve of the client, while it changes size (below).

The setpoint must cover a block that waits in its write queue (up to 8 cycles), the
spreading error and the uneven drain of the round. A client's slots may stand together,
so the walk can take its s blocks of a round in s / ``INSTANCES`` cycles while the switch
sends r a cycle. At an overhead interval of 1 the overhead cycle, in which nothing is
taken, makes the round 21 cycles long, and the occupancy then swings by up to
s (1 - s / (21 x ``INSTANCES``)) blocks over a round. Longer intervals swing less. The
occupancy must therefore stay at or above

   S0 = ceil(8 r) + 3 + ceil(s (21 x ``INSTANCES`` - s) / (21 x ``INSTANCES``)).

The low and high marks are set 2 blocks below and 4 blocks above S. The occupancy that
the marks are compared with may lack the client's blocks of the previous 5 cycles
(interface document, section Switch lanes), so once it exceeds the high mark, the
idles of 6 cycles are deleted before the first deletion shows. The occupancy then falls
below the high mark by up to the blocks that the walk takes in 6 cycles,
d = min(s, 6 x ``INSTANCES``), and must land no lower than S0. So

   S >= S0 + max(0, d - 5),

and

   rows >= ceil((S + 2 + ceil(``PREFETCH`` x s / 20) + INSTANCES + reserve) / 8).

A client that is to be resized takes s and S of the larger of its two sizes, with the
reserve of the change.

At the built size, ``INSTANCES`` = 2 (40 slots), 24 clients of one slot and 8 of two
have S = 5 and 6, and each region needs 2 rows: 64 rows in all, exactly the buffer. One
client with every slot has S = 28 and needs 17 rows without a reserve. With
``INSTANCES`` = 4 a one-slot client needs 2 rows and a client of 2 or 3 slots 3 rows, so
32 clients on 80 slots no longer fit the buffer. Every placement of them needs at least
88 rows, most of them for the taken but unread blocks, and at most 15 clients fill 80
slots in 64 rows. One client with all 80 slots (S = 58, marks 56 and 62) needs 41 rows.

Credits
~~~~~~~

A credit is a 12-bit count of blocks for the next 256 cycles. A client of 80 slots needs
1,024, which leaves room for the proportional and integral terms. The switch spreads a
credit so that its blocks stay within one block of the even rate, which is what the
2-block spreading term above assumes. A looser rule, at most ceil(c/16) blocks in any
16 cycles, lets a 3-slot client's occupancy swing by 15 blocks and no longer fits 32
clients into 64 rows.

Resize reserve and ramp
~~~~~~~~~~~~~~~~~~~~~~~

The client's drain changes in the cycle in which the scheduler first reads the new
calendar, and the credit at the new rate leaves the pins within the time that the
interface document gives from that cycle (section Resize). The switch then sends at the
new rate at once, within one block. The drain and the arrivals thus differ by the change
in rate, ``|ds|/20`` blocks per cycle, for at most 26 cycles, so the reserve is

   reserve = ceil(1.3 x ``|ds|``) + 2 blocks,

where ds is the change in the client's slots.

In steady traffic the integrator holds the share of the rate that the slots do not
drain, mostly the overhead blocks (one in 20 x ``OH_INTERVAL`` + 1 when R counts the
slots alone), and the proportional term carries what the integral shift drops. With D
the drain in blocks per 256 cycles, the integral term is D - R + b, where the loop's
bias b is below one block. The occupancy then runs in a band about S that the gains,
the spreading error and the round's swing set. Gains that run steady traffic without a
starved slot keep this band above zero, and the marks and regions above are sized for
it. A resize must hand the loop to the new size in the same state relative to the new
equilibrium, whatever the factor R_new / R_old. Three things move it: the steps of the
setpoint, the change in drain at the switch, and the change in the overhead share.

A setpoint step changes e at once, while the occupancy follows only as fast as the
credits allow, and downward no faster than the drain, since a credit is never below
zero. An integrator that took e through the step would wind by the area of the
transient, about the step times 2^KP visits, and then drive the occupancy past the new
setpoint by as much again. The client therefore settles (interface document, section
Pacing loop): the integrator holds from the visit that sees the new S for as long as e
keeps its sign and shrinks. With I unchanged each credit is D + (e >>> KP) + b', with
b' within b and the spreading error, so from one visit to the next

   q' - S = (q - S) x (1 - 2^-KP) + b',

and the occupancy closes on S from the side it starts on and passes it by no more than
the steady band. Once e stops shrinking or changes sign the integrator resumes, with e
inside that band.

The integrator runs while the switch waits, up to two multiframes (about 10 million
cycles at the full overhead interval), so the loop holds the occupancy at the setpoint
as in steady traffic. From the switch visit to the release four visits later it is
frozen, so that it does not take up the lag of the arrivals, which the reserve covers.
The proportional term alone then carries the bias, and since the shift drops the
fraction, the occupancy may stand up to 2^KP blocks below the setpoint for those visits.

At the switch the drain changes from D to D' and the rate from R to R'. The overhead
share of the change is (R' - R) / (20 x ``OH_INTERVAL`` + 1), so the out-of-turn visit
moves the integrator to

   I' = I - (R' - R) x 2^KI / (16 x (20 x ``OH_INTERVAL`` + 1)),

rounded toward zero and saturated. The new integral term is then D' - R' + b to within
2^-KI block and the rounding of R' (1/32 block): the bias passes to the new size as it
was and is not multiplied by the factor. The top works the quotient out serially
from the start, one group in 32 cycles, so it is ready long before a switch, which
comes at least a multiframe after the start. It takes ``OH_INTERVAL`` from a copy of
each write to the group's register.

A shrink lowers the drain at the switch while the arrivals stay at the old rate until
the new credit takes effect, so the occupancy rises by at most the reserve. Its setpoint
therefore stays at the old size's S through the hold, and the region has room for the
reserve above it. A lower setpoint before the switch would starve the old calendar's
slots for the whole wait. Once the resize is done, software writes the new size's
setpoint and marks, a step down that the client settles, so the occupancy closes on the
new S from above.

A grow raises the drain at the switch while the arrivals lag, so the occupancy falls by
at most the reserve. Software writes the new size's setpoint before the start, a step up
that the client settles, so the integrator is not wound by it. The
sequencer raises the setpoint by the reserve, so the occupancy stands at S + reserve
when the switch comes and no lower than S after it, less the shift's loss above.
The high mark is raised to S + reserve + 4 with the setpoint, since at S + 4 the
ingress deletes the idles that build the reserve, and returns to S + 4 once the resize
is done. Four visits after the switch the setpoint and integrator are released, and
the removal of the reserve is a step down that the client settles. The raise itself,
up to a visit after the start, is a step up that it settles in the same way.

The rate changes as one step at the out-of-turn visit. There is no slower ramp: the
switch already spreads each credit over 256 cycles, and a ramp that starts before CR is
sent would change the arrivals a whole multiframe before the drain (5.2 million cycles at
the full overhead interval).

After a grow or a shrink by any factor, at any overhead interval, the occupancy thus
stays above the new size's steady band and at most the reserve above the larger size's
setpoint, which the region holds. The derivation takes ``pcs_ready`` as high. A share
of cycles with it low lowers the drain by that share, which the switch does not move,
so after the switch the proportional term carries that share of the change in drain
until the integrator takes it up, as after a change of the stall share in steady
traffic.

=====================================  ============  ============  ============
resize (resize_shrink, resize_grow)    new setpoint  lowest read   mean
=====================================  ============  ============  ============
12 slots to 3, ``OH_INTERVAL`` = 1     8             6 to 7        9.3 to 10.3
4 slots to 20, ``OH_INTERVAL`` = 1     29            26 to 27      29.1 to 29.6
=====================================  ============  ============  ============

The table gives the occupancy read every 40 cycles over 12 visits after the release
for clients paced at the slots' gross rate (s x 12.8 blocks per 256 cycles), with
KP = 1 and KI = 5, over the bench's seeds 1 to 8 (run ``bench22``).

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition signal runs between a flop in the partition next to its pin and a flop
in the spine next to the partition. The farthest spine flop is 250 um away, which the
top's repeated wire crosses in about 130 ps. One set of budgets serves all four
placements:

=========================  ===========  ===========
budget                     max          min
=========================  ===========  ===========
input delay (all inputs)   280 ps       40 ps
output delay               280 ps       -50 ps
=========================  ===========  ===========

The input maximum is the spine flop's clock-to-output (50 ps), the wire (130 ps), 30 ps
of clock OCV between the trees, the setup uncertainty and 50 ps of margin. The output
maximum is the same path seen from the other end. The minimums hold the 45 ps of OCV on
the separate branches of the two trees: an output must stay stable 50 ps after the edge,
and an input is assumed to change no sooner than 40 ps after it.

Clock
-----

A scripted H-tree on M6 and M7 (flow/fxs_top/htree.tcl) runs from the clock pin,
mid-south, up the spine's center line to the die center. Three drivers stand side by
side there and feed a north, a south and a middle branch of one length (about 91 um),
and each branch ends in two taps of one length (about 31 um). The north and south
branches reach the partitions' clock pins (spine-side edge, mid-height) to the west and
east, and the middle branch reaches the spine's two roots, north and south of the
center, which share the spine's sinks by half of the die. The middle branch has no wire
of its own, since its taps stand beside the center, so a buffer of the tree's own kind
(``htree_delay_middle``) stands in for the 91 um of the others and matches their delay.
The script finds the partitions by their master and takes each one's ``clk`` pin from
the placed abstract, so the taps follow the floorplan. All cells of the tree are fixed,
and its nets are routed before any signal, on M6 and M7 only. The taps must arrive within
10 ps of each other at SS and FF. ``make htree-report`` gives the arrivals, each branch's
wire by layer and the insertion and skew of each placement.

Each partition builds its own tree from its clock pin. The spine's tree is built below
its two roots, and delay cells are then added at both roots until the spine's mean clock
arrival is within half a cell of the partitions' (the tap's arrival and the clock tree
path in the partition's slow timing view), so that the two trees are balanced for the
paths between them.

===========================  ==========
budget at SS                 delay
===========================  ==========
clock pin to tap             180 ps
tap to flop or SRAM clock    400 ps
margin                       65 ps
insertion limit              645 ps
skew limit (flat)            120 ps
===========================  ==========

Spine-to-partition paths share only the trunk, so 5% OCV on about 450 ps of separate
tree costs about 45 ps of hold margin, and the insertion limit leaves no room to delay
the clock. Hold is closed on the data side: the ports are registered on both sides, the
budgets above include minimum delays, and hold buffers must stay under 7% of cell area.

Timing budget at SS
-------------------

=================================================  ===============================
path                                               estimate
=================================================  ===============================
bank read to prefetch buffer                       240 + 40 + 80 + 25 + 19 + 25 = 429 ps
spine flop to a partition flop 250 um away         50 + 130 + 25 + 19 + 30 = 254 ps
switch pin to input flop (290 ps outside)          290 + 40 + 25 + 19 = 374 ps
=================================================  ===============================

The bank read is the access (218 ps) with the 10% derate of a typical-only model, 60 um
of wire, the 8-to-1 select in front of each prefetch slot, set when its descriptor
enters, setup, 19 ps of uncertainty and clock OCV.

Flat timing over both levels (``release1``, with 5% OCV and the uncertainties in) gives
each placement's worst slack in ps, for paths inside the partition, paths across its edge
to or from the spine, and the spine's own paths. Setup is at SS and hold at FF. In mode
shift the clocks run at 10 ns, so its setup slack is large and left out.

===============  ==========  ==========  ===========  ==========  ==========  ===========
placement        setup,      setup,      hold, func,  hold, func  hold,       hold,
                 inside      edge        inside       edge        shift,      shift,
                                                                  inside      edge
===============  ==========  ==========  ===========  ==========  ==========  ===========
u_group0 (R0)    +15.8       +37.6       +10.0        +35.7       +10.1       +35.7
u_group1 (MY)    +15.8       +50.7       +10.0        +31.0       +10.1       +31.0
u_group2 (R0)    +15.8       +46.4       +10.0        +46.3       +10.1       +46.3
u_group3 (MY)    +15.8       +60.7       +10.0        +28.4       +10.1       +28.4
===============  ==========  ==========  ===========  ==========  ==========  ===========

===================  ===========  ===========  ===========
spine                setup, func  hold, func   hold, shift
===================  ===========  ===========  ===========
registers            +22.0        +9.9         +10.1
from input ports     +38.9        -2.2         -1.2
to output ports      +50.0        +64.0        +63.0
===================  ===========  ===========  ===========

The four copies read alike inside, since flat timing reads one extraction of the
partition for each. Across the edge, u_group3 has the least hold (+28.4 ps): its tap is
the earliest of the four partitions' (150.7 ps at SS, 104.7 ps at FF, against 151.2 to
155.1 and 105.1 to 108.1), so its ingress registers are clocked earliest against the
spine's switch lane registers (``sw_block_q``) that launch into them. The switch input ``sw_block[115]``
misses hold by 2.2 ps (func) and 1.2 ps (shift), where the top's own sign-off reads at
least +5.9 ps; it stands in signoff/pending with what is known of its cause.

Floorplan
---------

The partitions stand 2 x 2, with the spine between the columns and a row channel of at
most 12 um between the rows. ``u_group0`` is south-west, ``u_group1`` south-east,
``u_group2`` north-west and ``u_group3`` north-east. The partition is laid out with its
pins on its east edge, switch lanes on the lower half and PCS blocks on the upper half.
The west copies are placed R0 and the east copies MY, so every copy faces the spine.

Inside a partition the eight banks stand in two rows of four along the north and south
edges of the west half, each with an 8 um routing gap in front of its pin edge. The
write queues and the crossbar sit between the two rows, within about 60 um of every
bank. A column of banks would wall in its own channel, since a bank blocks M1 to M4
over its whole area. Ingress, calendars, prefetch buffers and overhead inserters lie
between the banks and the pins.

.. image:: partition.png
   :width: 420

The picture (``make doc-partition-picture``, from the partition's GDS of flow9) shows the
banks, the density of placed cells and the pins on the east edge.

The south edge's pins (about 1,500) and the north edge's (about 1,070) stand on every
other M7 track within 110 um of the spine's center line, because vias on neighbouring
tracks break the cut spacing at the die edge. They are routed on M6 and M7 over the
partitions to flops in the spine. About 500 south nets a side have their pins under a
lower partition, so each rises on M7 at its pin and crosses on M6 at a height of its
own, some 60 um of tracks a side. Their port buffers, and the registers behind them,
stand up the spine's edge at eight to a micron of height, the farthest pin lowest, so
that each net enters the spine at its buffer's height and is not brought down the spine
again (runs, "The switch inputs' detours, the top's IR drop and release 1.0"). The west pins stand on every other M6 track within
30 um of the row channel's middle, and reach the spine through the channel and over
the partitions.
The channel holds no cells, since rows under 14 um get no taps.

Partitions route M1 to M5 and have their supply pins on M5 straps, 0.408 um wide every
4.32 um. Most of the top's drop builds up along these pins between their ends at the
partition's edge and the first M6 strap: at 0.12 um they took 15.7 of the top's 26.6 mV
on VDD. The top routes M1 to
M7 and carries power on M8 and M9. Its M6 and M7 straps cover the whole die, the
partitions included, so that each M6 strap crosses every partition M5 strap and feeds
it through a via. The 3% static IR-drop limit is shared as 1% inside a partition and
2% in the top. The partitions draw about nine tenths of the top's current, and the drop
builds up along the straps between the crossings above them, so the top's straps are
dense: M6 0.16 um every 5.4 um, M7 0.288 um every 10.8 um, and M8 and M9, which carry no
signals, 1.6 um every 5.4 um (runs, "Third whole sign-off of both levels").

Scan
----

Flops are replaced by scan flops after the floorplan, and chains are stitched by
location after global placement. A partition has 16 chains and the top 8, one of which
holds the ``pclk`` flops. The top's ``scan_in`` and ``scan_out`` bits 0 to 7 are its own
chains, and bit 8 + 16g + j is chain j of ``u_group<g>``. No chain ends on a
synchronizer's first stage.

RTL freeze
----------

The RTL is frozen from the first full pass of both levels through routing, GDS and a
whole sign-off run. The bench's line and branch coverage then stood at 99.0% and 98.2%
against 90% (sign-off's coverage check on the top), and CI has run that check since. An RTL change after the freeze
needs a reason from a report, a review finding or a failing test, and its commit names
that reason. The testbench, the constraints and the flow stay open.
