source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)

# TIMER
# The open timer picks the reference registers, as sign-off's does. Through a clock gate that
# scan enable holds open, the router's timer passes the rising edge and this one only the
# falling edge, so in mode shift the router's choice had no rising arrival here and left 140
# endpoints without a check.
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
read_verilog $flow_dir/7_final.v
link_design $design
read_spef -corner slow $views_dir/ptw_SS.spef
read_spef -corner fast $views_dir/ptw_FF.spef

# CLOCK ARRIVALS
# The source constraints are read as the flow reads them after the tree, so that the port
# budgets find their reference registers on the extracted trees at SS and FF together.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file

# RECORDER
# The source runs again in an interpreter of its own, in which every SDC command only writes
# itself out, with variables, expressions, loops and the mode resolved. Object queries are
# written as queries. Sign-off's sdc.tcl is not read there: its two procedures answer from
# this session, with each reference register named.
namespace eval standalone {
    variable items {}
    variable objects {}
    variable notes {}
    variable arrivals {}
    variable propagated 0
    variable sdc_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency
        set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
        set_driving_cell set_drive set_input_transition set_load set_timing_derate
        set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
        set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
        set_max_fanout group_path set_sense current_design
    }
    variable queries {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
        all_clocks all_inputs all_outputs all_registers
    }
}

proc standalone::word {text} {
    variable objects
    if {[regexp "^\x01(\\d+)\x01\$" $text -> index]} {
        return [lindex $objects $index]
    }
    if {[string first "\x01" $text] >= 0} {
        error "views: an object query stands inside a word: $text"
    }
    if {[regexp {^-?\d+\.0+$} $text]} {
        return [regsub {\.0+$} $text ""]
    }
    if {[regexp {^[-\w.:*/+]+$} $text]} {
        return $text
    }
    return [list $text]
}

proc standalone::query {name args} {
    variable objects
    set text "\[[join [concat $name [lmap arg $args { word $arg }]]]\]"
    lappend objects $text
    return "\x01[expr {[llength $objects] - 1}]\x01"
}

proc standalone::command {name args} {
    variable items
    lappend items [list command $name [join [concat $name [lmap arg $args { word $arg }]]]]
    return ""
}

proc standalone::note {index} {
    variable items
    variable notes
    lappend items [list note [lindex $notes $index]]
}

proc standalone::gap {} {
    variable items
    lappend items [list gap]
}

# After the tree at_mean_arrival propagates every clock, and that stands next to the clocks.
proc standalone::arrival {clock} {
    variable arrivals
    variable propagated
    set propagated 1
    if {![dict exists $arrivals $clock]} {
        set words [::at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "views: $clock has no clock arrivals on this layout"
        }
        set pin [::get_full_name [lindex $words $at+1]]
        puts "VIEWS $::mode reference of $clock: $pin"
        dict set arrivals $clock [lreplace $words $at+1 $at+1 [query get_pins $pin]]
    }
    dict get $arrivals $clock
}

proc standalone::mean {clock {corner ""}} {
    variable propagated
    set propagated 1
    ::mean_clock_arrival $clock {*}$corner
}

proc standalone::source {file} {
    if {![string match */signoff/sdc.tcl $file]} {
        error "views: the constraints source $file, which the recorder can't follow"
    }
    interp alias sdc at_mean_arrival {} ::standalone::arrival
    interp alias sdc mean_clock_arrival {} ::standalone::mean
}

# Comment lines and the blank lines between commands become calls, so that they come out in
# the order in which the source runs.
proc standalone::script {file} {
    variable notes
    set channel [open $file]
    set text [read $channel]
    close $channel
    set script ""
    set previous ""
    foreach line [split $text \n] {
        set continued [regexp {\\$} $previous]
        if {!$continued && [regexp {^\s*#} $line]} {
            lappend notes [string trim $line]
            append script "sdc_note [expr {[llength $notes] - 1}]\n"
        } elseif {!$continued && [string trim $line] eq "" && [info complete $script]} {
            append script "sdc_gap\n"
        } else {
            append script $line\n
        }
        set previous $line
    }
    return $script
}

# Paragraphs without a constraint go. Their section heading passes to the next paragraph
# that has none of its own.
proc standalone::text {header skip} {
    variable items
    variable propagated
    set paragraphs {{}}
    set last_clock -1
    foreach item $items {
        lassign $item kind name line
        if {$kind eq "gap"} {
            lappend paragraphs {}
            continue
        }
        if {$kind eq "command" && $name in $skip} continue
        set current [lindex $paragraphs end]
        if {$kind eq "note"} {
            lappend current [list note $name]
        } else {
            lappend current [list command $line]
            if {$name in {create_clock create_generated_clock}} {
                set last_clock [list [expr {[llength $paragraphs] - 1}] [expr {[llength $current] - 1}]]
            }
        }
        lset paragraphs end $current
    }
    if {$propagated} {
        if {$last_clock eq "-1"} {
            error "views: clocks are propagated, but the constraints create none"
        }
        lassign $last_clock at line
        set paragraph [linsert [lindex $paragraphs $at] $line+1 \
            {note {# The trees are built, so clocks are propagated. Each port budget counts from the}} \
            {note {# register whose clock arrival lies nearest the mean at SS and FF.}} \
            {command {set_propagated_clock [all_clocks]}}]
        lset paragraphs $at $paragraph
    }
    set lines [list $header]
    set heading ""
    foreach paragraph $paragraphs {
        set commands [lsearch -all -index 0 $paragraph command]
        set first [lindex $paragraph 0 1]
        set own [regexp {^#\s+[A-Z][A-Z0-9 ,]*$} $first]
        if {![llength $commands]} {
            if {$own} {
                set heading $first
            }
            continue
        }
        lappend lines ""
        if {$heading ne "" && !$own} {
            lappend lines $heading
        }
        set heading ""
        foreach entry $paragraph {
            lappend lines [lindex $entry 1]
        }
    }
    return [join $lines \n]\n
}

interp create sdc
sdc eval [list set ::env(SIGNOFF_MODE) $mode]
sdc eval {rename source {}}
foreach name $standalone::sdc_commands {
    interp alias sdc $name {} ::standalone::command $name
}
foreach name $standalone::queries {
    interp alias sdc $name {} ::standalone::query $name
}
interp alias sdc source {} ::standalone::source
interp alias sdc sdc_note {} ::standalone::note
interp alias sdc sdc_gap {} ::standalone::gap
sdc eval [standalone::script $sdc_file]

# OUTPUT
# The models are written without the input drivers, whose cell would count into every arc.
set origin "# Made from $sdc_file for mode $mode by flow/views_sdc.tcl on the routed layout."
set channel [open $views_dir/ptw_$mode.sdc w]
puts -nonewline $channel [standalone::text $origin {}]
close $channel
set channel [open $views_dir/ptw_${mode}_model.sdc w]
puts -nonewline $channel [standalone::text "$origin Without input drivers." {set_driving_cell set_drive}]
close $channel
