source flow/lib/common.tcl

proc setting {name} {
  if {![info exists ::env($name)]} {
    puts "FLAT-ERROR: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require {path} {
  if {![file exists $path]} {
    puts "FLAT-ERROR: $path does not exist"
    exit 1
  }
  return $path
}

# time of each step, in the log
set started [clock seconds]
proc step_done {name} {
  puts "FLAT: $name done after [expr {[clock seconds] - $::started}] s"
}

set corner [setting FLAT_CORNER]
set mode [setting SDC_MODE]
set report [setting FLAT_REPORT]
set top_netlist [require [setting FLAT_TOP_NETLIST]]
set group_netlist [require [setting FLAT_GROUP_NETLIST]]
set top_spef [setting FLAT_TOP_SPEF]
set group_spef [setting FLAT_GROUP_SPEF]
set sdc [require [setting FLAT_SDC]]

# libraries
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
# the memories have a typical view only, which every corner takes
foreach lib [setting FLAT_MACRO_LIBS] {
  read_liberty [require $lib]
}

# both levels, linked through the partition's copies
read_verilog $group_netlist
read_verilog $top_netlist
link_design fxs_top
step_done "reading the netlists"
set partitions [lmap cell [get_cells -filter "ref_name == fxs_group" *] {get_full_name $cell}]
if {[llength $partitions] == 0} {
  puts "FLAT-ERROR: $top_netlist places no fxs_group"
  exit 1
}

# parasitics, the partition's once for each copy
set inputs [list $top_netlist $group_netlist]
if {$top_spef ne ""} {
  read_spef [require $top_spef]
  lappend inputs $top_spef
}
if {$group_spef ne ""} {
  foreach partition $partitions {
    read_spef -path $partition [require $group_spef]
  }
  lappend inputs $group_spef
}
lappend inputs $sdc
step_done "reading the parasitics"

# a driver left without parasitics is allowed only where it drives nothing: unused memory
# outputs and the spare outputs of adders
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set loadless 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "FLAT-ERROR: unannotated driver $name is not a pin or port"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    puts "FLAT-ERROR: driver $name has loads but no parasitics"
    exit 1
  }
  incr loadless
}

# constraints
# the port budgets count from the registers' mean clock arrival once the tree stands, so
# the clocks are propagated before the constraints are read
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
step_done "reading the constraints"

# reports
set stream [open $report w]
puts $stream "inputs: [join $inputs { }]"
puts $stream "mode $mode, corner $corner, partitions [join $partitions { }]"
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  puts $stream [format "%s wns %.2f tns %.2f" $check $wns $tns]
}
puts $stream "drivers without parasitics: $loadless, none of them with a load"
close $stream
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 >> $report


# worst path of each placement and of the spine, split into paths inside the partition,
# paths across its edge (to or from the spine) and, for the spine, register paths and
# port paths
proc worst_line {stream label side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $stream [format "placement %-22s %-5s none" $label $side]
    return
  }
  # one path comes back for each path group (clocks, and set_max_delay's group): keep the worst
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  puts $stream [format "placement %-22s %-5s %8.2f %s -> %s" $label $side \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set stream [open $report a]
set spine_cells [get_cells -filter "ref_name != fxs_group" *]
foreach partition $partitions {
  set inside [get_cells $partition/*]
  foreach side {max min} {
    worst_line $stream "$partition inside" $side -from $inside -to $inside
    worst_line $stream "$partition edge" $side -through [get_pins $partition/*]
  }
}
foreach side {max min} {
  worst_line $stream "spine registers" $side -from $spine_cells -to $spine_cells
  worst_line $stream "spine from ports" $side -from [all_inputs]
  worst_line $stream "spine to ports" $side -to [all_outputs]
}
close $stream

step_done "timing"

# clock targets, in functional mode only
if {![info exists ::env(FLAT_CLOCK_REPORT)]} {
  exit 0
}
set clock_report $::env(FLAT_CLOCK_REPORT)
set clock [get_clocks clk]
set stream [open $clock_report w]
puts $stream "inputs: [join $inputs { }]"
puts $stream "corner $corner"

# sinks are the registers' and memories' clock pins, which leave out the clock gates
set latest {0.0 none}
set earliest {1e30 none}
set sinks [dict create]
foreach pin [all_registers -clock_pins -clock $clock] {
  dict set sinks [get_full_name $pin] $pin
}
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach name {clk rclk wclk} {
    foreach pin [get_pins -quiet [get_full_name $memory]/$name] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
puts $stream "sinks [dict size $sinks]"
foreach pin [dict values $sinks] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
if {[lindex $latest 1] eq "none"} {
  puts "FLAT-ERROR: clk reaches no register"
  exit 1
}
puts $stream [format "latest %.2f %s" {*}$latest]
puts $stream [format "earliest %.2f %s" {*}$earliest]

# every clock pin of the top's own cells, and the partitions' clock pins, from which the
# tap list is taken
# a partition pin has no arrival of its own, so it takes the earliest pin of the tree that
# it feeds inside
proc on_tree {pin} {
  return [expr {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]}]
}

foreach cell [get_cells *] {
  set partition [get_property $cell is_hierarchical]
  foreach pin [get_pins -of_objects $cell] {
    set arrival ""
    if {$partition} {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      foreach load [get_pins -of_objects [get_nets [get_full_name $pin]]] {
        if {[get_property $load is_hierarchical] || ![on_tree $load]} {
          continue
        }
        set time [get_property $load arrival_max_rise]
        if {$arrival eq "" || $time < $arrival} {
          set arrival $time
        }
      }
    } elseif {[on_tree $pin]} {
      set arrival [get_property $pin arrival_max_rise]
    }
    if {$arrival ne ""} {
      puts $stream [format "pin %s %.2f" [get_full_name $pin] $arrival]
    }
  }
}

# skew between registers joined by a path, as the timer pairs them (a clock gate's enable
# and a scan link count as paths too), at nominal delay because the derates are a margin
# of their own. the setup report gives the largest difference one way round and the hold
# report the other, and the common path's credit is taken toward zero
unset_timing_derate
foreach check {setup hold} {
  with_output_to_variable text [list report_clock_skew -$check -digits 2]
  if {![regexp {Clock clk\n *(\S+) source latency (\S+) .\n *(\S+) target latency (\S+) .\n(?: *\S+ clock uncertainty\n)? *(\S+) CRPR} \
          $text -> source from target to credit]} {
    puts "FLAT-ERROR: no $check skew of clk in the report:\n$text"
    exit 1
  }
  set difference [expr {$source + $target}]
  set credit [expr {min(abs($credit), abs($difference))}]
  set difference [expr {$difference < 0 ? $difference + $credit : $difference - $credit}]
  puts $stream [format "%s_skew %.2f %s %s" $check $difference $from $to]
  puts $stream $text
}
close $stream
step_done "clock report"
