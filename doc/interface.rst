Ansano-FXS interface
====================

Ansano-FXS is the transmit shim of a 1.6 Tb/s FlexE interface. It takes 16 client
lanes from the switch, holds each client in its own FIFO, maps the clients into the
calendar slots of four FlexE groups, inserts the FlexE overhead and hands 16 block
streams to the PCS. This document gives what is seen at the ports and registers of
``fxs_top``, which is enough to verify the design from. The FlexE terms (group,
instance, calendar, slot, overhead frame and multiframe, CR, CA, C) are those of the
OIF Flex Ethernet Implementation Agreement.

Clocks and resets
-----------------

========  ===========  ==========================================================
clock     period       domain
========  ===========  ==========================================================
clk       640 ps       every port except APB, all configuration registers
pclk      10 ns        APB slave side of the register bridge, asynchronous to clk
========  ===========  ==========================================================

Every port other than ``apb_*``, ``pclk`` and ``presetn`` is sampled or driven on the
rising edge of ``clk``. ``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk``
domain. Both are active low and may change at any time. Inside the block each is
sampled in every clock domain that it affects, so that its assertion and its release act
only at rising edges of that domain's clock. A reset must be held for at least 4 cycles
of its own clock. A domain leaves reset at the third rising edge of its clock at which
its reset pin is high: the inputs sampled at that edge are the first that are taken.

Reset of the clk domain alone (``rst_n`` low, ``presetn`` high):

* every FIFO is emptied, every calendar entry becomes unassigned and C selects
  calendar A;
* every register of the ``clk`` domain returns to its reset value, every group is
  disabled and every pacing context is marked unconfigured;
* ``sw_*`` lanes are ignored, no credit is sent (``sw_credit_valid`` low), and every
  ``pcs_block`` presents the error control block. These outputs take their reset values
  within 4 cycles of ``clk`` after ``rst_n`` falls;
* an APB access that is in progress, or starts, ends with ``apb_pslverr`` high and
  ``apb_prdata`` zero, and no register is written. The APB side takes the fall of
  ``rst_n`` at the first rising edge of ``pclk`` after it, or at the second if ``rst_n``
  falls too close to the first edge to be taken at it, and an access in its access
  phase then sees ``apb_pready`` and ``apb_pslverr`` rise at the next edge. An access
  that the bridge completes at the edge that takes the fall is served as usual. The
  APB side learns of the release through a two-flop synchronizer, so an access that
  starts in the first three ``pclk`` cycles after ``rst_n`` rises may either end so or
  be served; a later one is served.

Reset of the pclk domain alone (``presetn`` low, ``rst_n`` high):

* traffic, credits and every register are unaffected;
* an APB access in progress is abandoned. If its request had already reached the
  ``clk`` domain, a write may or may not take effect and its response is dropped;
* the first access after ``presetn`` is released is served normally, and never
  returns the response of an abandoned access.

Transfers that a reset ends are not completed later. The first cycle after either
reset ends accepts traffic or an access as usual.

Top-level ports
---------------

=======================  =====  ======  =====================================================
port                     dir    width   function
=======================  =====  ======  =====================================================
clk                      in     1       block clock, 1.5625 GHz
rst_n                    in     1       clk domain reset, active low
pclk                     in     1       APB clock, 100 MHz
presetn                  in     1       APB reset, active low
sw_valid                 in     16      lane k carries a block
sw_client                in     112     client ID of lane k, bits 7k+6:7k
sw_block                 in     1056    66b block of lane k, bits 66k+65:66k
sw_credit_valid          out    16      credit port p carries a credit
sw_credit_client         out    112     client of credit port p, bits 7p+6:7p
sw_credit_count          out    192     blocks for the next 256 cycles, bits 12p+11:12p
pcs_block                out    1056    66b block of PCS stream k, bits 66k+65:66k
pcs_ready                in     16      PCS stream k requests a block
rx_cr                    in     4       far end's CR of group g
rx_ca                    in     4       far end's CA of group g
rx_ccc                   in     4       far end's C of group g
rx_lock                  in     4       receive shim of group g is locked
apb_psel                 in     1       APB select
apb_penable              in     1       APB enable
apb_pwrite               in     1       APB write
apb_paddr                in     16      APB byte address
apb_pwdata               in     32      APB write data
apb_prdata               out    32      APB read data
apb_pready               out    1       APB ready
apb_pslverr              out    1       APB error
scan_en                  in     1       scan shift enable
test_mode                in     1       test mode: bypasses reset synchronizers, enables clock gates
scan_in                  in     72      scan chain inputs
scan_out                 out    72      scan chain outputs
=======================  =====  ======  =====================================================

In functional use ``scan_en`` and ``test_mode`` are 0.

Blocks and clients
------------------

A block is 66 bits. Bits 1:0 are the sync header and hold 2'b01 for data and 2'b10 for
control, as a two-bit value. Bits 65:2 are the payload. Of a control block, bits 9:2 are
the block type. The design recognises these blocks:

===============  ================================================================
block            recognised by
===============  ================================================================
start            control, type 0x78
terminate        control, type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF
idle             control, type 0x1E, payload bits 65:10 all zero
error            control, type 0x1E, each of the eight 7-bit codes 0x1E
===============  ================================================================

The error control block is sync 10, type 0x1E and eight /E/ codes (7'h1E). The idle
block is sync 10, type 0x1E and 56 zero bits.

A client is named by a 7-bit ID. Bits 6:5 give the group and bits 4:0 the local
client. Packet state follows the client's own blocks: a start block opens a packet
and a terminate block closes it. Any other block keeps the state. A client is
between packets after reset and after its region is written.

Switch lanes
------------

Lanes 4g to 4g+3 belong to group g. A block is accepted from lane k in every cycle
with ``sw_valid[k]`` high. Blocks of one client on several lanes in one cycle are
taken in lane order, lowest lane first. There is no back-pressure: the switch
limits each client to its credit (below). A block is dropped and counted when

* its client's bits 6:5 do not name the lane's group (``DROP_GROUP`` of the lane's
  group),
* its client is not active (``DROP_INACTIVE``),
* its place in the client's region still holds an unsent block (``OVERFLOW``); the
  client's later blocks of the same cycle and of the next two cycles are then dropped
  and counted too, and the client's next block takes the overflowed position.

A block that fails both the group check and the active check counts only as
``DROP_GROUP``.

Idle blocks between packets adjust the FIFO to its marks. Occupancy is the number of
accepted blocks of the client that the scheduler has not yet taken. An idle block
that arrives between packets is

* deleted when the occupancy is above ``CLIENT_MARKS.high`` (``IDLE_DELETED``);
* accepted and marked for repeat when the occupancy is below ``CLIENT_MARKS.low``
  (``IDLE_REPEATED``); the marked block then fills two consecutive slots of the
  client;
* accepted unchanged otherwise.

The occupancy that the marks are compared with includes every take up to the previous
cycle but may lack the client's own blocks of the previous 5 cycles. An idle that finds
the occupancy both above high and below low is deleted. Packet state follows every block
of the group's active clients, including blocks dropped for overflow.

Credits
-------

The block paces each client by credits. Port p = 4g + (client bits 1:0) carries the
credits of the clients whose bits 6:5 are g and bits 1:0 are p mod 4. A credit with
count c for client k, sent in cycle t, permits exactly c blocks of client k in the
256 cycles t+1 to t+256, and replaces whatever remained of the previous credit of
that client. The switch must spread them: the number of blocks of client k sent in
cycles t+1 to t+n must lie within one block of c*n/256 (inclusive), for every n from 1
to 256, and reach c at n = 256. When the credits of a group's clients exceed what its
four lanes carry (1,024 blocks in 256 cycles), the switch sends at most four blocks of
the group in a cycle, and the spreading rule applies to what the lanes can carry.

A client's credit is sent once every 256 cycles and, during a resize, once more out of
turn, unless the switch report comes up to 3 visits before the client's regular visit,
which then sends the new rate as its only credit. No credit is sent for an unconfigured
pacing context (after reset, until its first register write) or a context whose rate and
setpoint are both zero.

PCS streams
-----------

Stream k = 4g + i carries instance i of group g. For each cycle t with ``pcs_ready[k]``
high, ``pcs_block[k]`` carries the next block of the stream in cycle t+4 and holds it
until the next block is delivered. With fewer than four instances per group the
streams i >= INSTANCES present the error control block.

The streams of a group request blocks together except for alignment-marker gaps: no
stream may fall more than 21 blocks behind another stream of its group. Larger skew is
not supported.

Each instance sends an overhead block first, then ``OH_INTERVAL`` rounds of 20 slot
blocks, then the next overhead block, and so on. A slot carries

* the next block of the slot's client, in the client's order;
* an idle block if the client's FIFO is empty between packets, or its marked idle
  block a second time;
* an error control block if the FIFO is empty inside a packet (``UNDERRUN``);
* an error control block if the slot is unassigned in the calendar in use.

A group that is disabled, or in reset, presents the error control block on each of its
streams and ignores ``pcs_ready``.

Calendar
--------

Calendars A and B of a group hold, for each of its 20 x INSTANCES slots, a valid bit
and a local client. Slot s is carried by instance s mod INSTANCES, in position
s div INSTANCES of the round. A client's blocks fill its slots in increasing s. The
calendar in use (C) can only change at a multiframe boundary, which leaves the PCS pins
with the overhead block of frame 0 on the last stream of the group to send it.

A switch request is marked at the ports by ``rx_ca`` equal to CR with ``rx_lock`` high
(Resize, step 4). With ``pcs_ready`` high, a request made at least 59 cycles before a
boundary leaves the PCS pins takes that boundary, and one made fewer than 57 cycles
before takes the next. In between, the request must come at least 57 cycles before the
boundary, plus one cycle for each overhead block that the stream sends among its last 52
slot blocks before the boundary (two at an ``OH_INTERVAL`` of 1, one at 2). With three
and four instances, 57 and 52 become 65 and 60, and 71 and 66.

With a disabled group, C is ``GROUP_CTRL.calendar`` and both calendars can be written.
With an enabled group, a write to the calendar in use, or to either calendar while a
switch is pending, is refused, and ``CAL_REFUSED`` counts each refused entry. The
calendar in use (``GROUP_STATUS`` bit 0) changes in the cycle in which the group reports
the switch, and the switch stays pending (bit 1) until every instance has sent its last
slot before the boundary.

Overhead
--------

Eight overhead blocks form an overhead frame and 32 frames an overhead multiframe.
The overhead block that starts frame f of a multiframe (block b = 0 of the frame) is
a control block of type 0x4B. Blocks b = 1 to 7 are data blocks that carry the
fields below. Bits are counted in the 66-bit block.

======  ================  =========  =========================================================
block   bits              field      value
======  ================  =========  =========================================================
0       1:0               sync       10
0       9:2               type       0x4B
0       13:10             O code     0x5
0       14                C          calendar in use for the slots that follow this frame
0       15                OMF        1 in frames 0 to 15 of the multiframe, 0 in 16 to 31
0       16                RPF        0
0       17                CR         calendar request, ``cal_cr`` of the group
0       18                CA         calendar acknowledge (see resize)
0       38:19             group      ``GROUP_NUMBER``
0       46:39             PHY        ``PHY_NUMBER`` of the instance
0       54:47             frame      f, 0 to 31
0       65:55             reserved   0
1       1:0               sync       01
1       7:2               slot       f mod 20 (slot of this instance named in this frame)
1       13:8              A entry    {valid, client} of that slot in calendar A
1       19:14             B entry    {valid, client} of that slot in calendar B
1       27:20             PHY map    ``PHY_MAP``
1       43:28             CRC-16     over bits 65:2 of block 0 and bits 27:2 of block 1
1       65:44             reserved   0
2..7    1:0               sync       01
2..7    65:2              reserved   0 (management channel, unused)
======  ================  =========  =========================================================

The slot named in frame f is the instance's own slot number (f mod 20), that is group
slot (f mod 20) x INSTANCES + i. The CRC-16 uses the polynomial x^16 + x^15 + x^2 + 1,
starts at zero, and takes the bits serially in increasing order (block 0 bit 2 first,
block 1 bit 27 last) with no final inversion. The remainder's bit 15 is block 1 bit 43
and its bit 0 is bit 28. CR and CA are sampled when the overhead block is made, so a
change of ``rx_cr`` reaches the transmitted CA within one overhead interval. While the
idle calendar is being written, its entries in block 1 may show old or new values.

When a group is enabled, each of its instances starts with frame 0 of a multiframe, and
C is the ``GROUP_CTRL.calendar`` value of the write that enables the group. The C bit of
frame 0 of a multiframe is the calendar that the slots after it use, and all 32 frames
of a multiframe carry the same C.

Resize
------

A resize changes the slots of one client of a group without losing, repeating or
reordering a block. The sequencer of the group is driven by ``RESIZE_*`` registers, and
software moves the client's setpoint and marks around it:

1. for a grow, software writes the new size's setpoint S (``PACE_SETPOINT``) and
   ``CLIENT_MARKS`` with low S - 2 and high S + reserve + 4. For a shrink it keeps
   the old size's setpoint and marks. It then writes the target map (``TARGET``) and
   ``RESIZE_CLIENT`` (client, its new nominal rate and the reserve), and last
   ``RESIZE_CTRL.start``;
2. for a grow the sequencer raises the client's setpoint by
   ``RESIZE_CLIENT.reserve``, where a grow is a new rate above the old one. A shrink
   keeps its setpoint;
3. it copies the target map into the calendar that is not in use;
4. it sets CR to that calendar, and waits for ``rx_lock`` high with ``rx_ca`` equal
   to CR;
5. it requests the switch; the group switches C at the first multiframe boundary
   that its scheduler has not yet passed and that follows at least one whole
   multiframe after the last write to the idle calendar, so that the far end has
   received every entry of the new calendar; the group reports the cycle in which its
   scheduler starts to use the new calendar;
6. the pacing loop gives the client the new nominal rate (Credits), moves its
   integrator by the overhead blocks' share of the change in rate and freezes it
   (Pacing loop). The credit at the new rate leaves the pins at most 26 cycles after
   the cycle that the group reports, and with ``pcs_ready`` high at least 28 cycles
   before the first block of the new calendar leaves the PCS pins;
7. after 4 more visits the setpoint and integrator are released, and
   ``RESIZE_STATUS`` reports done. Software then writes ``CLIENT_MARKS.high`` = S + 4
   after a grow, or the new size's setpoint and marks after a shrink.

The reserve and each size's setpoint and marks are given in the Ansano-FXS
implementation plan (sections Resize reserve and ramp, and Regions, setpoints and
marks). A region is written only while its client has no slot, so the client's region
must already hold the larger of the two sizes with the reserve.

The old rate is the client's ``PACE_RATE``, read through the loop when the sequence
starts, so a grow's raise begins up to one visit (256 cycles) after the start write. A new
rate equal to the old one counts as a shrink. The idle calendar is the one not in use
when the old rate is read, and ``GROUP_CTRL`` is not written while the sequencer is
busy. A start or load while the sequencer is busy is ignored, and start wins when both
bits are written. A load ends when the state returns to 0. The done and aborted bits are
cleared by the next start. The time-out counts from the start in units of 256 cycles,
and a value of 0 aborts at once, before the old rate is read. While no switch is
pending, CR follows the calendar in use. The hold is released 4 x 256 cycles after the
switch report reaches the top.

============  ===================================================
state         meaning
============  ===================================================
0             idle
1             reading the old rate
2             copying the target map into the idle calendar
3             CR sent, waiting for CA
4             switch requested, waiting for the group's report
5             holding after the switch
6             load only (copying the target map)
============  ===================================================

Loss of ``rx_lock`` in any cycle from the start write to step 5, or the time-out before
step 5, aborts the resize: CR returns to the calendar in use, the setpoint is released,
and ``RESIZE_STATUS`` reports the cause. An old-rate read that is still
waiting is withdrawn, so the next start reads the rate afresh. After step 5 the switch is
committed, loss of lock no longer aborts, and the sequencer only waits for the group's
report.

The CA that a group transmits is the last ``rx_cr`` of that group seen with
``rx_lock`` high, and is 0 after reset.

Pacing loop
-----------

Each of the 128 clients has a pacing context: nominal rate R (blocks per 256 cycles,
with 4 fraction bits), setpoint S (blocks), proportional shift KP, integral shift KI,
integrator I, and a fraction residue. The loop visits one client every two cycles,
clients in ID order, so each is visited once every 256 cycles. At a visit with
occupancy q:

* e = S - q;
* I = I + e, saturated to -32768 to 32767, unless the integrator is frozen or the
  client is settling. At the visit that gives a resized client its new rate, I becomes

     I - (R_new - R_old) x 2^KI / (16 x (20 x ``OH_INTERVAL`` + 1))

  instead, with the quotient rounded toward zero and the result saturated. R_old is
  the context's rate, which may still lack a ``PACE_RATE`` write merged less than a
  visit before, and ``OH_INTERVAL`` is the value last written to the client's group;
* the credit is R + (e >>> KP) + (I >>> KI) + residue, saturated to 0 to 4095 15/16,
  whose integer part is sent and whose fraction is kept as the residue. Both shifts
  are arithmetic and drop the fraction, and their results are added at the binary
  point of R. While a resize holds a growing client, S is its setpoint plus the
  reserve, saturated at 1023.

A client settles from a visit at which S differs from the S of its previous visit, and
goes on settling at each following visit whose e has the sign of the previous visit's e,
is not zero, and is smaller in magnitude. A setpoint step is thus taken up by the
proportional term, and the integrator resumes once the error has closed or stopped
closing.

For a credit that leaves the pins in cycle t, q counts the client's blocks accepted from
``sw_*`` up to cycle t - 15, less its blocks taken for slots that leave ``pcs_block`` up
to a cycle from t + 40 - d to t + 43, later when more overhead blocks fall between. Here
d is the largest difference between two streams of the group in the number of cycles
that ``pcs_ready`` has been low since the group was enabled, and is 0 while it has been
high on all of them. The window is given for ``INSTANCES`` = 2 only. Regular credits of a client are exactly 256
cycles apart. An out-of-turn credit can follow another credit on the same port by 1 to 7
cycles, never in the same cycle. A write merged at a visit is used by that visit's
credit. If a ``PACE_RATE`` write and a switch meet at one visit, the switch's rate wins.
A read returns the values after the visit, and ``PACE_CREDIT`` is 0 when that visit sent
no credit. A configured client whose rate and setpoint are both zero keeps its
integrator running but gets no credit.

A register write to a context is held and merged at the client's next visit, and the
APB access completes then. A read returns the context at the next visit. A client
whose context was never written is skipped: it reads as zero and gets no credit.

A context's first write starts it with its integrator, residue and unwritten fields at
zero. The integrator runs from then on and has no other clear than reset.
A context written long before its group carries the client's blocks integrates the
whole setpoint at each visit (about +S every 256 cycles, with the occupancy at zero),
and once traffic starts the wound-up integrator sends more than the slots take until
the region overflows. Write a client's context once its group is enabled, the rate
ahead of the setpoint: the credits then match the slots from the first visit.

Registers
---------

All registers are 32 bits, in the clk domain, and reached over APB with word-aligned
byte addresses. Undefined bits read 0, and every register not given a reset value
below resets to 0. An address that names no register, or whose bits
1:0 are not zero, returns ``apb_pslverr`` and writes nothing. Writes to read-only
registers are ignored without an error, and ``RESIZE_CTRL`` reads as 0. Counters are
16 bits, saturate at 0xFFFF and clear when written.

Top registers
~~~~~~~~~~~~~

==================  ===================  =====  ==================================================================
address             name                 type   fields
==================  ===================  =====  ==================================================================
0x0000              ID                   RO     0x46585301
0x0100 + 0x40g      RESIZE_CTRL          W      bit 0 start, bit 1 load (copy TARGET into the idle calendar only)
0x0104 + 0x40g      RESIZE_CLIENT        RW     bits 4:0 local client, 22:8 new rate R, 31:24 reserve
0x0108 + 0x40g      RESIZE_TIMEOUT       RW     bits 15:0 time-out in units of 256 cycles (reset 0xFFFF)
0x010C + 0x40g      RESIZE_STATUS        RO     bits 3:0 state (below), bit 4 done, bit 5 aborted by lock,
                                                bit 6 aborted by time-out, bit 8 C in use, bit 9 switch pending,
                                                bit 10 rx_ccc, bit 11 rx_lock
0x0800 + 0x200g     TARGET[s]            RW     bit 5 valid, bits 4:0 client, at + 4s for
                                                s = 0 to 20 x INSTANCES - 1; higher s are holes
0x1000 + 0x10k      PACE_RATE[k]         RW     bits 14:0 nominal rate R (11.4 fixed point)
0x1004 + 0x10k      PACE_SETPOINT[k]     RW     bits 9:0 setpoint S, bits 19:16 KP, bits 23:20 KI
0x1008 + 0x10k      PACE_STATE[k]        RO     bits 15:0 integrator, bit 16 frozen, bit 17 configured
0x100C + 0x10k      PACE_CREDIT[k]       RO     bits 11:0 last credit count
0x4000 + 0x1000g    group g registers    --     see below, offset within the group
==================  ===================  =====  ==================================================================

Group registers
~~~~~~~~~~~~~~~

===============  ===================  =====  ===========================================================
offset           name                 type   fields
===============  ===================  =====  ===========================================================
0x000 + 8c       CLIENT_REGION[c]     RW     bit 31 active, bits 14:8 rows (1 to 64), bits 5:0 base row
0x004 + 8c       CLIENT_MARKS[c]      RW     bits 9:0 low, bits 25:16 high (reset low 0, high 0x3FF)
0x100            GROUP_CTRL           RW     bit 0 enable, bit 1 calendar (C while disabled)
0x104            GROUP_NUMBER         RW     bits 19:0
0x108            OH_INTERVAL          RW     bits 9:0 rounds between overhead blocks, 1 to 1023 (reset 1023)
0x10C            PHY_MAP              RW     bits 7:0
0x110 + 4i       PHY_NUMBER[i]        RW     bits 7:0 (reset i + 1), only for i < INSTANCES
0x120            GROUP_STATUS         RO     bit 0 C in use, bit 1 switch pending
0x140            DROP_GROUP           RC     counter
0x144            DROP_INACTIVE        RC     counter
0x148            OVERFLOW             RC     counter
0x14C            UNDERRUN             RC     counter
0x150            IDLE_DELETED         RC     counter
0x154            IDLE_REPEATED        RC     counter
0x158            CAL_REFUSED          RC     counter
0x15C            QUEUE_OVERFLOW       RC     counter (write queue full; never in specified use)
0x200 + 4c       OCCUPANCY[c]         RO     bits 9:0
===============  ===================  =====  ===========================================================

A client's region is written while the client has no slot in either calendar and no
block in its FIFO. The write empties its FIFO pointers and returns it to between
packets. Block position p of local client c lies in bank (p + c) mod 8, row
base + p div 8, and positions run from 0 to 8 x rows - 1 and wrap. Regions must not
overlap. ``OH_INTERVAL`` and the PHY fields are written while the group is disabled.

A disable (``GROUP_CTRL.enable`` written 0) discards the blocks that the scheduler has
already taken for slots, up to ``PREFETCH`` per instance, the depth of the scheduler's
queue (51 at ``INSTANCES`` = 2, 59 at 3 and 65 at 4). Their places are freed within
40 x INSTANCES cycles of the write, and packet state counts them as sent. Every other
block stays in its client's FIFO, and blocks that arrive while the group is disabled are
accepted as usual. After the next enable, each client goes on in order with its oldest
block that was not taken. An enable written before the places are freed takes effect
once they are.

Requests that meet
------------------

======================================  =========================================================
case                                    outcome
======================================  =========================================================
two lanes carry one client in a cycle   taken in lane order; both counted against one occupancy
several writes meet on one bank         each waits in the bank's write queue; order between
                                        clients is free; a block is never sent before it is
                                        written, nor its place reused before it is read
several instances read one bank         one read per bank per cycle; each bank serves the waiting
                                        read nearest its instance's head, the lower instance on a
                                        tie; an instance may receive several reads in a cycle
register write meets the loop's visit   the write is merged at the client's next visit; a visit
                                        already in the pipeline completes first
out-of-turn visit meets a regular one   a switch report up to 3 visits before the client's
                                        regular visit is taken by that visit, whose credit
                                        is the only one at the new rate; a report just after
                                        the visit waits until the visit has written back
switch request meets a boundary         the switch takes the first boundary whose last slots the
                                        scheduler has not yet read from the calendar; a request
                                        in the cycle in which the scheduler reads the last round
                                        cycle of a multiframe takes the next boundary
calendar write meets the calendar       a write to the calendar in use is refused; the calendar
in use                                  in use is the one the scheduler reads; from a switch
                                        request until every instance has sent its last slot
                                        before the boundary, writes to both calendars are
                                        refused and the switch counts as pending
APB access meets a reset                see Clocks and resets
======================================  =========================================================
