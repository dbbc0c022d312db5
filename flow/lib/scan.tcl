# scan flop swap

proc scan_master_name {master_name} {
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return SDFHx${drive}_$suffix
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc is_storage_cell {master_name} {
  return [regexp {^(DFF|SDF|DHL|DLL)} $master_name]
}

proc replace_master {inst master} {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set placed [$inst isPlaced]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set replacement [odb::dbInst_create [block] $master $name]
  foreach {pin net} $connections {
    [$replacement findITerm $pin] connect $net
  }
  if {$placed} {
    $replacement setOrient $orient
    $replacement setLocation {*}$location
    $replacement setPlacementStatus PLACED
  }
  return $replacement
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# a storage cell without a scan twin is refused unless the level lists it as unscanned
proc swap_scan_flops {unscanned} {
  set db [ord::get_db]
  set swapped 0
  set kept 0
  set refused {}
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_storage_cell $master_name] || [string match SDF* $master_name]} {
      continue
    }
    set scan_name [scan_master_name $master_name]
    if {$scan_name eq "" && [matches_any [$inst getName] $unscanned]} {
      incr kept
      continue
    }
    if {$scan_name eq ""} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      fail "no master $scan_name"
    }
    replace_master $inst $scan_master
    incr swapped
  }
  if {[llength $refused] > 0} {
    fail "[llength $refused] storage cells have no scan flop: [lrange $refused 0 9]"
  }
  puts "swapped $swapped flops for scan flops, left $kept out of scan"
  return $swapped
}

# clock domain of a flop

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set clock_pin [lindex $inputs 0]
    }
    set iterm $clock_pin
  }
  return ""
}

# chain order

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# distance from the pin edge, and position along it
proc edge_coordinates {x y edge} {
  set die [[block] getDieArea]
  switch $edge {
    right {return [list [expr {[um [$die xMax]] - $x}] $y]}
    left {return [list $x $y]}
    bottom {return [list $y $x]}
    top {return [list [expr {[um [$die yMax]] - $y}] $x]}
  }
  fail "unknown pin edge $edge"
}

proc split_even {items parts} {
  set count [llength $items]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {($part * $count) / $parts}]
    set last [expr {(($part + 1) * $count) / $parts - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# each chain takes an equal share of the flops, in a band at right angles to the pin
# edge. it runs out along one half of the band and back along the other, so that both
# ends lie at the pin edge
proc order_chains {flops chain_count edge} {
  set entries {}
  foreach inst $flops {
    lassign [instance_center $inst] x y
    lassign [edge_coordinates $x $y $edge] run across
    lappend entries [list $inst $run $across]
  }
  set bands [split_even [lsort -real -index 2 $entries] $chain_count]
  set chains {}
  foreach band $bands {
    lassign [split_even $band 2] outward inward
    set order {}
    foreach entry [lsort -real -increasing -index 1 $outward] {
      lappend order [lindex $entry 0]
    }
    foreach entry [lsort -real -decreasing -index 1 $inward] {
      lappend order [lindex $entry 0]
    }
    lappend chains $order
  }
  return $chains
}

# no chain ends on a synchronizer's first stage
proc move_last_flop {chain pattern} {
  if {![string match $pattern [[lindex $chain end] getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![string match $pattern [$inst getName]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  fail "every flop of a chain is a synchronizer's first stage"
}

# connections

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc remove_unloaded_tie {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# the netlist holds each scan output at zero, through a port buffer or straight from a
# tie cell. the chain's last flop takes over from the constant
proc drive_scan_output {name net} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set port_net [$bterm getNet]
  set driver "NULL"
  if {$port_net ne "NULL"} {
    set driver [net_driver $port_net]
  }
  if {$driver eq "NULL"} {
    if {$port_net ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $net
    return
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match TIE* $master_name]} {
    $bterm disconnect
    $bterm connect $net
    remove_unloaded_tie $port_net
    return
  }
  if {[string match BUF* $master_name]} {
    set input [$inst findITerm A]
    set constant [$input getNet]
    set source "NULL"
    if {$constant ne "NULL"} {
      set source [net_driver $constant]
    }
    if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
      $input disconnect
      $input connect $net
      remove_unloaded_tie $constant
      return
    }
  }
  fail "$name is driven by logic ([$inst getName]), not by a constant"
}

proc stitch_chain {index chain} {
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] "scan_chain_${index}_$position"]
    incr position
  }
  drive_scan_output "scan_out\[$index\]" $previous
}

# scan enable tree

proc split_by_location {sinks groups} {
  if {$groups <= 1} {
    return [list $sinks]
  }
  set entries {}
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [instance_center [$sink getInst]] x y
    lappend entries [list $sink $x $y]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted {}
  foreach entry [lsort -real -index $axis $entries] {
    lappend sorted [lindex $entry 0]
  }
  set first_groups [expr {$groups / 2}]
  set cut [expr {([llength $sorted] * $first_groups) / $groups}]
  return [concat \
    [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_by_location [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc build_enable_tree {port sinks buffer_name fanout} {
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    fail "no master $buffer_name"
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $fanout} {
    set inputs {}
    set group_index 0
    set groups [expr {([llength $sinks] + $fanout - 1) / $fanout}]
    foreach group [split_by_location $sinks $groups] {
      set name "${port}_tree_l${level}_$group_index"
      # the net takes another name than its buffer, since a flat netlist reader refuses
      # a cell and a wire of one name
      set buffer [odb::dbInst_create [block] $master $name]
      set net [odb::dbNet_create [block] ${name}_out]
      [$buffer findITerm Y] connect $net
      set x 0.0
      set y 0.0
      foreach sink $group {
        $sink disconnect
        $sink connect $net
        lassign [instance_center [$sink getInst]] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
      }
      set count [llength $group]
      $buffer setLocation [dbu [snap_down [expr {$x / $count}] 0.054]] \
        [dbu [snap_down [expr {$y / $count}] 0.27]]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr group_index
      incr buffers
    }
    set sinks $inputs
    incr level
  }
  set net [port_net $port]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  puts "$port drives $buffers buffers in $level levels"
}

# synthesis ties the test enable of the clock gates that it infers low, so their flops
# would not shift: every gate takes test_mode, as the gates of the RTL do
proc gate_test_enables {port} {
  set port_net [port_net $port]
  set sinks {}
  foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net ne "NULL" && $net ne $port_net} {
      $pin disconnect
      remove_unloaded_tie $net
    }
    lappend sinks $pin
  }
  return $sinks
}

# all chains of a level

proc stitch_scan {domains edge enable_port first_stage_pattern buffer_name fanout order_file} {
  set by_domain [dict create]
  foreach clock [dict keys $domains] {
    dict set by_domain $clock {}
  }
  set enables {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $by_domain $clock]} {
      fail "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend by_domain $clock $inst
    lappend enables [$inst findITerm SE]
  }

  set stream [open $order_file w]
  dict for {clock indices} $domains {
    set flops [dict get $by_domain $clock]
    if {[llength $flops] < [llength $indices]} {
      fail "clock $clock has [llength $flops] scan flops for [llength $indices] chains"
    }
    set pins {}
    foreach index $indices {
      set box [[lindex [[[block] findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
      lassign [edge_coordinates [um [$box xMin]] [um [$box yMin]] $edge] run across
      lappend pins [list $index $across]
    }
    set chains [order_chains $flops [llength $indices] $edge]
    foreach pin [lsort -real -index 1 $pins] chain $chains {
      set index [lindex $pin 0]
      set chain [move_last_flop $chain $first_stage_pattern]
      stitch_chain $index $chain
      puts $stream "chain $index clock $clock length [llength $chain] scan_in\[$index\] scan_out\[$index\]"
      foreach inst $chain {
        puts $stream "  [string map {\\ {}} [$inst getName]]"
      }
      puts "chain $index on $clock: [llength $chain] flops"
    }
  }
  close $stream

  build_enable_tree $enable_port $enables $buffer_name $fanout
}
