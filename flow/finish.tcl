source flow/settings.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)

set_thread_count $layout_threads
read_corner_views
read_db $flow_dir/6_route.odb

# FILL
# Every row is filled so that each n-well reaches a tap. Plain fillers only: decap cells
# placed after routing can break spacing to the wires over them.
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $flow_dir/7_final_grid_$net.rpt
}

# CHECKPOINT
write_db $flow_dir/7_final.odb
write_def $flow_dir/7_final.def
write_verilog -remove_cells $filler_cells $flow_dir/7_final.v

# REPORTS ON EXTRACTED WIRES
# The constraints are read once the wires are extracted, so that the port budgets count from
# the clock arrivals on them.
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/7_final.spef
read_spef $flow_dir/7_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance} > $flow_dir/7_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $flow_dir/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $flow_dir/7_final_limits.rpt
write_summary $flow_dir/7_final_summary.txt
