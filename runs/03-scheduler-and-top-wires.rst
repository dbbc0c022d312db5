Scheduler timing and the top's long wires
=========================================

Run ``flow3`` left the partition at -66.7 ps after detailed placement, and the synthesis
estimate before it showed the scheduler's walk and bank matching about 300 ps short of
640 ps (``u_scheduler.head_select`` to ``u_scheduler.list_bank``, a 47-load select and
20 levels of logic). The scheduler was reworked: one-hot calendar reads, a registered
issue flag in place of a sum, one-hot row and client selects, and every removal from a
read list prepared ahead so that the match only picks one. The same work found and fixed
a lost read under bank contention and a bank rotation that synthesis read as signed.

The top missed by 64.6 ps on the west sideband pins, whose wire to the spine flops
crosses the partition over the row channel::

  Startpoint: rx_ca[0] (input port clocked by clk)
     1   31.6  247.5   81.5  433.5 ^ rx_ca[0] (in)
     1    0.8   34.1  173.4  606.9 ^ rebuffer60/Y (HB1xp67_ASAP7_75t_R)
                             -64.6   slack (VIOLATED)

The placement estimate used the platform's average wire, between M3 and M4, while these
nets cross the partitions on M6 and M7 (11.9 ohm/um against 32.3). The top now estimates
its signal wires on M4 to M7, and repair no longer uses the weak ``*xp*`` cells that
synthesis already bars.

=========  ===========  ============  ===========  ============
run        group WNS    group TNS     top WNS      top TNS
=========  ===========  ============  ===========  ============
flow3      -66.7 ps     -8,008        -64.6 ps     -994
flow4      -33.2 ps     -601          0.0 ps       0
=========  ===========  ============  ===========  ============

The worst partition paths of ``flow4`` are in the ingress, with x1 cells driving 16 loads
(``u_ingress.arrival_client`` to ``u_ingress.sorted_base``); they need sizing, not logic.
