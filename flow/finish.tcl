source flow/settings.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)

set_thread_count $layout_threads
read_corner_views
read_db $flow_dir/6_route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set_dont_use $dont_use
set block [ord::get_db_block]

# HOLD ON EXTRACTED WIRES
# Global-route estimates overstate the wire of a few port nets by up to 27 ps (axi_rid[0] to
# u_axi.cap_id[0] on route-06 and route-07), which hides their hold misses from the repair at
# global route. They are repaired here on the extracted wires, and only the nets that the
# repair or legalization touches are routed again.
read_spef $flow_dir/6_route.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set repair_options {}
run_hook route_hold
set count [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $extracted_hold_margin {*}$repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/7_hold_congestion.rpt
check_placement -verbose
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {![dict exists $places $name] || [dict get $places $name] ne [concat [[$iterm getInst] getLocation] [[$iterm getInst] getOrient]]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
            break
        }
    }
}
puts "HOLD ON EXTRACTED WIRES: [expr {[llength [$block getInsts]] - $count}] cells added, $rerouted nets routed again"
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $flow_dir/7_final_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $flow_dir/7_final_antennas.rpt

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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/7_final.spef
read_spef $flow_dir/7_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance} > $flow_dir/7_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $flow_dir/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $flow_dir/7_final_limits.rpt
write_summary $flow_dir/7_final_summary.txt
