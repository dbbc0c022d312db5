proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    fail "no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# tap report
proc report_taps {stage} {
  global build_dir
  set path [report_file $stage.taps.rpt]
  set stream [open $path w]
  set pins [split [string trim [exec cat $build_dir/htree.txt]] "\n"]
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $pins {
      lappend arrivals [pin_arrival $pin $corner]
      puts $stream [format "%-6s %-32s %8.1f ps" $corner $pin [lindex $arrivals end]]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts $stream [format "%-6s spread %.1f ps" $corner $spread]
  }
  close $stream
  puts [exec cat $path]
}
