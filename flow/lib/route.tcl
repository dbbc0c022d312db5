# clock tree, routing and the final views, shared by both levels

if {![info exists ::env(FLOW_HOOKS)]} {
  fail "FLOW_HOOKS names no file of the router's own commands"
}
source $::env(FLOW_HOOKS)

set rc_rules $platform_dir/rcx_patterns.rules
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_R
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}

# setup is repaired at the slow corner and hold at the fast one, in one session
proc read_timing_corners {} {
  global macro_libs
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# behind the tree the port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree stands
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  # the platform's clock wire estimate is near M2's resistance; the tree runs on M4 and M5
  set_wire_rc -clock -layer M5
}

proc report_clock_tree {stage} {
  set path [report_file $stage.clock.rpt]
  report_clock_skew > $path
  report_clock_skew -hold >> $path
  puts [exec cat $path]
}

proc report_routed_timing {stage} {
  set path [report_file $stage.timing.rpt]
  puts "timing after $stage, setup at the slow corner and hold at the fast one"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_worst_slack -max > $path
  report_worst_slack -min >> $path
  report_tns -max >> $path
  report_tns -min >> $path
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

# a stage fails on a negative slack that signoff/pending doesn't list under
# NAME-LEVEL, where NAME is setup or hold
proc pending_lists {name} {
  if {![file exists signoff/pending]} {
    return 0
  }
  set stream [open signoff/pending r]
  set rows [split [read $stream] "\n"]
  close $stream
  foreach line $rows {
    if {[lindex $line 0] eq $name} {
      return 1
    }
  }
  return 0
}

proc check_slack {level} {
  foreach {kind side} {setup max hold min} {
    set slack [sta::worst_slack -$side]
    if {$slack >= 0.0} {
      continue
    }
    if {![pending_lists $kind-$level]} {
      fail "worst $kind slack [format %.1f $slack] ps, not listed in signoff/pending"
    }
    puts "worst $kind slack [format %.1f $slack] ps, listed in signoff/pending"
  }
}

# every clock pin is clocked and every endpoint is timed. an input that drives nothing,
# such as the ready of an unused PCS stream, is no endpoint of any path and is left out
proc check_constrained {stage} {
  set path [report_file $stage.constrained.rpt]
  check_setup -verbose -no_clock -unconstrained_endpoints > $path
  set stream [open $path r]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set faults {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} {
      continue
    }
    set port [[block] findBTerm $name]
    if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
      puts "unconstrained input $name drives nothing"
      continue
    }
    lappend faults $name
  }
  if {[llength $faults] > 0} {
    puts [join $lines "\n"]
    fail "unclocked registers or unconstrained endpoints, listed in $path"
  }
}

# no open, unrouted net or rule violation
proc check_routed {drc_report} {
  set unrouted 0
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 10} {
        puts "unrouted net [$net getName]"
      }
    }
  }
  if {$unrouted > 0} {
    fail "$unrouted nets are not routed"
  }
  lassign [hook_check_routes $drc_report] faults violations
  if {$faults > 0} {
    fail "$faults wiring faults: opens, dead ends or rings"
  }
  if {$violations > 0} {
    fail "$violations routing rule violations, listed in $drc_report"
  }
  puts "every net routed, no wiring fault, no rule violation"
}

