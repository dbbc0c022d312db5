source flow/fxs_top/setup.tcl
source flow/lib/route.tcl

read_timing_corners
open_stage 9_eco
read_constraints_after_tree

# fill and checks
filler_placement $filler_cells
global_connect
check_physical
check_routed [report_file 9_final.drc.rpt]

# the database and DEF are written ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat [list $tap_cell] $filler_cells] $build_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_constraints_after_tree
report_routed_timing 9_final
report_clock_tree 9_final
source flow/fxs_top/taps.tcl
report_taps 9_final
check_constrained 9_final
check_slack $level
report_utilization "final"

# the budgets' reference registers on these wires, which flat timing takes over
set stream [open $build_dir/clock_reference.txt w]
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4} {
    fail "no reference register for $clock"
  }
  puts $stream "$clock [string map {\[ \\\[ \] \\\]} [get_full_name [lindex $words end]]]"
}
close $stream

# hand-off
write_sdc $build_dir/final.sdc
set kit_layouts [lsort [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]]
hook_write_gds $build_dir/final.gds $platform_dir/KLayout/asap7.lyt \
  [concat $kit_layouts [list $group_dir/final.gds]] {fake.*}
# the writer joins cells of one name from the kit's GDS and the partition's by adding
# their shapes, which drew the kit cells and the shared via cells twice and the partition
# unlike its own GDS (sign-off's lvs and drc, release1). each is put back to one
# definition, and a via cell that the top defines otherwise gets a cell of its own
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python scripts/gds_dedupe.py $build_dir/final.gds --kit {*}$kit_layouts \
  --partition $group_dir/final.gds --partition-cell $group_master]
