source flow/settings.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# With a second corner loaded, the fast model takes the slow clock-to-output times.
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [pick_libraries [corner_libraries $corner]] $macro_libs] {
    read_liberty $lib
}
read_db $flow_dir/7_final.odb
read_spef $views_dir/ptw_$corner.spef
read_sdc $views_dir/ptw_func_model.sdc

# TIMING MODEL
write_timing_model -library_name ptw_$corner -cell_name ptw $views_dir/ptw_$corner.lib

# CLOCK LATENCY
# From the clock port to the clock pins, early and late, with the derates and an ideal edge at
# the port. Registers count without the macros and the clock gates, as for the port budgets.
proc latency_row {clock kind pins} {
    if {![llength $pins]} {
        return ""
    }
    set early {}
    set late {}
    set middle 0.0
    foreach pin $pins {
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        lappend early $min
        lappend late $max
        set middle [expr {$middle + ($min + $max) / 2.0}]
    }
    format "%-10s %-10s %6d %10.1f %10.1f %10.1f" $clock $kind [llength $pins] \
        [tcl::mathfunc::min {*}$early] [expr {$middle / [llength $pins]}] [tcl::mathfunc::max {*}$late]
}

set rows [list [format "%-10s %-10s %6s %10s %10s %10s" clock sinks count early_min mean late_max]]
foreach clock {core_clk cfg_clk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $macro_masters} {
            lappend macros $pin
        } elseif {![string match ICG* $master]} {
            lappend registers $pin
        }
    }
    lappend rows [latency_row $clock registers $registers] [latency_row $clock macros $macros]
}
set channel [open $views_dir/ptw_clock_latency_$corner.txt w]
puts $channel "# Clock latency in ps at $corner, mode func, on the extracted routed layout"
puts $channel [join [lsearch -all -inline -not -exact $rows ""] \n]
close $channel
