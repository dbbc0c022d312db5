source flow/fxs_top/setup.tcl

read_timing slow

switch $::env(FLOW_STEP) {
  swap {
    open_stage 1_floorplan
    swap_scan_flops $unscanned_flops
    report_utilization "scan flops"
    save_stage 2_scan_swap
  }
  stitch {
    open_stage 4_global_place
    stitch_scan $scan_domains $scan_edge $scan_enable $sync_first_stage \
      $scan_enable_buffer $scan_enable_fanout $build_dir/scan_chains.txt
    build_enable_tree test_mode [gate_test_enables test_mode] $scan_enable_buffer $scan_enable_fanout
    global_connect
    save_stage 5_scan_stitch
  }
  default {
    fail "unknown scan step $::env(FLOW_STEP)"
  }
}
