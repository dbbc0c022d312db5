First synthesis and the size setting
====================================

The partition was synthesized at full size at the slow corner as soon as every unit was
written, first with ``INSTANCES`` = 4 as planned.

=========================  ==========  =======  ===========  =====================================
netlist                    cells       flops    clock gates  note
=========================  ==========  =======  ===========  =====================================
fxs_group, INSTANCES = 4   108,496     34,409   523          gates instantiated in the RTL
fxs_group, INSTANCES = 2   81,975      --       --           same RTL
fxs_top (partition boxed)  18,901      6,275    20
=========================  ==========  =======  ===========  =====================================

The plan allows 64,000 cells a partition. The write side alone (ingress, write queues,
flags and header flops of 512 places) is about 61,000 cells and does not shrink with
``INSTANCES``, since the four switch lanes stay. ``INSTANCES`` = 2 comes nearest the
planned size and keeps the partition well under the 110,000 cells that sign-off fits in
one level, so it was chosen. The group then carries 200 Gb/s and the block 800 Gb/s.

Later the per-entry clock gates of the write queues were replaced by plain enables, to
speed up simulation, and the partition grew to 121,887 cells, because ASAP7 has no flop
with an enable pin. Synthesis was then set to infer clock gates for enables of eight
bits or more, which gave 88,042 cells and 32,619 flops, with the netlist still proved
equal to the RTL.
