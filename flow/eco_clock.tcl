# Clock figures of the late change's new flops at one corner, with that corner's views alone
# loaded (CLOCK_CORNER: TT, the default, SS or FF): each flop's clock pin slew and arrival against
# its walk context's flops, the net of the clock that it takes (sinks, worst sink slew), and the
# other leaves under the same tree buffer. CLOCK_DIR is the layout folder read (7_final.odb and
# 7_final.spef); CLOCK_LEAVES, if set, names the leaves to report instead of the new flops' (for
# the same leaves on the base). Writes CLOCK_OUT.
source flow/settings.tcl
source flow/common.tcl
set dir $::env(CLOCK_DIR)
set out_file $::env(CLOCK_OUT)
set corner TT
if {[info exists ::env(CLOCK_CORNER)] && $::env(CLOCK_CORNER) ne ""} {
    set corner $::env(CLOCK_CORNER)
}
set corner_libs [pick_libraries [corner_libraries $corner]]
if {[llength $corner_libs] == 0} {
    error "eco_clock: no views of corner $corner"
}
foreach lib [concat $corner_libs $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $dir/7_final.odb
read_spef $dir/7_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file

proc ps {value} {
    format %.1f $value
}

proc leaf_line {net_name} {
    set net [get_nets $net_name]
    if {$net eq ""} {
        error "eco_clock: no net $net_name"
    }
    set sinks 0
    set worst 0.0
    set driver ""
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver [get_full_name $pin]
            continue
        }
        incr sinks
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return "leaf $net_name driver $driver sinks $sinks worst_sink_slew_ps [ps $worst]"
}

set out [open $out_file w]
set leaves {}
if {[info exists ::env(CLOCK_LEAVES)] && $::env(CLOCK_LEAVES) ne ""} {
    set leaves $::env(CLOCK_LEAVES)
} else {
    set flops [get_cells -quiet {u_walk.g_ctx[*].restart*}]
    if {[llength $flops] == 0} {
        error "eco_clock: no new flops in $dir"
    }
    foreach flop $flops {
        set name [get_full_name $flop]
        regexp {g_ctx\[(\d+)\]} $name -> context
        set pin [get_pins $name/CLK]
        set leaf [get_full_name [get_nets -of_objects $pin]]
        set own [get_property $pin arrival_max_rise]
        # The context's flops: its state, pend and killed registers.
        set others [get_pins -quiet "u_walk.g_ctx\\\[$context\\\].state*/CLK u_walk.g_ctx\\\[$context\\\].pend*/CLK u_walk.g_ctx\\\[$context\\\].killed*/CLK"]
        if {[llength $others] == 0} {
            error "eco_clock: no flops of context $context"
        }
        set low 1e9
        set high -1e9
        foreach other $others {
            set arrival [get_property $other arrival_max_rise]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
        }
        puts $out "flop $name context $context leaf $leaf slew_ps [ps [get_property $pin slew_max_rise]] latency_ps [ps $own]\
            context_latency_ps [ps $low] [ps $high] skew_ps [ps [expr {$own - $high}]] [ps [expr {$own - $low}]]"
        lappend leaves $leaf
    }
}
# The other leaves under the tree buffer that drives each leaf.
set siblings {}
foreach leaf [lsort -unique $leaves] {
    foreach pin [get_pins -of_objects [get_nets $leaf]] {
        if {[get_property $pin direction] ne "output"} continue
        set input [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/A]
        if {$input eq ""} continue
        foreach other [get_pins -of_objects [get_nets -of_objects $input]] {
            if {[get_property $other direction] ne "input"} continue
            set output [get_pins -quiet [get_full_name [get_cells -of_objects $other]]/Y]
            if {$output ne ""} {
                lappend siblings [get_full_name [get_nets -of_objects $output]]
            }
        }
    }
}
foreach leaf [lsort -unique $leaves] {
    puts $out [leaf_line $leaf]
}
foreach leaf [lsort -unique $siblings] {
    if {$leaf ni $leaves} {
        puts $out "sibling [leaf_line $leaf]"
    }
}
puts $out "corner $corner"
close $out
puts "eco_clock: [llength [lsort -unique $leaves]] leaves at $corner written to $out_file"
