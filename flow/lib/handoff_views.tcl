set level $::env(HANDOFF_LEVEL)
source flow/$level/setup.tcl
source flow/lib/route.tcl
set out $::env(HANDOFF_DIR)

open_stage final
file mkdir $out

# the same cells as the flow's netlist, which leaves out the taps and fillers
write_verilog -include_pwr_gnd -remove_cells [concat [list $tap_cell] $filler_cells] $out/$level.pg.v

# the partition's abstract is the flow's own, so only the top writes one here
if {$level eq "fxs_top"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
