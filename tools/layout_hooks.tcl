# the router's own commands and options, which the flow's scripts reach only through
# these procs

# tree with bounded skew, which the tree builder would otherwise trade for slack
proc hook_clock_tree {max_skew max_slew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew -max_slew $max_slew
}

# nets kept to a layer range, such as the top's H-tree on M6 and M7
proc hook_route_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# nets of one call routed to one length, within a tolerance in microns
proc hook_match_lengths {nets tolerance} {
  set_net_routing -match_length $tolerance $nets
}

# detailed route, then repair on extracted wires and a last pass on the markers
proc hook_detailed_route {rules drc_report hold_margin first_nets {setup_margin 0} {after_extraction ""}} {
  set options [list -output_drc $drc_report]
  if {[llength $first_nets] > 0} {
    lappend options -first_nets $first_nets
  }
  detailed_route {*}$options
  if {$after_extraction ne ""} {
    extract_parasitics -ext_model_file $rules
    uplevel #0 $after_extraction
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
  set left [finish_route]
  puts "routing markers left after the finish: $left"

  # a marker that the finish leaves is cleared by routing its nets again from scratch
  for {set round 0} {$left > 0 && $round < 3} {incr round} {
    detailed_route -check_only -output_drc $drc_report
    set stream [open $drc_report r]
    set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $stream]]]
    close $stream
    global_route -start_incremental
    foreach name $nets {
      set net [[ord::get_db_block] findNet [string range $name 4 end]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$options
    set left [finish_route]
    puts "routing markers left after routing [llength $nets] nets again: $left"
  }
}

# opens, dead ends and rings by metal, and rule violations of the routed wires
proc hook_check_routes {drc_report} {
  set faults [check_wiring]
  detailed_route -check_only -output_drc $drc_report
  if {![file exists $drc_report]} {
    fail "the routing check wrote no report"
  }
  set stream [open $drc_report r]
  set violations [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return [list $faults $violations]
}

# layout of the level with the cells' own layouts; macros without a layout are allowed
proc hook_write_gds {path tech cell_layouts allow_empty} {
  write_gds -tech $tech -cells $cell_layouts -allow_empty $allow_empty $path
}
