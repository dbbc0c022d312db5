source flow/fxs_top/setup.tcl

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

    repair_ties

    # every port that switches meets a buffer before any logic. the inputs of the west edge,
    # the sideband and the register bus, each feed one capture flop in the spine, and timing
    # repair took out such buffers there, so those are kept as they are
    buffer_ports -inputs -outputs
    set west_inputs [get_ports -filter "direction == input" {rx_* apb_p*}]
    set west_buffers {}
    foreach port $west_inputs {
      foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        lappend west_buffers [get_cells -of_objects $pin]
      }
    }
    if {[llength $west_buffers] != [llength $west_inputs]} {
      fail "[llength $west_buffers] buffers for [llength $west_inputs] inputs of the west edge"
    }
    set_dont_touch $west_buffers
    source flow/fxs_top/ports.tcl
    # the south port buffers stand eight to a micron of the spine's height
    spread_south_port_buffers {sw_*} 8.0
    detailed_placement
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
