source flow/fxs_top/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl

read_timing_corners
open_stage 8_route

# timing on the router's extraction, as the final stage reads it
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/9_eco.spef
read_spef $build_dir/9_eco.spef
read_constraints_after_tree

# sign-off read the switch input sw_block[776] 4.1 ps worse in hold than this extraction
# did (-0.3 ps against +3.7, rec15), so every hold path under 8 ps is taken up to it
hold_flavor_eco 8.0 20.0 [report_file 9_eco.rpt]
report_routed_timing 9_eco
save_stage 9_eco
