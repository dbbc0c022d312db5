source flow/fxs_top/setup.tcl

read_physical
read_timing slow
read_verilog $netlist
link_design $level

# die from the partitions
# the partitions stand at the core's edges. the pin placer leaves out any stretch of
# die edge that a block touches, so the core keeps a margin all round
set group [[ord::get_db] findMaster $group_master]
set group_width [um [$group getWidth]]
set group_height [um [$group getHeight]]
set spine [snap_up $spine_width $width_step]
set die_width [expr {2 * ($group_width + $core_margin) + $spine}]
# one row more than the blocks need, because the core ends on a whole row and place_macro
# moves each block up by a few nanometres onto the tracks
set row_height 0.27
set die_height [expr {2 * ($group_height + $core_margin) + $channel_height + $row_height}]
puts [format "die %.3f x %.3f um, spine %.3f um, partitions %.3f x %.3f um" \
  $die_width $die_height $spine $group_width $group_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions
# the west column is placed R0 and the east column mirrored, so that every partition
# has its pins on the spine side
set west $core_margin
set south $core_margin
set east [expr {$core_margin + $group_width + $spine}]
set north [expr {$core_margin + $group_height + $channel_height}]
set corners [dict create u_group0 [list $west $south] u_group1 [list $east $south] \
  u_group2 [list $west $north] u_group3 [list $east $north]]
foreach {name orient} $partitions {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $group_master} {
    fail "no partition $name of $group_master"
  }
  place_block $inst {*}[dict get $corners $name] $orient
}

# pacing memories
# both stand against the west side of the spine in its lower half, pins east, so that
# the pacing loop sits between them and the credit pins. a gap of four rows keeps the
# upper memory's lowest pin clear of the lower memory's outline
set ram_gap 1.08
set rams [instances_of $ram_master]
if {[llength $rams] != 2} {
  fail "expected 2 memories of $ram_master, found [llength $rams]"
}
set ram [[ord::get_db] findMaster $ram_master]
set ram_height [um [$ram getHeight]]
set ram_left [expr {$west + $group_width + $spine_halo}]
set ram_bottom [snap_down [expr {$south + $group_height / 4.0}] 0.27]
foreach inst $rams {
  place_block $inst $ram_left $ram_bottom MY
  set ram_bottom [expr {$ram_bottom + $ram_height + $ram_gap}]
}

# keep-outs and taps
# the x halo leaves a strip without cells along every pin edge of the spine, for the
# wires into the partitions and memories. the y halo covers the row channel, which
# then holds no cells, and its tracks carry the west pins to the spine
if {$channel_height > 2 * $channel_halo} {
  fail "the row channel is wider than the halos that clear it"
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $spine_halo -halo_width_y $channel_halo -row_min_width $min_row_width

# pins
proc bits {name first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

proc switch_pins {group} {
  set first [expr {4 * $group}]
  return [concat [bits sw_valid $first 4] [bits sw_client [expr {7 * $first}] 28] \
    [bits sw_block [expr {66 * $first}] 264] [bits sw_credit_valid $first 4] \
    [bits sw_credit_client [expr {7 * $first}] 28] [bits sw_credit_count [expr {12 * $first}] 48]]
}

proc pcs_pins {group} {
  set first [expr {4 * $group}]
  return [concat [bits pcs_block [expr {66 * $first}] 264] [bits pcs_ready $first 4]]
}

proc scan_pins {first count} {
  set names {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend names "scan_in\[$index\]" "scan_out\[$index\]"
  }
  return $names
}

set center [expr {$die_width / 2.0}]
set half_span [expr {$edge_pin_span / 2.0}]
set west_edge [expr {$center - $half_span}]
set east_edge [expr {$center + $half_span}]
set clock_gap 0.5

set_io_pin_constraint -pin_names [concat [switch_pins 0] [switch_pins 2]] \
  -region bottom:$west_edge-[expr {$center - $clock_gap}]
set_io_pin_constraint -pin_names [concat [switch_pins 1] [switch_pins 3]] \
  -region bottom:[expr {$center + $clock_gap}]-$east_edge
set_io_pin_constraint -pin_names [concat [pcs_pins 0] [pcs_pins 2]] -region top:$west_edge-$center
set_io_pin_constraint -pin_names [concat [pcs_pins 1] [pcs_pins 3]] -region top:$center-$east_edge

set west_rest [concat [scan_pins 0 4] [scan_pins 8 16] [scan_pins 40 16] rst_n]
set east_rest [concat [scan_pins 4 4] [scan_pins 24 16] [scan_pins 56 16] scan_en test_mode]
set_io_pin_constraint -pin_names $west_rest \
  -region bottom:[expr {$west_edge - $side_pin_span}]-$west_edge
set_io_pin_constraint -pin_names $east_rest \
  -region bottom:$east_edge-[expr {$east_edge + $side_pin_span}]

set sideband {pclk presetn}
foreach bterm [[block] getBTerms] {
  if {[string match rx_* [$bterm getName]] || [string match apb_* [$bterm getName]]} {
    lappend sideband [$bterm getName]
  }
}
set channel_middle [expr {($south + $group_height + $north) / 2.0}]
set_io_pin_constraint -pin_names $sideband \
  -region left:[expr {$channel_middle - $west_pin_span / 2.0}]-[expr {$channel_middle + $west_pin_span / 2.0}]

place_pin -pin_name clk -layer $vertical_pin_layers -location [list $center 0] \
  -pin_size {0.032 0.32} -force_to_die_boundary

# pins stand on every other track, since vias on neighbouring tracks break the cut
# spacing at the die edge
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers \
  -min_distance 2 -min_distance_in_tracks

report_utilization floorplan
save_stage 1_floorplan
