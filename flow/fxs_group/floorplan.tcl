source flow/fxs_group/setup.tcl

read_physical
read_timing slow
read_verilog $netlist
link_design $level

# die from the synthesized area
# the width is held to at least twice the span of a row of banks, so that the banks
# stay in the west half
lassign [cell_areas] std_area macro_area
set core_area [expr {($std_area + $macro_area) / $target_utilization}]
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [um [$bank getWidth]]
set bank_height [um [$bank getHeight]]
set bank_pitch [expr {$bank_width + $bank_gap}]
set bank_span [expr {$core_margin + 3 * $bank_pitch + $bank_width / 2.0}]
set die_width [expr {max(sqrt($core_area / $aspect_ratio) + 2 * $core_margin, 2 * $bank_span)}]
set die_width [snap_up $die_width $width_step]
set core_width [expr {$die_width - 2 * $core_margin}]
set die_height [expr {round(($core_area / $core_width + 2 * $core_margin) / $height_step) * $height_step}]
puts [format "die %.3f x %.3f um from %.1f um2 of cells and %.1f um2 of macros" \
  $die_width $die_height $std_area $macro_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# banks
# both rows face their pin edge east, and the south row is turned over so that the
# read data pins of every bank sit next to the channel between the rows
set banks [instances_of $bank_master]
if {[llength $banks] != 8} {
  fail "expected 8 banks of $bank_master, found [llength $banks]"
}
set core [[block] getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

foreach bank [lrange $banks 0 3] column {0 1 2 3} {
  place_block $bank [expr {$core_left + $column * $bank_pitch}] $core_bottom R180
}
foreach bank [lrange $banks 4 7] column {0 1 2 3} {
  place_block $bank [expr {$core_left + $column * $bank_pitch}] \
    [expr {$core_top - $bank_height}] MY
}

# keep-outs and taps
# the row cutter takes one halo for every side and ignores instance halos, so the
# pin-edge gap is given as the x halo. each gap lies between two banks or at the east
# end of a row, and the blockages keep the placer out of it
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_gap -halo_width_y $bank_halo -row_min_width $min_row_width

foreach bank $banks {
  set box [$bank getBBox]
  set left [um [$box xMin]]
  set right [expr {[um [$box xMax]] + $bank_gap}]
  if {[$bank getOrient] eq "R180"} {
    set bottom [um [$box yMin]]
    set top [expr {[um [$box yMax]] + $bank_halo}]
  } else {
    set bottom [expr {[um [$box yMin]] - $bank_halo}]
    set top [um [$box yMax]]
  }
  create_blockage -region [list $left $bottom $right $top]
}

# pins on the spine side
proc lane_pins {lane} {
  set names [list "sw_valid\[$lane\]"]
  for {set bit 0} {$bit < 7} {incr bit} {
    lappend names "sw_client\[[expr {7 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 66} {incr bit} {
    lappend names "sw_block\[[expr {66 * $lane + $bit}]\]"
  }
  return $names
}

proc stream_pins {stream} {
  set names {}
  for {set bit 0} {$bit < 66} {incr bit} {
    lappend names "pcs_block\[[expr {66 * $stream + $bit}]\]"
  }
  lappend names "pcs_ready\[$stream\]"
  return $names
}

# four lanes always, one stream per instance
set switch_pins {}
set pcs_pins {}
for {set index 0} {$index < 4} {incr index} {
  lappend switch_pins {*}[lane_pins $index]
}
set streams 0
while {[[block] findBTerm "pcs_ready\[$streams\]"] ne "NULL"} {
  lappend pcs_pins {*}[stream_pins $streams]
  incr streams
}
set scan_pins {}
for {set index 0} {$index < 16} {incr index} {
  lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
set other_pins {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {![string match sw_* $name] && ![string match pcs_* $name] && ![string match scan_in* $name] &&
      ![string match scan_out* $name] && $name ne "clk"} {
    lappend other_pins $name
  }
}
foreach name [concat $switch_pins $pcs_pins $scan_pins] {
  if {[[block] findBTerm $name] eq "NULL"} {
    fail "no port $name"
  }
}

set edge_low $core_margin
set edge_high [expr {$die_height - $core_margin}]
set middle_count [expr {[llength $other_pins] + [llength $scan_pins] + 1}]
set pin_pitch [expr {($edge_high - $edge_low) / ([llength $switch_pins] + [llength $pcs_pins] + $middle_count)}]
set middle [expr {$die_height / 2.0}]
set middle_low [expr {$middle - $pin_pitch * $middle_count / 2.0}]
set middle_high [expr {$middle + $pin_pitch * $middle_count / 2.0}]

set_io_pin_constraint -pin_names $switch_pins -region right:$edge_low-$middle_low -group -order
set_io_pin_constraint -pin_names $pcs_pins -region right:$middle_high-$edge_high -group -order
set_io_pin_constraint -pin_names $scan_pins -region right:$middle_low-$middle -group -order
set_io_pin_constraint -pin_names $other_pins -region right:$middle_low-$middle_high
place_pin -pin_name clk -layer $pin_layer -location [list $die_width $middle] \
  -pin_size {0.24 0.024} -force_to_die_boundary
place_pins -hor_layers $pin_layer -ver_layers $supply_pin_layer

report_utilization floorplan
save_stage 1_floorplan
