# static drop of the top's grid under its macros' currents alone, to compare grids
# before a layout is finished. the partitions and the pacing memories draw the power that
# the last sign-off run measured (IR_PROBE_GROUP_W and IR_PROBE_RAM_W, in watts); the
# standard cells, under a tenth of the top's power, draw nothing here. sign-off's own ir
# check stays the judge: this only ranks grids and shows where the drop builds up
source flow/fxs_top/setup.tcl

set stage $::env(IR_PROBE_STAGE)
set group_w $::env(IR_PROBE_GROUP_W)
set ram_w $::env(IR_PROBE_RAM_W)
open_stage $stage
read_timing typical
source $platform_dir/setRC.tcl
# the platform leaves M8 and M9 without resistance; these are its extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $group_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $group_w
  } elseif {$master eq $ram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power $ram_w
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}

set out $build_dir/ir_probe
file mkdir $out
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$stage.$net.csv
}
