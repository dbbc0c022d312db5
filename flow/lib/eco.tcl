# hold ECO on a routed database: a buffer of a hold path that misses the margin takes
# the regular-Vt cell of its own size. the flavors share one footprint and one set of
# pin shapes, so the wiring stays as it is and only the GDS changes

proc faster_flavor_buffer {inst_name ref_name} {
  if {![regexp {^((?:BUF|HB)[^_]*_ASAP7_75t)_(SL|L)$} $ref_name -> stem]} {
    return ""
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return ""
  }
  return ${stem}_R
}

proc endpoint_slack {endpoint delay} {
  set paths [find_timing_paths -path_delay $delay -to $endpoint -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    fail "no $delay path to [get_full_name $endpoint]"
  }
  return [get_property [lindex $paths 0] slack]
}

# returns the swaps made, as {instance from to endpoint hold_before hold_after setup_after}
proc hold_flavor_eco {hold_margin setup_margin report} {
  set swaps {}
  set stream [open $report w]
  puts $stream "hold ECO: endpoints under $hold_margin ps of hold at the fast corner, setup kept at $setup_margin ps or more"
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
    -endpoint_path_count 1]
  puts $stream "endpoints under the margin: [llength $paths]"
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set before [get_property $path slack]
    set candidates {}
    foreach point [get_property $path points] {
      set cell [get_cells -of_objects [get_property $point pin]]
      set name [get_full_name $cell]
      if {$name eq "" || $name in $candidates} continue
      lappend candidates $name
    }
    set hold $before
    foreach name [lreverse $candidates] {
      if {$hold >= $hold_margin} break
      set from [get_property [get_cells $name] ref_name]
      set to [faster_flavor_buffer $name $from]
      if {$to eq ""} continue
      replace_cell [get_cells $name] $to
      set new_hold [endpoint_slack $endpoint min]
      set new_setup [endpoint_slack $endpoint max]
      if {$new_setup < $setup_margin || $new_hold <= $hold} {
        replace_cell [get_cells $name] $from
        continue
      }
      set hold $new_hold
      lappend swaps [list $name $from $to [get_full_name $endpoint] $before $hold $new_setup]
      puts $stream [format "%-24s %-22s -> %-22s %s: hold %.2f -> %.2f ps, setup %.2f ps" \
        $name $from $to [get_full_name $endpoint] $before $hold $new_setup]
    }
    if {$hold < $hold_margin} {
      puts $stream [format "left: %s at %.2f ps" [get_full_name $endpoint] $hold]
    }
  }
  puts $stream "swaps: [llength $swaps]"
  close $stream
  puts [exec cat $report]
  return $swaps
}
