# south port buffers at the height of their track
#
# two thirds of the switch pins stand under the lower partitions, whose M1 to M5 are
# closed, so each of their nets rises on M7 at its pin, crosses the partition on M6 at a
# height of its own and enters the spine. about 500 nets a side take some 50 um of M6
# tracks. the placer puts every port buffer at the foot of the spine, next to the pins,
# and the router then brings the higher nets down the spine again on M7: up to 160 um of
# wire where 60 would do, behind the tester's driver. so each side's buffers are spread
# up the spine's edge, the farthest pin lowest, and the register behind each one follows.
# the legalizer then finds each its nearest free site
proc port_pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# the one buffer between a port and its logic, and the register on its far side
proc port_cells {bterm} {
  set net [$bterm getNet]
  set buffer ""
  set register ""
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} { return {} }
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [[$load getInst] isCore] && $load ne $iterm} {
            set register [$load getInst]
          }
        }
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { return {} }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} { set register [$driver getInst] }
        }
      }
    }
  }
  return [list $buffer $register]
}

proc spread_south_port_buffers {patterns tracks_per_um} {
  set core [[block] getCoreArea]
  set spine_x0 [expr {[[[[block] findInst u_group0] getBBox] xMax] + [dbu $::spine_halo]}]
  set spine_x1 [expr {[[[[block] findInst u_group1] getBBox] xMin] - [dbu $::spine_halo]}]
  set foot [expr {[$core yMin] + [dbu 0.54]}]
  set sides [dict create west {} east {}]
  foreach bterm [[block] getBTerms] {
    if {![matches_any [$bterm getName] $patterns]} continue
    set x [port_pin_x $bterm]
    if {$x < $spine_x0} {
      dict lappend sides west [list [expr {$spine_x0 - $x}] $bterm]
    } elseif {$x > $spine_x1} {
      dict lappend sides east [list [expr {$x - $spine_x1}] $bterm]
    }
  }
  set moved 0
  dict for {side ports} $sides {
    set ports [lsort -real -decreasing -index 0 $ports]
    set step [expr {[dbu 1.0] / $tracks_per_um}]
    set height 0
    foreach entry $ports {
      set cells [port_cells [lindex $entry 1]]
      if {[llength $cells] != 2} {
        fail "port [[lindex $entry 1] getName] has no single buffer"
      }
      lassign $cells buffer register
      set y [expr {int($foot + $height)}]
      if {$side eq "west"} {
        set x [expr {$spine_x0 + [dbu 0.5]}]
        set inward [dbu 2.0]
      } else {
        set x [expr {$spine_x1 - [dbu 0.5] - [[$buffer getMaster] getWidth]}]
        set inward [dbu -2.0]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$register ne "" && ![$register isFixed]} {
        $register setLocation [expr {$x + $inward}] $y
      }
      set height [expr {$height + $step}]
      incr moved
    }
    puts [format "%s side: %d port buffers spread over %.1f um" $side [llength $ports] [um [expr {int($height)}]]]
  }
  return $moved
}
