# sign-off sets SDC_MODE to func or shift, the timing views take views, and the flow leaves
# it unset
set mode flow
if {[info exists ::env(SDC_MODE)]} { set mode $::env(SDC_MODE) }
if {$mode eq "shift"} { set clk_period 10000 } else { set clk_period 640 }

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 19 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
if {$mode eq "func"} {
    # scan and test mode are off in functional use
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # shift: every scan flop takes its chain neighbour and every clock gate is open
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # the flow leaves scan_en free, so that the scan paths get hold repair too
    set_case_analysis 0 [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the banks have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# drivers and loads
# a view written with an outside driver would count it into every arc
if {$mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# partition pins
# every pin runs to a spine flop at most 250 um away: 50 ps clock to output, 130 ps of
# repeated wire, 30 ps of OCV between the two trees, 19 ps of uncertainty and 50 ps of
# margin give 280 ps outside, in either direction. the separate tree branches leave 45 ps
# of OCV for hold, so an input changes no sooner than 40 ps after the edge and an output
# must hold 50 ps after it.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 280 $inputs
set_input_delay {*}$outside -min 40 $inputs
set_output_delay {*}$outside -max 280 [all_outputs]
set_output_delay {*}$outside -min -50 [all_outputs]

# scan enable in the flow
if {$mode eq "flow"} {
    # scan_en is 0 in functional use and moves only between shift cycles of 10 ns, which
    # mode shift times; the flow keeps its hold check, so that the shift paths get hold repair
    set_false_path -setup -from [get_ports scan_en]
}
