# kit and corner files

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set min_row_width 14
set scan_enable_buffer BUFx4_ASAP7_75t_R

proc corner_libraries {corner} {
  global platform_dir
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {family issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_${issue}.lib*]
    }
  }
  return $files
}

# thread count and overrides from make
proc apply_environment {pairs} {
  set threads 4
  if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
  }
  set_thread_count $threads
  foreach {variable name} $pairs {
    if {[info exists ::env($name)]} {
      uplevel #0 [list set $variable $::env($name)]
    }
  }
}

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

proc block {} {
  return [ord::get_db_block]
}

# loading a level

proc read_physical {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc read_timing {corner} {
  global macro_libs
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  foreach lib [dict get $macro_libs $corner] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global sdc_file platform_dir
  if {![file exists $sdc_file]} {
    fail "no constraints at $sdc_file"
  }
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  # long nets of a top cross the partitions on the upper layers
  global signal_rc_layers
  if {[info exists signal_rc_layers]} {
    set_wire_rc -signal -layers $signal_rc_layers
  }
  # the same cells as in synthesis: weak ones crowd the routing, and these flops have no scan twin
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
}

proc open_stage {stage} {
  global build_dir
  set path $build_dir/$stage.odb
  if {![file exists $path]} {
    fail "stage $stage has not been run ($path)"
  }
  read_db $path
}

proc save_stage {stage} {
  global build_dir
  file mkdir $build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc report_file {name} {
  global build_dir
  file mkdir $build_dir/reports
  return $build_dir/reports/$name
}

# geometry

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc instances_of {master_name} {
  set named {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set found {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend found [lindex $pair 1]
  }
  return $found
}

proc cell_areas {} {
  set std 0.0
  set macro 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $area}]
    } else {
      set std [expr {$std + $area}]
    }
  }
  return [list $std $macro]
}

proc row_area {} {
  set area 0.0
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  return $area
}

# the target density sits a fixed step above the cells' share of the rows, because
# macros and keep-outs take a large part of the core. a sparse level is held to a
# floor, so that its logic stays near the pins it serves
proc placement_density {step floor} {
  lassign [cell_areas] std macro
  return [format %.3f [expr {min(0.95, max($floor, $std / [row_area] + $step))}]]
}

proc report_utilization {label} {
  lassign [cell_areas] std macro
  set core [[block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set text [format "%s: standard cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $label $std $macro $core_area [expr {100.0 * ($std + $macro) / $core_area}]]
  puts $text
  return $text
}

# place_macro moves a block by a few nanometres so that its pins lie on the tracks of
# their layer, where the router can reach them
proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc place_instance {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc repair_ties {} {
  set masters {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^TIE(HI|LO)} [$master getName] -> kind]} {
      dict set masters [$master getName] [expr {$kind eq "HI" ? "H" : "L"}]
    }
  }
  dict for {master pin} $masters {
    repair_tie_fanout $master/$pin
  }
}

# timing

proc report_stage_timing {stage} {
  estimate_parasitics -placement
  set path [report_file $stage.timing.rpt]
  puts "timing after $stage at the slow corner"
  report_wns
  report_tns
  report_wns > $path
  report_tns >> $path
  report_worst_slack -max >> $path
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

# cells legal, every supply net used and no supply pin afloat
proc check_physical {} {
  check_placement
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getITerms]] == 0} {
      fail "supply net [$net getName] reaches no cell"
    }
  }
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
