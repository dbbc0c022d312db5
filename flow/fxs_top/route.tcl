source flow/fxs_top/setup.tcl
source flow/lib/route.tcl

read_timing_corners
open_stage 7_clock
read_constraints_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
# M6 and M7 are the only layers over the partitions, and the switch and PCS buses cross
# them into the spine. their capacity is cut, so that the global routes spread out where
# the detailed router can follow
set_global_routing_layer_adjustment M6-M7 0.4
global_route -congestion_report_file [report_file 8_route.congestion.rpt]
estimate_parasitics -global_routing
report_routed_timing 8_global_route

# repair on global routes
set hold_margin 10
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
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
hook_detailed_route $rc_rules [report_file 8_route.drc.rpt] $hold_margin $htree_nets
global_connect
report_utilization "detailed route"
save_stage 8_route
