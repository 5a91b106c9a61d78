source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
set flow_dir $::env(FLOW_DIR)

set_thread_count $layout_threads
read_corner_views
read_db $flow_dir/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The macros leave core_clk before the tree is built, so that the builder balances the
# registers alone. Their clock entries join the finished tree through the channel buffers
# below. A walk-cache macro is clocked through its own clock gate, whose clock pin is then its
# entry. The gate moves beside the macro's clock pin on the channel side and takes a stronger
# size, because the library's smallest gate adds about 130 ps to the channel's clock.
proc clock_entry {inst} {
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq ""} {
        return $pin
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm CLK]
        }
    }
    return $pin
}

set macros {}
set clock_entries {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set entry [clock_entry $inst]
    $entry disconnect
    dict set clock_entries [$inst getName] $entry
    set gate [$entry getInst]
    if {$gate eq $inst} continue
    $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set gate_width [microns [[$gate getMaster] getWidth]]
    if {[$inst getOrient] eq "MY"} {
        set gate_x [expr {$pin_x + 1.0}]
    } else {
        set gate_x [expr {$pin_x - 1.0 - $gate_width}]
    }
    place_inst -name [$gate getName] -location [list $gate_x [expr {$pin_y - 0.5}]]
}
detailed_placement

# CLOCK TREES
# core_clk enters at the west edge and cfg_clk at the north edge. Each gets its own tree.
set tree_options {}
run_hook cts_tree
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
set register_mean [mean_clock_arrival core_clk slow]

# SRAM CHANNELS
# Each channel's macros face it with their pins, so the clock pins lie along its upper end:
# a pair of ways in the band, and the eight walk-cache macros in their own channel.
set channels {}
foreach master $macro_masters {
    set columns {}
    foreach inst [macros_of $master] {
        dict lappend columns [$inst getOrient] $inst
    }
    set west_column [dict get $columns MY]
    set east_column [dict get $columns R0]
    if {$master eq "fakeram_256x128"} {
        set groups [lmap west $west_column east $east_column { list $west $east }]
    } else {
        set groups [list [concat $west_column $east_column]]
    }
    foreach group $groups {
        set west [lindex $group 0]
        set east [lindex $group end]
        set top [tcl::mathfunc::max {*}[lmap inst $group { microns [[$inst getBBox] yMax] }]]
        set left [microns [[$west getBBox] xMax]]
        set right [microns [[$east getBBox] xMin]]
        lappend channels [list $left $right $top $group]
    }
}

# Nets of the core_clk tree ahead of every clock gate that carry the clock upright, each with
# its driver.
proc upright_tree_nets {net inverted} {
    set found {}
    if {!$inverted} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend found [list $net $iterm]
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
        set output [[$iterm getInst] findITerm Y]
        set flips [regexp {INV} [$master getName]]
        lappend found {*}[upright_tree_nets [$output getNet] [expr {$inverted ^ $flips}]]
    }
    return $found
}
set tree_nets [upright_tree_nets [[$block findBTerm core_clk] getNet] 0]

# CHANNEL CLOCK BUFFERS
# One buffer at the upper end of each channel drives its macros' clock pins, and hangs on
# the tree net that brings their mean arrival nearest the registers' mean. Nets are ranked
# by their clock plus the delay that the buffer and its wires add, each micron away priced
# at 0.2 ps, and the first few are tried in place. The delay is measured on the first round
# of tries and the nets ranked again for the second.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

# The macros' clock nets cross the channel on M5 to M7 at five times the least width,
# because a thin wire the height of the walk-cache column alone adds 150 ps.
create_ndr -name sram_clock -width {M5 0.12 M6 0.16 M7 0.16} -spacing {M5 0.12 M6 0.16 M7 0.16}

set channel_index 0
foreach channel $channels {
    lassign $channel left right top group
    set x [expr {($left + $right) / 2.0 - 0.5}]
    set y [expr {$top - 2.0}]
    set name sram_clock_$channel_index
    place_inst -name ${name}_buffer -cell $sram_clock_buffer -location [list $x $y]
    set buffer [$block findInst ${name}_buffer]
    set sram_net [odb::dbNet_create $block $name]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    foreach inst $group {
        [dict get $clock_entries [$inst getName]] connect $sram_net
    }
    assign_ndr -ndr sram_clock -net $name
    set clock_pins [lmap inst $group { get_pins [$inst getName]/clk }]

    set taps {}
    foreach entry $tree_nets {
        lassign $entry net driver
        set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs([microns $driver_x] - $x) + abs([microns $driver_y] - $y)}]
        lappend taps [list $net $arrival $distance]
    }
    set added $sram_clock_delay
    set tried {}
    set best ""
    set best_error 1e9
    foreach round {1 2} {
        set ranked [lsort -real -index 0 [lmap tap $taps {
            lassign $tap net arrival distance
            list [expr {abs($arrival + $added - $register_mean) + 0.2 * $distance}] $net $arrival
        }]]
        set delays {}
        set count 0
        foreach entry $ranked {
            lassign $entry cost net arrival
            if {$net in $tried} continue
            if {[incr count] > $sram_clock_trials / 2} break
            lappend tried $net
            [$buffer findITerm A] connect $net
            estimate_parasitics -placement
            set sram_mean [mean_arrival $clock_pins]
            lappend delays [expr {$sram_mean - $arrival}]
            set error [expr {abs($sram_mean - $register_mean)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
            }
            [$buffer findITerm A] disconnect
        }
        set added [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
    [$buffer findITerm A] connect $best
    set_dont_touch [get_cells ${name}_buffer]
    puts "CLOCK channel $channel_index: [llength $group] macros on [$best getName],\
          [format %.0f $added] ps behind it, mean arrival off the registers' by [format %.1f $best_error] ps"
    incr channel_index
}

# SCAN ENABLE TREE
# scan_en is held constant in both modes, so the router's repairs take its nets for ideal,
# leave their slew alone and size their buffers down, while sign-off times the real edge.
# The tree is repaired here with scan_en free, and its buffers are then kept as they are.
rebuild_buffer_tree scan_en $scan_enable_buffer $scan_enable_fanout $scan_enable_branch $scan_enable_branches
detailed_placement
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $scan_enable_slew_margin
lassign [fanout_behind_buffers [$block findNet scan_en]] scan_enable_loads scan_enable_buffers
set_dont_touch [get_cells [lmap buffer $scan_enable_buffers { $buffer getName }]]
puts "SCAN scan_en: [llength $scan_enable_buffers] buffers held after repair"
detailed_placement
estimate_parasitics -placement

# SCAN CHAINS BY LEAF
stitch_scan_chains_by_leaf
estimate_parasitics -placement

foreach inst $macros {
    set pin [get_pins [$inst getName]/clk]
    puts "CLOCK [$inst getName]: [format %.1f [get_property $pin arrival_max_rise]] ps, registers\
          [format %.1f $register_mean] ps"
}

# PORT BUDGETS
# Sourced again now that the tree stands, so the port delays count from the mean arrival.
read_sdc $sdc_file

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_clock_skew > $flow_dir/5_cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance} > $flow_dir/5_cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $flow_dir/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/5_cts_limits.rpt
check_setup -verbose > $flow_dir/5_cts_setup.rpt
write_summary $flow_dir/5_cts_summary.txt

# CHECKPOINT
write_db $flow_dir/5_cts.odb
write_def $flow_dir/5_cts.def
