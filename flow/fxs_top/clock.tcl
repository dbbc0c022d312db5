source flow/fxs_top/setup.tcl
source flow/lib/route.tcl

read_timing_corners
open_stage 6_detail_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5

source flow/fxs_top/htree.tcl
source flow/fxs_top/taps.tcl
detailed_placement

# spine tree
# the spine's roots are the sources of clocks of their own while the tree is built, so
# that the tree builder balances the branches behind the spine's clock gates against the
# rest and leaves the H-tree alone. the constraints are read once the tree stands
foreach side {north south} {
  create_clock -name spine_$side -period 640 [get_pins htree_tap_spine_$side/Y]
}
create_clock -name pclk -period 10000 [get_ports pclk]
set clock_max_skew 40
set clock_max_slew 45
hook_clock_tree $clock_max_skew $clock_max_slew -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -apply_ndr root_only
delete_clock [all_clocks]
read_constraints
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# spine against the partitions
# the partitions' flops see the tap, the partition's pin and its own tree, which its
# view gives as the clock tree path. the spine roots get delay cells until the spine's
# mean arrival comes within half a cell of the partitions'
proc view_insertion {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  # the first entry of the table, at the sharpest clock edge, which the tap gives
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
    fail "no clock tree path in $path"
  }
  return $value
}

set partition_insertion [view_insertion $group_views/${group_master}_slow.lib]
set delay_cell BUFx4_ASAP7_75t_L
set delay_cells 0
set previous ""
for {set round 0} {$round < 24} {incr round} {
  set partition_mean [expr {[pin_arrival u_group0/clk slow] + $partition_insertion}]
  set spine_mean [mean_clock_arrival clk slow]
  set shortfall [expr {$partition_mean - $spine_mean}]
  puts [format "spine mean arrival %.1f ps, partitions %.1f ps" $spine_mean $partition_mean]
  if {$shortfall <= 0.0 || ($previous ne "" && $shortfall < ($previous - $shortfall) / 2.0)} {
    break
  }
  foreach side {north south} {
    unset_dont_touch htree_tap_spine_$side
    insert_buffer -buffer_cell $delay_cell -net spine_clock_$side \
      -buffer_name spine_delay_${side}_$round -net_name spine_clock_${side}_$round
    set_dont_touch htree_tap_spine_$side
  }
  incr delay_cells 2
  estimate_parasitics -placement
  set previous $shortfall
}
puts "spine delay cells: $delay_cells"
detailed_placement

report_taps 7_clock

# repair behind the tree
set hold_margin 10
read_constraints_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
report_clock_tree 7_clock
estimate_parasitics -placement

# the flow holds test_mode at 0, which leaves its tree out of the slew repair, so the
# repair runs once with the port free and a margin for the routed wires
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 25
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup
repair_hold $hold_margin
detailed_placement
global_connect
report_utilization "clock tree"
report_routed_timing 7_clock
check_constrained 7_clock
check_placement -verbose
check_physical
save_stage 7_clock
