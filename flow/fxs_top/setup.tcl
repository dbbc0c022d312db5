set level fxs_top
source flow/lib/common.tcl
source flow/lib/scan.tcl

# inputs
set build_dir build/$level
set group_dir build/fxs_group
set netlist $build_dir/synth.v
set sdc_file constraints/$level.sdc
apply_environment {build_dir FLOW_BUILD_DIR group_dir FLOW_GROUP_DIR netlist FLOW_NETLIST
  sdc_file FLOW_SDC}

# macros
set group_master fxs_group
set ram_master fakeram7_128x64
set ram_lib $platform_dir/lib/NLDM/$ram_master.lib
set group_views $group_dir/views
set macro_lefs [list $group_views/$group_master.lef $platform_dir/lef/$ram_master.lef]
set macro_libs [dict create \
  slow [list $group_views/${group_master}_slow.lib $ram_lib] \
  typical [list $group_views/${group_master}_typical.lib $ram_lib] \
  fast [list $group_views/${group_master}_fast.lib $ram_lib]]

# floorplan
set partitions {u_group0 R0 u_group1 MY u_group2 R0 u_group3 MY}
set spine_width 70.0
set channel_height 12.0
set core_margin 1.08
set width_step 1.728
set spine_halo 4.0
set channel_halo 6.0

# pins and layers
set edge_pin_span 220.0
set side_pin_span 14.0
set west_pin_span 60.0
set horizontal_pin_layers M6
set vertical_pin_layers M7
set signal_layers M2-M7
set signal_rc_layers {M4 M5 M6 M7}
set clock_layers M4-M7
set supply_pin_layer M9

# scan
set scan_domains {clk {0 1 2 3 4 5 6} pclk {7}}
set scan_edge bottom
set scan_enable scan_en
set scan_enable_fanout 24
set sync_first_stage {*.stage1*}
set unscanned_flops {u_*reset_sync.stage* u_preset_sync.stage*}

# placement
set density_step 0.08
set density_floor 0.5

# picture
set picture_resolution 0.24

# hold repair
# the repair takes the buffer of most delay for its area, which with the delay cells free
# is an HB cell, about half the area of BUFx2 for the same hold. they are freed for that
# repair alone, since setup repair would take them as slow rebuffers
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold {hold_margin} {
  global hold_delay_cells
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_delay_cells
}

