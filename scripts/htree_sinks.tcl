source flow/lib/common.tcl
apply_environment {}

proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require {path} {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
  return $path
}

set corner [setting HTREE_CORNER]
set out [setting HTREE_SINKS]
set top_netlist [require [setting HTREE_TOP_NETLIST]]
set group_netlist [require [setting HTREE_GROUP_NETLIST]]
set top_spef [require [setting HTREE_TOP_SPEF]]
set group_spef [require [setting HTREE_GROUP_SPEF]]
set sdc [require [setting HTREE_SDC]]

# libraries, with the memories' typical view at every corner
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
foreach lib [setting HTREE_MACRO_LIBS] {
  read_liberty [require $lib]
}

# both levels, and the partition's parasitics once for each copy
read_verilog $group_netlist
read_verilog $top_netlist
link_design fxs_top
set partitions [lmap cell [get_cells -filter "ref_name == fxs_group" *] {get_full_name $cell}]
if {[llength $partitions] == 0} {
  fail "$top_netlist places no fxs_group"
}
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $group_spef
}

# functional mode, with the budgets counted from the propagated tree
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# sinks of clk: the registers' and memories' clock pins, which leave out the clock gates
set sinks [dict create]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
  dict set sinks [get_full_name $pin] $pin
}
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach name {clk rclk wclk} {
    foreach pin [get_pins -quiet [get_full_name $memory]/$name] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# latest and earliest sink of each placement, the spine being every sink outside the partitions
set placements [concat $partitions spine]
foreach placement $placements {
  dict set count $placement 0
  dict set latest $placement {-1e30 none}
  dict set earliest $placement {1e30 none}
}
dict for {name pin} $sinks {
  set placement spine
  set first [lindex [split $name /] 0]
  if {$first in $partitions} {
    set placement $first
  }
  set arrival [get_property $pin arrival_max_rise]
  dict incr count $placement
  if {$arrival > [lindex [dict get $latest $placement] 0]} {
    dict set latest $placement [list $arrival $name]
  }
  if {$arrival < [lindex [dict get $earliest $placement] 0]} {
    dict set earliest $placement [list $arrival $name]
  }
}

set stream [open $out w]
puts $stream "inputs: $top_netlist $group_netlist $top_spef $group_spef $sdc"
puts $stream "corner $corner"
foreach placement $placements {
  if {[dict get $count $placement] == 0} {
    fail "clk reaches no sink of $placement"
  }
  puts $stream [format "placement %s sinks %d latest %.2f %s earliest %.2f %s" $placement \
    [dict get $count $placement] {*}[dict get $latest $placement] {*}[dict get $earliest $placement]]
}
close $stream
