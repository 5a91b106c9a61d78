# Made from constraints/ptw.sdc for mode shift by flow/views_sdc.tcl on the routed layout.

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
# The trees are built, so clocks are propagated. Each port budget counts from the
# register whose clock arrival lies nearest the mean at SS and FF.
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Shift mode: scan enable high opens every clock gate and selects the chain inputs.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test mode is held high through a test, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# PORT BUDGETS
# IOTLB, west
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -max 450 [get_ports -filter {direction == input} iotlb_*]
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -min 0 [get_ports -filter {direction == input} iotlb_*]
set_output_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -max 500 [get_ports -filter {direction == output} iotlb_*]
set_output_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -min 0 [get_ports -filter {direction == output} iotlb_*]

# AXI read master, south
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -max 650 [get_ports -filter {direction == input} axi_*]
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -min 0 [get_ports -filter {direction == input} axi_*]
set_output_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -max 650 [get_ports -filter {direction == output} axi_*]
set_output_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -min 0 [get_ports -filter {direction == output} axi_*]

# Invalidation queue, north
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -max 550 [get_ports -filter {direction == input} inv_*]
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -min 0 [get_ports -filter {direction == input} inv_*]
set_output_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -max 550 [get_ports -filter {direction == output} inv_*]
set_output_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -min 0 [get_ports -filter {direction == output} inv_*]

# Register port, north, on cfg_clk
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -max 4000 [get_ports -filter {direction == input} reg_*]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -min 0 [get_ports -filter {direction == input} reg_*]
set_output_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -max 4000 [get_ports -filter {direction == output} reg_*]
set_output_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -min 0 [get_ports -filter {direction == output} reg_*]

# Scan, north: chains 0 to 6 on core_clk, chain 7 on cfg_clk
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -max 4000 [get_ports {scan_in[7]}]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -max 4000 [get_ports {scan_out[7]}]
set_output_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_out[7]}]
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -max 4000 [get_ports scan_en]
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -min 0 [get_ports scan_en]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -max 4000 -add_delay [get_ports scan_en]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -min 0 -add_delay [get_ports scan_en]
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -max 4000 [get_ports test_mode]
set_input_delay -clock core_clk -reference_pin [get_pins {u_walk.g_ctx[9].killed$_DFF_P_/CLK}] -min 0 [get_ports test_mode]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -max 4000 -add_delay [get_ports test_mode]
set_input_delay -clock cfg_clk -reference_pin [get_pins {u_regs.cfg_send_req$_DFFE_PP_/CLK}] -min 0 -add_delay [get_ports test_mode]

# CROSSINGS
# The configuration bus and its request cross from cfg_clk through two-flop synchronizers.
# Bounding the paths to one core period keeps every bit ahead of the synchronized request.
set_max_delay -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk] 10000
# The crossing has no common edge, so its hold check means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# The acknowledge, counters and fault records cross back from core_clk the same way.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk] 10000
# The crossing has no common edge, so its hold check means nothing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# RESETS
# core_rst_n is asynchronous. It reaches the reset synchronizer and gates the core ready
# and valid outputs, so its paths are bounded by one core period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 10000
# An asynchronous input has no edge to hold against.
set_false_path -hold -from [get_ports core_rst_n]

# cfg_rst_n is asynchronous. It reaches the cfg reset synchronizer and gates reg_ack.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 10000
# An asynchronous input has no edge to hold against.
set_false_path -hold -from [get_ports cfg_rst_n]
