source flow/fxs_group/setup.tcl

read_timing slow

switch $::env(FLOW_STEP) {
  global {
    open_stage 3_pdn
    read_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_placement -timing_driven -routability_driven \
      -density [placement_density $density_step $density_floor]
    report_utilization "global placement"
    report_stage_timing 4_global_place
    save_stage 4_global_place
  }
  detail {
    open_stage 5_scan_stitch
    read_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # one tie cell for each load: the banks' write masks are tied high, and the repair
    # would otherwise hang 512 buffers behind a single tie cell
    repair_ties

    # every port that switches meets a buffer before any logic
    buffer_ports -inputs -outputs
    estimate_parasitics -placement
    repair_design
    detailed_placement

    # the clock is still ideal, so hold waits for the tree, and a setup miss here is only
    # reported: the stages behind the tree repair it and fail on what is left
    estimate_parasitics -placement
    repair_timing -setup
    detailed_placement
    global_connect
    check_placement -verbose
    report_utilization "detailed placement"
    report_stage_timing 6_detail_place
    check_physical
    save_stage 6_detail_place
    write_verilog -remove_cells [list $tap_cell] $build_dir/6_detail_place.v
  }
  default {
    fail "unknown placement step $::env(FLOW_STEP)"
  }
}
