# MODE SELECTION
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "ptw.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1250
}
set cfg_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
if {$mode eq "shift"} {
    # Shift mode: scan enable high opens every clock gate and selects the chain inputs.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: test mode is held high through a test, so the reset synchronizers are bypassed.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional mode: scan enable low, clock gates follow their functional enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: test mode low, resets come through their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs carry 10% either way.
foreach macro {fakeram_256x128 fakeram7_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set cfg_arrival [at_mean_arrival cfg_clk]

proc ports_in {pattern} {
    get_ports -filter "direction == input" $pattern
}
proc ports_out {pattern} {
    get_ports -filter "direction == output" $pattern
}

# IOTLB, west
set_input_delay {*}$core_arrival -max 450 [ports_in iotlb_*]
set_input_delay {*}$core_arrival -min 0 [ports_in iotlb_*]
set_output_delay {*}$core_arrival -max 500 [ports_out iotlb_*]
set_output_delay {*}$core_arrival -min 0 [ports_out iotlb_*]

# AXI read master, south
set_input_delay {*}$core_arrival -max 650 [ports_in axi_*]
set_input_delay {*}$core_arrival -min 0 [ports_in axi_*]
set_output_delay {*}$core_arrival -max 650 [ports_out axi_*]
set_output_delay {*}$core_arrival -min 0 [ports_out axi_*]

# Invalidation queue, north
set_input_delay {*}$core_arrival -max 550 [ports_in inv_*]
set_input_delay {*}$core_arrival -min 0 [ports_in inv_*]
set_output_delay {*}$core_arrival -max 550 [ports_out inv_*]
set_output_delay {*}$core_arrival -min 0 [ports_out inv_*]

# Register port, north, on cfg_clk
set_input_delay {*}$cfg_arrival -max 4000 [ports_in reg_*]
set_input_delay {*}$cfg_arrival -min 0 [ports_in reg_*]
set_output_delay {*}$cfg_arrival -max 4000 [ports_out reg_*]
set_output_delay {*}$cfg_arrival -min 0 [ports_out reg_*]

# Scan, north: chains 0 to 6 on core_clk, chain 7 on cfg_clk
set core_scan [expr {0.4 * $core_period}]
set cfg_scan [expr {0.4 * $cfg_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max $core_scan $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_input_delay {*}$cfg_arrival -max $cfg_scan [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_arrival -max $core_scan $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_output_delay {*}$cfg_arrival -max $cfg_scan [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[7]}]
foreach port {scan_en test_mode} {
    set_input_delay {*}$core_arrival -max $core_scan [get_ports $port]
    set_input_delay {*}$core_arrival -min 0 [get_ports $port]
    set_input_delay {*}$cfg_arrival -max $cfg_scan -add_delay [get_ports $port]
    set_input_delay {*}$cfg_arrival -min 0 -add_delay [get_ports $port]
}

# CROSSINGS
set crossing_bound [expr {min($core_period, $cfg_period)}]

# The configuration bus and its request cross from cfg_clk through two-flop synchronizers.
# Bounding the paths to one core period keeps every bit ahead of the synchronized request.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] $crossing_bound
# The crossing has no common edge, so its hold check means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The acknowledge, counters and fault records cross back from core_clk the same way.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] $crossing_bound
# The crossing has no common edge, so its hold check means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# RESETS
# core_rst_n is asynchronous. It reaches the reset synchronizer and gates the core ready
# and valid outputs, so its paths are bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# An asynchronous input has no edge to hold against.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is asynchronous. It reaches the cfg reset synchronizer and gates reg_ack.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] $cfg_period
# An asynchronous input has no edge to hold against.
set_false_path -hold -from [get_ports cfg_rst_n]
