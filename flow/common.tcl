proc read_design_views {} {
    global tech_lef cell_lefs macro_lefs slow_libs macro_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty $lib
    }
}

proc microns {dbu_value} {
    expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The instances of a master, in the order of their names' indexes (u_way[2] before u_way[10]).
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set key [lmap number [regexp -all -inline {\d+} [$inst getName]] { format %06d $number }]
            lappend found [list "[regsub -all {\d+} [$inst getName] #] $key" $inst]
        }
    }
    lmap entry [lsort -index 0 $found] { lindex $entry 1 }
}

proc macro_width {inst} {
    microns [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
    microns [[$inst getMaster] getHeight]
}

# Ports matching the patterns, interface by interface, buses from bit 0 up.
proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set bases {}
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
                set base $name
                set index -1
            }
            if {$base ni $bases} {
                lappend bases $base
            }
            dict lappend bits $base [list $index $name]
        }
        foreach base $bases {
            foreach entry [lsort -integer -index 0 [dict get $bits $base]] {
                if {[lindex $entry 1] ni $names} {
                    lappend names [lindex $entry 1]
                }
            }
        }
    }
    return $names
}

# Cuts the rows that reach into a box, keeping the pieces beside it.
proc trim_rows_in {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box { ord::microns_to_dbu $value }] left bottom right top
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $bottom || [$bounds yMin] >= $top} continue
        if {[$bounds xMax] <= $left || [$bounds xMin] >= $right} continue
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set pitch [$row getSpacing]
        set start [$bounds xMin]
        set end [$bounds xMax]
        set y [$bounds yMin]
        odb::dbRow_destroy $row
        set before [expr {($left - $start) / $pitch}]
        if {$before > 0} {
            odb::dbRow_create $block ${name}_west $site $start $y $orient HORIZONTAL $before $pitch
        }
        set after_start [expr {$start + (($right - $start + $pitch - 1) / $pitch) * $pitch}]
        set after [expr {($end - $after_start) / $pitch}]
        if {$after > 0} {
            odb::dbRow_create $block ${name}_east $site $after_start $y $orient HORIZONTAL $after $pitch
        }
    }
}

# Spreads ports evenly along one die edge between two offsets, in order, alternating layers.
proc spread_pins {ports edge from to layers} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    lassign [ord::get_die_area] die_left die_bottom die_right die_top
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set offset [expr {$from + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch -- $edge {
            west { set location [list $die_left $offset] }
            east { set location [list $die_right $offset] }
            south { set location [list $offset $die_bottom] }
            north { set location [list $offset $die_top] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Figures of the placed block: cells, area, Vt shares, utilization and slack, one a line.
# Filler cells count for none of them.
proc write_summary {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set flops 0
    set vt {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        } elseif {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
                dict incr vt $flavour
            }
            if {[$master isSequential]} {
                incr flops
            }
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    set illegal 0
    foreach inst $macros {
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] \
            && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
        set on_grid [expr {$grid <= 0 || ([$box xMin] % $grid == 0 && [$box yMin] % $grid == 0)}]
        set overlaps 0
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] \
                && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
                set overlaps 1
            }
        }
        if {!$inside || !$on_grid || $overlaps || [$inst getPlacementStatus] eq "NONE"} {
            puts "MACRO illegal: [$inst getName] inside $inside on_grid $on_grid overlaps $overlaps"
            incr illegal
        }
    }
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    set channel [open $file w]
    puts $channel "cells $cells"
    puts $channel "flops $flops"
    puts $channel "cell_area_um2 [format %.1f $cell_area]"
    puts $channel "tap_area_um2 [format %.1f $tap_area]"
    puts $channel "macro_area_um2 [format %.1f $macro_area]"
    puts $channel "core_area_um2 [format %.1f $core_area]"
    puts $channel "die_um [format %.3f [microns [$die dx]]] [format %.3f [microns [$die dy]]]"
    puts $channel "macros [llength $macros]"
    puts $channel "macros_illegal $illegal"
    puts $channel "supply_unconnected $unconnected"
    puts $channel "utilization_pct [format %.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
    foreach flavour {L R SL} {
        puts $channel "vt_${flavour}_pct [format %.1f [expr {100.0 * [dict get $vt $flavour] / $cells}]]"
    }
    puts $channel "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $channel "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $channel "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    with_output_to_variable groups { report_checks -path_delay max -format slack_only }
    foreach {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $groups] {
        puts $channel "setup_wns_${group}_ps $slack"
    }
    close $channel
}


# Both corners of repair: SS for setup and hold, FF for hold. The macros' typical view serves both.
proc read_corner_views {} {
    global tech_lef cell_lefs macro_lefs slow_libs fast_libs macro_libs
    define_corners slow fast
    foreach lib [concat $slow_libs $macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $fast_libs $macro_libs] {
        read_liberty -corner fast $lib
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# A stage sources the hook of this name from the tools' folder, where the tools give one.
proc run_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} {
        return
    }
    set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {[file exists $file]} {
        uplevel 1 [list source $file]
    }
}
