source flow/fxs_group/setup.tcl
source flow/lib/route.tcl

read_timing_corners
open_stage 6_detail_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

# tree
set clock_max_skew 40
set clock_max_slew 45
# the banks hang on the tree with the flops, and skew is bounded so that the tree
# builder spends none of it on timing
hook_clock_tree $clock_max_skew $clock_max_slew -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -apply_ndr root_only
read_constraints_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement
report_clock_tree 7_clock

# repair behind the tree
# the hold margin covers what flat timing across the levels reads worse than the
# partition alone
set hold_margin 10
estimate_parasitics -placement

# the flow holds test_mode at 0, which leaves its tree out of the slew repair, so the
# repair runs once with the port free and a margin for the routed wires
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
check_placement
report_utilization "clock tree"
report_routed_timing 7_clock
check_constrained 7_clock
check_physical
save_stage 7_clock
