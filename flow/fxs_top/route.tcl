source flow/fxs_top/setup.tcl
source flow/lib/route.tcl

read_timing_corners
open_stage 7_clock

# port margin
# every reading of the constraints in this stage keeps 12 ps more outside the clk ports,
# for the difference between the router's and sign-off's pick of the budgets' register.
# the final stage reads them as sign-off does
set ::env(FLOW_PORT_MARGIN) 12
read_constraints_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# the reset's 640 ps bound runs to the first reset flop inside each partition. the
# partition's view gives its rst_n pin a setup of -89 ps, which counts the partition's
# clock latency that -ignore_clock_latency leaves out, while the path inside takes 128 ps
# with the flop's setup. the repair here holds the top's part to what flat timing leaves
set reset_bound [expr {640 - 128 - 89}]
proc bound_partition_reset {} {
  set_max_delay $::reset_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_group*/rst_n]
}
bound_partition_reset

# west inputs
# these cross a partition unbuffered, about 180 um, since the row channel holds no cells,
# and the tester's weak driver sees the whole wire. at the least spacing their
# neighbours' coupling took two of them over the slew limit at sign-off, so they are
# routed at twice the spacing on every layer, and at twice the width from M4 up, which
# halves the wire's resistance. M1 to M3 are closed in the channel, which only these nets
# would cross: with the top's M6 straps every 5.4 um the router took one along the empty
# channel on M4 (173 um at the least width, 0.339 ns at sign-off), and with wide wires
# from M4 up, one on M2
create_ndr -name west_inputs -spacing {M1:M7 *2} -width {M4:M7 *2}
foreach port [get_ports -filter "direction == input" {rx_* apb_p*}] {
  assign_ndr -ndr west_inputs -net [get_full_name [get_nets -of_objects $port]]
}
set south_west [[block] findInst u_group0]
set north_west [[block] findInst u_group2]
set channel_x1 [[$south_west getBBox] xMax]
set channel_y0 [[$south_west getBBox] yMax]
set channel_y1 [[$north_west getBBox] yMin]
foreach layer {M1 M2 M3} {
  odb::dbObstruction_create [block] [[ord::get_db_tech] findLayer $layer] 0 $channel_y0 $channel_x1 $channel_y1
}

# global route
# M6 and M7 are the only layers over the partitions, and the switch and PCS buses cross
# them into the spine. their capacity is cut, so that the global routes spread out where
# the detailed router can follow
set_global_routing_layer_adjustment M6-M7 0.4
global_route -congestion_report_file [report_file 8_route.congestion.rpt]
estimate_parasitics -global_routing

# the port budgets count from the register nearest the mean clock arrival, which the
# constraints pick when they are read. picked on the placement's wires, it came 20 ps
# before sign-off's pick on the extracted layout, so they are read again on each new
# reading of the wires
read_constraints_after_tree
bound_partition_reset
report_routed_timing 8_global_route

# repair on global routes
# setup repair keeps 12 ps in hand for the difference between the router's extraction and
# sign-off's
set hold_margin 10
set setup_margin 12
global_route -start_incremental

# the flow holds test_mode at 0, which leaves its nets out of the slew repair: the routed
# wires of its tree broke the slew limit where only the placement had been repaired
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

# detailed route
# the H-tree takes its tracks on M6 and M7 before any signal
set htree_nets {}
foreach net [[block] getNets] {
  if {[string match htree_* [$net getName]]} {
    lappend htree_nets [$net getName]
  }
}
hook_detailed_route $rc_rules [report_file 8_route.drc.rpt] $hold_margin $htree_nets $setup_margin {
  read_constraints_after_tree
  bound_partition_reset
}
global_connect
report_utilization "detailed route"
save_stage 8_route
