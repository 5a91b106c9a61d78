source flow/settings.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)
set estimate $::env(HOLD_GAP_ESTIMATE)
set out $::env(HOLD_GAP_OUT)

set_thread_count $layout_threads
read_corner_views

# ESTIMATE
# The global-route checkpoint holds the final netlist, because detailed routing and fill add no
# logic, and its routes. Each repair stage's estimate is made on it and set against extraction.
switch -- $estimate {
    placement {
        read_db $flow_dir/6_1_grt.odb
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        set ::clock_tree_built 1
        read_sdc $sdc_file
    }
    global_route {
        read_db $flow_dir/6_1_grt.odb
        source $platform_dir/setRC.tcl
        set_routing_layers -signal $signal_layers -clock $clock_layers
        estimate_parasitics -global_routing
        set ::clock_tree_built 1
        read_sdc $sdc_file
    }
    extracted {
        read_db $flow_dir/7_final.odb
        read_spef $flow_dir/7_final.spef
        set ::clock_tree_built 1
        read_sdc $sdc_file
    }
    default {
        error "hold_gap: unknown estimate $estimate"
    }
}

# SLACK BY ENDPOINT
report_checks -path_delay min -format end -group_path_count 200000 -endpoint_path_count 1 > $out
puts "HOLD GAP $estimate hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
