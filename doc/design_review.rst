Design review
=============

The plan was reviewed twice against the requirements, each time by readers who had no
part in it, working concrete cases through it. The first review gave DR-1 to DR-15 and
the second R2-1 to R2-6. Each row gives the failing case, its severity, the fix now in
the specification, and the test or run that covers it with its result. Bench runs are
named by their plusargs (``+test=NAME``), and the results are those of the bench at commit
time with ``INSTANCES`` = 2 (ten runs, all passing).

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 26 20 14

   * - ID
     - failing case
     - fix
     - test or run
     - result
   * - DR-1
     - 32 clients fill 80 slots (slot s on client s mod 32). Two instances need one
       bank in one cycle, and with a single queue per bank the loser never catches up.
     - read queues per bank and instance, a data window deep enough for the worst bank
       load, and for each bank the waiting read nearest its instance's head, from any
       instance, so that an instance can take several reads in a cycle
     - full_load (every slot of every group at the standard overhead interval, one
       group lined up on one bank); workload (group 0: 32 clients, writes aligned on
       one bank, one client kept empty)
     - passed, no missed slot
   * - DR-2
     - a grow doubles the drain at the switch while the credit changes up to 267
       cycles later, and the integrator undoes a ramp
     - the group reports the switch cycle, the loop visits the client out of turn, the
       integrator is frozen and the setpoint moved by a derived reserve
     - resize (a grow and a shrink on every group, largest packets)
     - passed
   * - DR-3
     - one visit's credit sent as a burst overfills a small client's region
     - a credit is a rate, spread by the switch within one block of the even rate
     - workload (group 2: small clients sent at the limits of the rule)
     - passed, no overflow
   * - DR-4
     - a reset of one side of the APB bridge leaves a stale request or acknowledge
     - each reset is synchronized into the other domain and clears both ends of the
       handshake; an access during a clk-domain reset ends with an error
     - reset_clk, reset_apb
     - passed
   * - DR-5
     - a marker gap on one instance breaks a single calendar walk
     - the walk stops while any instance queue is full, and each instance can fall one
       gap and the overhead cycle behind; only the data window's entries hold data
     - workload (group 1: gaps on one instance at a time, one before an overhead block)
     - passed
   * - DR-6
     - a switch request inside the prefetch window splits the calendar change
     - the scheduler picks the first boundary that it has not read past and marks it
       for the overhead inserters
     - Murphi model of the boundary; resize (requests just before a boundary)
     - model passed; the bench no longer sweeps every offset of the window, to stay under 40 s
   * - DR-7
     - lock lost after the switch request leaves the levels disagreeing
     - a requested switch is committed; the sequencer reads the calendar in use from
       the partition, and a write to that calendar is refused
     - Murphi model of the exchange; resize (lock lost after the request, and before CA)
     - passed
   * - DR-8
     - two columns of banks wall in their own channel
     - two rows of four banks along the north and south edges of the far half, 8 um
       gaps at the pin edges
     - partition global route, no overflow
     - passed: no gcell edge over its capacity, no router violation (flow9, as signed
       off in signoff12)
   * - DR-9
     - a 50 um spine has too few vertical tracks for 1,200 wires, grid and trunk
     - 70 um spine, bus also on M7 over the inner 30 um of each partition
     - top global route, no overflow
     - passed: 1,333 gcell edges over the adjusted capacity by 1,367 tracks in all, each
       with free tracks left, and no router violation (flow12, the layout of release1)
   * - DR-10
     - power fed only from the spine side crosses a partition on M1 and M2
     - top M6 and M7 straps over the whole die feed every partition M5 strap
     - static IR drop at both levels
     - passed: partition 0.72% on VDD and 0.70% on VSS against 1%, top 1.80% and 1.41% against 2%
       (release1), with the partition's M5 supply pins 0.408 um wide
   * - R2-1
     - a shrink that ramps the rate down before CR is sent empties the FIFO long before
       a switch that may be a multiframe (5.2 million cycles) away
     - CR and CA are exchanged at the old rate; the rate changes as one step at the
       switch. A grow raises the setpoint by the reserve beforehand, a shrink keeps it,
       and the region holds the reserve
     - resize, resize_shrink, resize_grow (short overhead interval), resize_factor
       (factors of 12 and 14), make resize-sweep, and the derivation in the plan
     - passed; the sweep's bound on the region's upper side is open (signoff/pending,
       resize-sweep)
   * - R2-2
     - the scheduler reads a block that still waits in a bank's write queue, because
       occupancy counts accepted blocks
     - a written flag per place; a slot takes a block only when its place is written
     - workload (group 0, an empty client with four writes on one bank)
     - passed
   * - R2-3
     - a place is reused while its taken block's read still waits, since reads return
       out of order
     - an occupied flag per place, cleared only by the read; a block whose place is
       occupied is dropped and counted; the region size includes the unread blocks
     - workload (group 1, gaps with small regions)
     - passed
   * - R2-4
     - a spreading rule of ceil(c/16) blocks in 16 cycles lets small clients swing by
       15 blocks, and 32 such clients need 80 rows of 64
     - the switch stays within one block of the even rate; regions derived from it
     - workload (group 2, 2-row regions)
     - passed at ``INSTANCES`` = 2. At 4 the case stands: 32 clients on 80 slots need
       at least 88 rows, and at most 15 clients fill 80 slots
   * - R2-5
     - reset does not clear the pacing contexts in SRAM, so credits start from random
       contents
     - a configured flag per client, cleared by reset; an unconfigured context reads
       as zero and gets no credit
     - workload (a context at zero gets no credit until configured), reset_clk
     - passed
   * - R2-6
     - an out-of-turn visit and the client's regular visit overlap in the loop's
       pipeline, and the later write-back loses the ramp or a register write
     - a visit of a client already in the pipeline waits for its write-back
     - resize (switches at chosen distances from the client's regular credit)
     - passed

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 26 20 14

   * - ID
     - failing case
     - fix
     - test or run
     - result
   * - DR-11
     - the slot formula used 4 in place of INSTANCES
     - slot s on instance s mod INSTANCES
     - synthesis and the partition's own tests at INSTANCES = 2, 3 and 4
     - passed; the whole bench runs at the built size, 2
   * - DR-12
     - writing an idle twice could make eight writes in a cycle
     - a repeat bit beside the place; the scheduler sends the idle twice
     - workload (four idles of marked clients in one cycle)
     - passed
   * - DR-13
     - CA echoed rx_cr while rx_lock was low
     - CA holds its last value while lock is low
     - resize (far end's CR changes while lock is low)
     - passed
   * - DR-14
     - hold repair on the banks' 1,136 inputs would take most of the hold-buffer share
     - the write mask is tied high in the wrapper
     - hold-buffer share script
     - passed: 1.98% of the partition's cell area, 2.17% of the chip's (targets5)
   * - DR-15
     - the top's pins do not fit the spine's own edges, and the row channel can hold
       no cells
     - pins spread over about 150 um of the south and north edges, west pins at the
       channel, flops in the spine
     - top placement, pin-side check, port budgets at SS
     - placed, pin sides checked, placed WNS +13.7 ps
