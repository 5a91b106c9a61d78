source flow/settings.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(REPORT_STAGE)
set out_dir $::env(REPORT_CASES_DIR)

read_design_views
read_db $flow_dir/$stage.odb
read_sdc $sdc_file

# ONE UNCONSTRAINED ENDPOINT
# An output without its delay is the one endpoint that no path constrains.
unset_output_delay -clock core_clk -max [get_ports axi_arvalid]
unset_output_delay -clock core_clk -min [get_ports axi_arvalid]
check_setup -verbose > $out_dir/${stage}_setup_one.rpt

# AN INPUT WITHOUT ITS DELAY
# Reading the constraints again puts the output delay back.
read_sdc $sdc_file
unset_input_delay -clock core_clk -max [get_ports iotlb_req_valid]
unset_input_delay -clock core_clk -min [get_ports iotlb_req_valid]
check_setup -verbose > $out_dir/${stage}_setup_input.rpt

# UNCLOCKED REGISTERS
# The 32 valid bits behind one clock gate of the guest paging-structure cache lose their clock.
read_sdc $sdc_file
set_disable_timing [get_cells {u_gpsc.g_valid\[0\].u_gate.u_icg}]
check_setup -verbose > $out_dir/${stage}_setup_unclocked.rpt
