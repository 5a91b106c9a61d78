source flow/settings.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)

set_thread_count $layout_threads
read_corner_views
read_db $flow_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set_dont_use $dont_use

# GLOBAL ROUTE
# Without -allow_congestion, global routing stops with an error while any overflow remains.
global_route -congestion_report_file $flow_dir/6_1_congestion.rpt
estimate_parasitics -global_routing

# The port budgets take their reference register from the clock arrivals on these wires.
read_sdc $sdc_file

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/6_1_congestion_repair.rpt
global_connect
check_placement -verbose

# ANTENNAS
# The platform's LEF states no antenna rules, so this repairs only what the check finds.
if {[check_antennas -report_file $flow_dir/6_1_antennas.rpt] > 0} {
    repair_antennas
    check_antennas -report_file $flow_dir/6_1_antennas.rpt
}

# REPORTS AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance} > $flow_dir/6_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $flow_dir/6_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_1_grt_limits.rpt
write_summary $flow_dir/6_1_grt_summary.txt
write_db $flow_dir/6_1_grt.odb
write_def $flow_dir/6_1_grt.def

# Detailed routing starts only from global routes that nearly meet timing.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "GLOBAL ROUTE setup [format %.1f $setup_wns] ps, hold [format %.1f $hold_wns] ps"
if {$setup_wns < $grt_setup_floor || $hold_wns < 0} {
    error "global route: setup [format %.1f $setup_wns] ps or hold [format %.1f $hold_wns] ps misses the floor"
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_dir/6_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $flow_dir/6_route_antennas.rpt

# CHECKPOINT
# The database goes out before extraction, which would drop the router's patches.
write_db $flow_dir/6_route.odb
write_def $flow_dir/6_route.def

# REPORTS ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_route.spef
read_spef $flow_dir/6_route.spef
read_sdc $sdc_file
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance} > $flow_dir/6_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $flow_dir/6_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_route_limits.rpt
write_summary $flow_dir/6_route_summary.txt
