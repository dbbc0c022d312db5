# static drop of the top's grid, to rank grids and to split the drop by layer before a
# sign-off run. it runs in openroad on the level's DEF (the place-and-route tool's own grid
# solver spreads a hardened block's current over every node of its pins, and read a sixth
# of sign-off's drop on the same layout). the partitions draw what their own sign-off run
# measured (IR_PROBE_GROUP_W), the pacing memories the specification's estimate
# (IR_PROBE_RAM_W), and the top's standard cells share IR_PROBE_CELLS_W in proportion to
# their area. the net is fed over its M9 pins. sign-off's own ir check stays the judge:
# this probe decides nothing until it reads within 20% of sign-off's figure on the same
# layout (runs/ records the comparison)
source flow/fxs_top/setup.tcl

set stage $::env(IR_PROBE_STAGE)
set group_w $::env(IR_PROBE_GROUP_W)
set ram_w $::env(IR_PROBE_RAM_W)
set cells_w $::env(IR_PROBE_CELLS_W)
set out $::env(IR_PROBE_OUT)

# no Liberty is read: with it, the solver takes each standard cell's and memory's power
# from timing at a default activity, in place of the power given below
if {[info exists ::env(IR_PROBE_ODB)] && $::env(IR_PROBE_ODB) ne ""} {
  read_db $::env(IR_PROBE_ODB)
} else {
  read_physical
  read_def [expr {[info exists ::env(IR_PROBE_DEF)] ? $::env(IR_PROBE_DEF) : "$build_dir/$stage.def"}]
}

# the solver reads each layer's sheet resistance and each cut's resistance from the
# technology, which the kit's LEF leaves at zero (set_layer_rc sets only the wire model
# of timing). they are taken here from the platform's RC rules: a layer's resistance per
# micron at its minimum width, times that width, and a cut's resistance (kilohms there).
# M8 and M9 have none in those rules: they take M7's sheet resistance
set tech [ord::get_db_tech]
set rc [open $platform_dir/setRC.tcl]
set sheet {}
foreach line [split [read $rc] "\n"] {
  if {[regexp {set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $line -> name r]} {
    set layer [$tech findLayer $name]
    set width [expr {[$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    dict set sheet $name [expr {$r * 1000.0 * $width}]
    $layer setResistance [dict get $sheet $name]
  } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> name r]} {
    [$tech findLayer $name] setResistance [expr {$r * 1000.0}]
  }
}
close $rc
foreach name {M8 M9} {
  [$tech findLayer $name] setResistance [dict get $sheet M7]
}
puts "sheet resistances (ohm/sq): $sheet"

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# by the instance itself: set_pdnsim_inst_power takes a name, and names with dots in
# them (the memories', u_pacing.u_config_ram.u_macro) then miss and keep their Liberty
# power at a default activity
proc probe_power {inst watts} {
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}
set cell_area 0.0
set cells {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $group_master} {
    probe_power $inst $group_w
  } elseif {$name eq $ram_master} {
    probe_power $inst $ram_w
  } elseif {![string match {*FILLER*} $name] && ![string match {*TAP*} $name]
            && ![string match {*DECAP*} $name]} {
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    lappend cells $inst $area
    set cell_area [expr {$cell_area + $area}]
  } else {
    probe_power $inst 0.0
  }
}
foreach {inst area} $cells {
  probe_power $inst [expr {$cells_w * $area / $cell_area}]
}

file mkdir $out
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -enable_em \
    -em_outfile $out/$net.current.csv
  write_pg_spice -net $net $out/$net.sp
}
