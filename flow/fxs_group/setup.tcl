set level fxs_group
source flow/lib/common.tcl
source flow/lib/scan.tcl

# inputs
set build_dir build/$level
set netlist $build_dir/synth.v
set sdc_file constraints/$level.sdc
apply_environment {build_dir FLOW_BUILD_DIR netlist FLOW_NETLIST sdc_file FLOW_SDC}

# macros
set bank_master fakeregfile_64x64
set macro_lefs [list $platform_dir/lef/$bank_master.lef]
set bank_lib $platform_dir/lib/NLDM/$bank_master.lib
set macro_libs [dict create slow [list $bank_lib] typical [list $bank_lib] fast [list $bank_lib]]

# floorplan
set target_utilization 0.63
set aspect_ratio [expr {118.0 / 120.0}]
set core_margin 1.08
set width_step 1.728
set height_step 2.16
set bank_gap 8.0
set bank_halo 2.0

# pins and layers
set pin_layer M4
set signal_layers M2-M5
set clock_layers M4-M5
set supply_pin_layer M5

# scan
set scan_domains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_edge right
set scan_enable scan_en
set scan_enable_fanout 24
set sync_first_stage {*.stage1*}
set unscanned_flops {}

# placement
set density_step 0.08
set density_floor 0.5

# picture
set picture_resolution 0.24
