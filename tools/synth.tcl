set top $::env(SYNTH_TOP)
set folder $::env(SYNTH_DIR)
file mkdir $folder
set_thread_count $::env(SYNTH_THREADS)

# libraries
# the first file sets the units (ps and fF), so the macros' views, in ns and pF, come last
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

# cells
# flops without a scan twin can't be swapped after the floorplan, and scan flops come in only then
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# registers
# every register of the RTL keeps its name and polarity, so that sign-off's register-by-register
# comparison and the scan swap find them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_memory_limit 65536

# design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) { lappend blackboxes -blackbox $module }
set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
# port budgets count from the mean clock arrival at the registers, as with a zero latency here.
# without it an output would lose the whole estimated tree
set_clock_latency 0 [all_clocks]

# clock gates
# a gate whose enable is constant would be dropped, and the tree's structure with it
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} { set_dont_touch $gates }

# enables of eight bits or more become clock gates, which replace a load mux on every flop
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# build
synthesize -stages $folder/stages
write_netlist $::env(SYNTH_NETLIST)

# reports
report_results > $folder/results.txt
report_cell_usage > $folder/cells.txt
report_estimate -path_count 4 > $folder/estimate.txt
report_checks -path_count 20 > $folder/paths.txt

# counts
set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 ties 0 logic 0 macros 0 \
    cell_area 0.0 macro_area 0.0 lvt 0 rvt 0 slvt 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        # a black box
        dict incr counts macros
        continue
    }
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match {DFF*} $master] || [string match {SDF*} $master]} {
        dict incr counts flops
    } elseif {[string match {ICG*} $master]} {
        dict incr counts clock_gates
    } elseif {[string match {TIE*} $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict incr counts buffers
        dict incr counts logic
    } else {
        dict incr counts logic
    }
    switch -glob $master {
        *_ASAP7_75t_SL { dict incr counts slvt }
        *_ASAP7_75t_L { dict incr counts lvt }
        *_ASAP7_75t_R { dict incr counts rvt }
    }
}
set file [open $folder/counts.tsv w]
dict for {name value} $counts { puts $file "$name\t$value" }
close $file
