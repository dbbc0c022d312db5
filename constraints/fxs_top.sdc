# sign-off sets SDC_MODE to func or shift, and the flow leaves it unset
set mode flow
if {[info exists ::env(SDC_MODE)]} { set mode $::env(SDC_MODE) }
if {$mode eq "shift"} { set clk_period 10000 } else { set clk_period 640 }

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 19 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 19 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# test mode
if {$mode eq "func"} {
    # scan and test mode are off in functional use
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # shift: every scan flop takes its chain neighbour, every clock gate is open and the
    # reset synchronizers are bypassed
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # the flow leaves scan_en free, so that the scan paths get hold repair too
    set_case_analysis 0 [get_ports test_mode]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memory has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# flat timing over both levels names the top's own reference registers, since the
# partitions' registers would pull the mean there (10 ps earlier at FF)
if {[info exists ::env(CLK_REFERENCE_PIN)]} {
    set clk_outside [list -clock clk -reference_pin [get_pins $::env(CLK_REFERENCE_PIN)]]
    set pclk_outside [list -clock pclk -reference_pin [get_pins $::env(PCLK_REFERENCE_PIN)]]
} else {
    set clk_outside [at_mean_arrival clk]
    set pclk_outside [at_mean_arrival pclk]
}

# the route stage repairs with FLOW_PORT_MARGIN ps more outside the clk ports. the budgets
# count from the register nearest the mean clock arrival, which is picked on the wires at
# hand, and sign-off's pick on its own extraction came 9 ps later than the router's
set port_margin 0
if {[info exists ::env(FLOW_PORT_MARGIN)]} { set port_margin $::env(FLOW_PORT_MARGIN) }

# switch, south
set switch_in [get_ports {sw_valid* sw_client* sw_block*}]
set switch_out [get_ports {sw_credit_valid* sw_credit_client* sw_credit_count*}]
set_input_delay {*}$clk_outside -max [expr {290 + $port_margin}] $switch_in
set_input_delay {*}$clk_outside -min 0 $switch_in
set_output_delay {*}$clk_outside -max [expr {290 + $port_margin}] $switch_out
set_output_delay {*}$clk_outside -min 0 $switch_out

# pcs, north
set_input_delay {*}$clk_outside -max [expr {256 + $port_margin}] [get_ports pcs_ready*]
set_input_delay {*}$clk_outside -min 0 [get_ports pcs_ready*]
set_output_delay {*}$clk_outside -max [expr {256 + $port_margin}] [get_ports pcs_block*]
set_output_delay {*}$clk_outside -min 0 [get_ports pcs_block*]

# receive shim sideband, west
set_input_delay {*}$clk_outside -max [expr {352 + $port_margin}] [get_ports rx_*]
set_input_delay {*}$clk_outside -min 0 [get_ports rx_*]

# apb, west
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max 5000 $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# apb bridge between the clocks
# the request and the acknowledge cross through two-flop synchronizers, and the words that
# they qualify are held for several cycles of the capturing clock, so each of these paths
# is bounded by one clk period and has no hold check
set into_clk [get_cells {u_apb_bridge.u_request_sync.stage1* u_apb_bridge.write* u_apb_bridge.addr[*]* u_apb_bridge.wdata[*]*}]
set into_pclk [get_cells {u_apb_bridge.u_ack_sync.stage1* u_apb_bridge.apb_prdata[*]* u_apb_bridge.apb_pslverr*}]
# request, address, write data and direction into clk
set_max_delay 640 -ignore_clock_latency -from [get_clocks pclk] -to $into_clk
# held and synchronized, so no hold check
set_false_path -hold -from [get_clocks pclk] -to $into_clk
# acknowledge, read data and error into pclk
set_max_delay 640 -ignore_clock_latency -from [get_clocks clk] -to $into_pclk
# held and synchronized, so no hold check
set_false_path -hold -from [get_clocks clk] -to $into_pclk

# test ports
# the tester drives and reads them a fifth of the period from the edge while it shifts.
# in functional use the chains are not read, and the ports keep a twentieth of the period
if {$mode eq "shift"} {
    set clk_test_budget [expr {$clk_period / 5}]
    set pclk_test_budget 2000
} else {
    set clk_test_budget [expr {$clk_period / 20}]
    set pclk_test_budget 500
}
set_input_delay {*}$clk_outside -max $clk_test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode}]
if {$mode eq "flow"} {
    # scan_en changes only while the clocks stand still, so the flow times it into clk alone
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
    # it is 0 in functional use and moves only between shift cycles of 10 ns, which mode
    # shift times; the flow keeps its hold check, so that the shift paths get hold repair
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk]
}
# chain 7 holds the pclk flops
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 72} {incr chain} {
    if {$chain == 7} continue
    lappend clk_scan_in scan_in[$chain]
    lappend clk_scan_out scan_out[$chain]
}
set_input_delay {*}$clk_outside -max $clk_test_budget [get_ports $clk_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$clk_outside -max $clk_test_budget [get_ports $clk_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$pclk_outside -max $pclk_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max $pclk_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]

# resets
if {$mode eq "shift"} {
    # the tester holds both resets inactive while it shifts
    set_case_analysis 1 [get_ports {rst_n presetn}]
} else {
    # both resets are asserted asynchronously, and in functional use they reach only the
    # clear pins of their synchronizers, whose outputs are registered or pass assertion
    # and release on at an edge, so the block times both from there
    set_max_delay 640 -ignore_clock_latency -from [get_ports {rst_n presetn}]
    # no hold check on an asynchronous assertion
    set_false_path -hold -from [get_ports {rst_n presetn}]
}
