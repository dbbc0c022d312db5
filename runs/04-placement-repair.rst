Setup repair at placement
=========================

After ``flow4`` the partition's worst paths were in the ingress, where x1 cells drove up
to 16 loads with slews of 140 ps::

  Startpoint: u_ingress.arrival_client[3][2]$_DFF_P_
  Endpoint: u_ingress.sorted_base[3][3]$_DFF_P_
     16   15.3  143.3  101.6  349.8 v _104226_/Y (OR3x1_ASAP7_75t_L)
                             -33.2   slack (VIOLATED)

The logic was short, so the paths needed sizing rather than RTL work. The placement
stage now runs a setup repair by sizing, pin swaps and buffering after the first
legalization, and legalizes again. On the partition it resized 273 cells, inserted 1,115
buffers and swapped pins on 178, for 0.6% more cell area.

=========  ==================  ==================
level      flow4 WNS / TNS     flow5 WNS / TNS
=========  ==================  ==================
fxs_group  -33.2 ps / -601     +12.2 ps / 0
fxs_top    0.0 ps / 0          +13.7 ps / 0
=========  ==================  ==================

These figures are at ideal clocks and from placement parasitics. The clock tree, the
routing, hold and flat timing across the levels have not been run.

The placement stage now also fails on negative setup slack that signoff/pending does not
list under ``placed-slack-LEVEL``, on an illegal placement and on a supply pin or net left
unconnected. It was seen to fail on the placed partition with the clock cut to 500 ps
(``worst setup slack -127.8 ps, not listed in signoff/pending``).
