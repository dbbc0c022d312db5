source flow/fxs_group/setup.tcl

# each corner's view is written in a session of its own. with both corners loaded the
# fast view would take the slow clock-to-output and hide hold misses at the top
set corner $::env(FLOW_CORNER)
read_timing $corner
open_stage final

# the views' constraints leave out set_driving_cell, whose cell would otherwise be
# counted into every arc of the model
set ::env(SDC_MODE) views
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

set views $build_dir/views
file mkdir $views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
