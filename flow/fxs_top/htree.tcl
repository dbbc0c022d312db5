# clock H-tree of the top
# the trunk runs up the spine's center line from the clock pin to the die center. three
# drivers there feed a north, a south and a middle branch, and each branch ends in two
# taps of one length: the partitions' clock pins to the west and east, and the spine's
# two roots to the north and south of the center. the middle branch has no wire to
# speak of, so a cell of the tree's own kind stands in for the 91 um of the others

set htree_buffer BUFx12f_ASAP7_75t_L
set htree_layers M6-M7
set htree_match_tolerance 2.0

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a cell of the tree stands on the row under its point, in that row's orientation, or
# where a memory covers the point, at the nearest end of a row at that height
proc place_on_row {inst x y} {
  set width [um [[$inst getMaster] getWidth]]
  set best ""
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {$y < [um [$box yMin]] || $y >= [um [$box yMax]]} {
      continue
    }
    set site_width [um [[$row getSite] getWidth]]
    set low [um [$box xMin]]
    set high [expr {[um [$box xMax]] - $width}]
    set left [expr {$low + [snap_down [expr {min(max($x, $low), $high) - $low}] $site_width]}]
    set distance [expr {abs($left - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $left [um [$box yMin]] [$row getOrient] $low $high $site_width]
    }
  }
  if {$best eq ""} {
    fail "no row at the height of the tree's point ([format %.2f $x], [format %.2f $y]) for [$inst getName]"
  }
  lassign $best distance start bottom orient low high site_width
  for {set step 0} {$step < 400} {incr step} {
    set left [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
    if {$left >= $low && $left <= $high && [fixed_cell_at $left $bottom $width] eq ""} {
      place_instance $inst $left $bottom $orient
      return
    }
  }
  fail "no free sites near ([format %.2f $x], [format %.2f $y]) for [$inst getName]"
}

# taps and cells of the tree already placed keep their sites
proc fixed_cell_at {left bottom width} {
  set low [dbu $left]
  set high [dbu [expr {$left + $width}]]
  set row [dbu $bottom]
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] == $row && [$box xMin] < $high && [$box xMax] > $low} {
      return $inst
    }
  }
  return ""
}

proc htree_cell {name x y} {
  global htree_buffer
  set master [[ord::get_db] findMaster $htree_buffer]
  set inst [odb::dbInst_create [block] $master $name]
  place_on_row $inst $x $y
  return $inst
}

proc inputs {cells} {
  return [lmap cell $cells {$cell findITerm A}]
}

proc htree_net {name driver loads} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  return $net
}

# points
set clock_net [[block] findNet clk]
set clock_port [[block] findBTerm clk]
set die [[block] getDieArea]
set center_x [expr {[um [$die xMax]] / 2.0}]
set center_y [expr {[um [$die yMax]] / 2.0}]
set pin_y [um [[$clock_port getBBox] yMax]]

set partition_pins {}
foreach inst [instances_of $group_master] {
  lappend partition_pins [$inst getName] [$inst findITerm clk]
}
set branch_y {}
set tap_reach 0.0
foreach {name iterm} $partition_pins {
  lassign [pin_center $iterm] x y
  dict set branch_y [expr {$y > $center_y ? "north" : "south"}] $y
  set tap_reach [expr {max($tap_reach, abs($center_x - $x))}]
}
if {[dict size $branch_y] != 2} {
  fail "the partitions' clock pins do not lie in two rows"
}
set branch_length [expr {[dict get $branch_y north] - $center_y}]

# the taps stand just clear of the partitions' halo, each as far from its branch point
set tap_offset [expr {$tap_reach - $spine_halo - 1.0}]

# sinks of the spine
# every sink of clk but the partitions moves to the spine root on its side of the center
set spine_sinks {north {} south {}}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $group_master} {
    $iterm disconnect
    continue
  }
  lassign [pin_center $iterm] x y
  dict lappend spine_sinks [expr {$y > $center_y ? "north" : "south"}] $iterm
  $iterm disconnect
}

# cells
set root [htree_cell htree_root $center_x [expr {$pin_y + 2.0}]]
# the three drivers, the middle branch and its delay cell stand side by side at the center
set cell_width [um [[[ord::get_db] findMaster $htree_buffer] getWidth]]
set drivers {}
foreach branch {north south middle} offset {-1.5 -0.5 0.5} {
  dict set drivers $branch [htree_cell htree_center_$branch [expr {$center_x + $offset * $cell_width}] $center_y]
}
set branches [dict create \
  north [htree_cell htree_branch_north $center_x [dict get $branch_y north]] \
  south [htree_cell htree_branch_south $center_x [dict get $branch_y south]] \
  middle [htree_cell htree_branch_middle [expr {$center_x + 1.5 * $cell_width}] $center_y]]
set middle_delay [htree_cell htree_delay_middle [expr {$center_x + 2.5 * $cell_width}] $center_y]

set taps {}
foreach {name iterm} $partition_pins {
  lassign [pin_center $iterm] x y
  set side [expr {$x < $center_x ? -1 : 1}]
  dict set taps $name [htree_cell htree_tap_$name [expr {$center_x + $side * $tap_offset}] $y]
}
dict set taps spine_north [htree_cell htree_tap_spine_north $center_x [expr {$center_y + $tap_offset}]]
dict set taps spine_south [htree_cell htree_tap_spine_south $center_x [expr {$center_y - $tap_offset}]]

# nets
[$root findITerm A] connect $clock_net
set htree_nets [list [htree_net htree_trunk $root [inputs [dict values $drivers]]]]
set branch_nets {}
foreach branch {north south middle} {
  lappend branch_nets [htree_net htree_to_branch_$branch [dict get $drivers $branch] [inputs [list [dict get $branches $branch]]]]
}
set tap_nets {}
foreach branch {north south} {
  set loads {}
  foreach {name iterm} $partition_pins {
    lassign [pin_center $iterm] x y
    if {($y > $center_y) == ($branch eq "north")} {
      lappend loads [dict get $taps $name]
    }
  }
  lappend tap_nets [htree_net htree_to_taps_$branch [dict get $branches $branch] [inputs $loads]]
}
lappend htree_nets [htree_net htree_to_delay_middle [dict get $branches middle] [inputs [list $middle_delay]]]
lappend tap_nets [htree_net htree_to_taps_middle $middle_delay \
  [inputs [list [dict get $taps spine_north] [dict get $taps spine_south]]]]
lappend htree_nets {*}$branch_nets {*}$tap_nets

set spine_roots {}
foreach {name iterm} $partition_pins {
  htree_net htree_clock_$name [dict get $taps $name] [list $iterm]
}
foreach side {north south} {
  lappend spine_roots [htree_net spine_clock_$side [dict get $taps spine_$side] [dict get $spine_sinks $side]]
}

# the taps of each branch are matched in length, and the whole tree keeps to M6 and M7,
# whose tracks it takes before the signals
foreach {name iterm} $partition_pins {
  lappend htree_nets [$iterm getNet]
}
set htree_net_names [lmap net $htree_nets {$net getName}]
hook_route_layers $htree_net_names $htree_layers
hook_match_lengths [lmap net $tap_nets {$net getName}] $htree_match_tolerance
foreach inst [concat [list $root $middle_delay] [dict values $drivers] [dict values $branches] [dict values $taps]] {
  set_dont_touch [$inst getName]
}

# the taps are the tap cells' inputs, which the tap report and flat timing read
set tap_pins [lmap name [dict keys $taps] {string cat htree_tap_$name/A}]
set stream [open $build_dir/htree.txt w]
puts $stream [join $tap_pins "\n"]
close $stream
puts [format "H-tree: trunk %.1f um, branches %.1f um, taps %.1f um, %d spine sinks north and %d south" \
  [expr {$center_y - $pin_y}] $branch_length $tap_offset \
  [llength [dict get $spine_sinks north]] [llength [dict get $spine_sinks south]]]
