source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
set flow_dir $::env(FLOW_DIR)
set eco_dir $::env(ECO_FLOW_DIR)

set_thread_count $layout_threads
read_corner_views
read_db $flow_dir/7_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
set_dont_use $dont_use
set block [ord::get_db_block]

# BASE
# Place, size and pins of every cell and net of the base, for the counts at the end.
remove_fillers
set base_place {}
set base_master {}
foreach inst [$block getInsts] {
    dict set base_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
    dict set base_master [$inst getName] [[$inst getMaster] getName]
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set base_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set base_pins [$net getName] [net_pins $net]
}

global_route -start_incremental

# PATCH
# The edits of flow/eco_rectify.py: new nets and cells in, spares freed from their ties, then
# every pin on its new net.
source $eco_dir/eco_patch.tcl
set emptied {}
foreach name $eco_removed {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend emptied [[$iterm getNet] getName]
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}

foreach name $eco_nets {
    odb::dbNet_create $block $name
}

foreach cell $eco_cells {
    lassign $cell name master x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
}

foreach name $eco_spares {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend emptied [[$iterm getNet] getName]
            $iterm disconnect
        }
    }
}

foreach connection $eco_connections {
    lassign $connection name pin net_name
    set inst [$block findInst $name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: no cell $name or no net $net_name in the database"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        lappend emptied [[$iterm getNet] getName]
        $iterm disconnect
    }
    $iterm connect $net
}

# Nets left without pins go, with their wires.
foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# SCAN
# The design has full scan: each new flop takes its scan twin, as every flop of the base but
# the synchronizer stages did. It then joins the chain of the nearest base
# scan flop on the same clock leaf, just ahead of that flop: it takes that flop's scan input and
# hands it its own output. A new flop placed on a chain serves the next ones as a base flop
# does, because the patch may hang more new flops on a leaf than it has base flops. Each
# leaf's flops stay together on their chain, and no chain changes clock.
proc eco_scan_flop {inst x y} {
    set block [ord::get_db_block]
    set twin [scan_twin_master $inst]
    if {$twin eq ""} {
        error "eco: new flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect $net
    }
    $flop setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $flop setPlacementStatus PLACED
    return $flop
}

set new_flops {}
foreach cell $eco_cells {
    lassign $cell name master x y
    set inst [$block findInst $name]
    if {[string match DFF* $master]} {
        lappend new_flops [eco_scan_flop $inst $x $y]
    }
}
set new_names [lmap flop $new_flops { $flop getName }]
set chain_flops {}
foreach inst [scan_flops] {
    if {[$inst getName] ni $new_names && [[$inst findITerm SI] getNet] ne "NULL"} {
        lappend chain_flops $inst
    }
}
set taken {}
foreach flop $new_flops {
    set clock [clock_source [$flop findITerm CLK]]
    if {$clock eq ""} {
        error "eco: new flop [$flop getName] has no clock port behind its clock pin"
    }
    lassign [$flop getLocation] x y
    set by_distance {}
    foreach inst $chain_flops {
        lassign [$inst getLocation] other_x other_y
        lappend by_distance [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
    }
    set next ""
    foreach entry [lsort -integer -index 0 $by_distance] {
        lassign $entry distance inst
        if {![dict exists $taken [$inst getName]] && [[$inst findITerm CLK] getNet] eq [[$flop findITerm CLK] getNet]} {
            set next $inst
            break
        }
    }
    if {$next eq ""} {
        error "eco: no chain flop on the clock leaf of [$flop getName]"
    }
    dict set taken [$next getName] 1
    set scan_input [$next findITerm SI]
    set chain_net [$scan_input getNet]
    $scan_input disconnect
    [$flop findITerm SI] connect $chain_net
    set output [$flop findITerm QN]
    set output_net [$output getNet]
    if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block scan_link_[$flop getName]]
        $output connect $output_net
    }
    $scan_input connect $output_net
    lappend chain_flops $flop
    puts "ECO scan [$flop getName] ([[$flop getMaster] getName], $clock) ahead of [$next getName],\
        [format %.1f [microns $distance]] um away"
}
puts "ECO scan: [llength $new_flops] new flops on the chains"

# SCAN ENABLE
# A new flop takes SE from the scan enable tree of the base, as its flops do: from the leaf net
# of the nearest base flop whose leaf has taken fewer than eco_scan_enable_added new flops, so
# that no leaf buffer goes far past the tree's fanout. On the port's own net (eco-07) the 23
# flops in the strip pulled a slew buffer and then two setup-repair inverters onto the root,
# and sign-off's slew check, which times scan_en's real edge, failed on them at SS (342.4 ps).
set eco_scan_enable_added 4
set enable_added {}
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set by_distance {}
    foreach inst $chain_flops {
        if {[$inst getName] in $new_names} continue
        lassign [$inst getLocation] other_x other_y
        lappend by_distance [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $inst]
    }
    set enable_net ""
    foreach entry [lsort -integer -index 0 $by_distance] {
        set net [[[lindex $entry 1] findITerm SE] getNet]
        if {$net eq "NULL" || [$net getName] eq "scan_en"} continue
        set name [$net getName]
        if {![dict exists $enable_added $name] || [dict get $enable_added $name] < $eco_scan_enable_added} {
            set enable_net $net
            dict incr enable_added $name
            break
        }
    }
    if {$enable_net eq ""} {
        error "eco: no scan enable leaf for [$flop getName]"
    }
    [$flop findITerm SE] connect $enable_net
    puts "ECO scan enable [$flop getName] on [$enable_net getName]"
}
puts "ECO scan enable: [llength $new_flops] new flops on [dict size $enable_added] leaf nets of the scan enable tree"
global_connect

# HOLD
# Placement and repair reach the new cells and the nets whose pins changed. Every other cell
# and net is held, the used spares too, so that registers the patch does not feed keep their
# timing and the spares keep their place in the strip.
set free_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
        dict set free_nets $name 1
    }
}
set held_insts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_master $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $free_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

# PLACEMENT
# New cells go beside the splinter-cache macros: into a fence of the ECO strip under the
# splinter band and the band's channels between its ways. The patch puts each new cell in the
# strip at its context's x; the placer then spreads them inside the fence by their wires, at
# the strip's density, since 1,366 cells in the strip's rows alone left the router 5,899
# violations (eco-03 trial). The cells of the base are LOCKED while the new ones are placed,
# repaired and legalized, and then take their own status again: repairs shift unlocked
# neighbours to make room, even under dont_touch.
# The strip's height is the floorplan's (flow/floorplan.tcl); the density is the placement
# stage's target for the base, held inside the fence too.
set eco_strip_height 8.64
set eco_density 0.5
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $base_master [$inst getName]]} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}
proc um {value} {
    ord::microns_to_dbu $value
}
set ways [lsort -real -index 1 [lmap inst [macros_of fakeram_256x128] {
    list $inst [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
}]]
set first_way [lindex $ways 0 0]
set band_bottom [microns [[$first_way getBBox] yMin]]
set band_top [microns [[$first_way getBBox] yMax]]
set core [$block getCoreArea]
set eco_boxes [list [list [microns [$core xMin]] [expr {$band_bottom - $eco_strip_height}] [lindex $ways end 2] $band_bottom]]
foreach west [lrange $ways 0 end-1] east [lrange $ways 1 end] {
    if {[lindex $east 1] - [lindex $west 2] > 1.0} {
        lappend eco_boxes [list [lindex $west 2] $band_bottom [lindex $east 1] $band_top]
    }
}
set region [odb::dbRegion_create $block eco_fence]
$region setRegionType INCLUSIVE
foreach box $eco_boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    puts "ECO fence box [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1]"
}
set group [odb::dbGroup_create $region eco_group]
foreach inst [$block getInsts] {
    if {![dict exists $base_master [$inst getName]]} {
        $group addInst $inst
    }
}
global_placement -incremental -routability_driven -density $eco_density
detailed_placement
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
estimate_parasitics -global_routing

# CLOCK OF THE NEW FLOPS
# Each new flop keeps the leaf that the patch gave it: that of the nearest register of
# core_clk's own tree (not behind a clock gate) to its first place in the strip. Three other
# choices were tried in eco-03 and are not used: at most two new flops a leaf by the nearest
# sinks' centre missed setup by 12 ps on a restart flop's input; the leaf whose latency
# matched the context's killed flop, up to 88 um away, gave 68 ps of clock slew at TT; the
# same within 30 um gave 65 ps (runs/eco-03.rst).

# REPAIR
set repair_options {}
run_hook eco_repair
global_route -start_incremental
# Slew and load first, then setup, slew and load again, then hold, each counted by the cells it adds.
proc cell_count {} {
    llength [[ord::get_db_block] getInsts]
}
set count [cell_count]
repair_design
set repair_added(slew) [expr {[cell_count] - $count}]
set count [cell_count]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning {*}$repair_options
set repair_added(setup) [expr {[cell_count] - $count}]
# Setup repair rebuffers without looking at slew, so slew and load are repaired once more.
set count [cell_count]
repair_design
set repair_added(slew_after_setup) [expr {[cell_count] - $count}]
set count [cell_count]
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
set repair_added(hold) [expr {[cell_count] - $count}]
puts "ECO repair: cells added for slew and load $repair_added(slew), for setup $repair_added(setup), for slew and load after setup $repair_added(slew_after_setup), for hold $repair_added(hold)"
detailed_placement
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion_repair.rpt

foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
check_placement -verbose

# WIRES
# Nets whose pins changed or moved lose their detailed wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $base_place [$inst getName]]
                || [dict get $base_place [$inst getName]] ne [concat [$inst getLocation] [$inst getOrient]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        incr rerouted
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $eco_dir/eco_route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $eco_dir/eco_antennas.rpt

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $eco_dir/7_final_grid_$net.rpt
}

# CHECKPOINT
write_db $eco_dir/7_final.odb
write_def $eco_dir/7_final.def
write_verilog -remove_cells $filler_cells $eco_dir/7_final.v

# COUNTS
# Against the base: cells added and removed by name, resized by master, moved by place or
# orientation. Fillers count for none of them. eco_changes.txt names each one.
set changes [open $eco_dir/eco_changes.txt w]
set added 0
set resized 0
set moved 0
set kept {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $base_master $name]} {
        incr added
        puts $changes "added $name [[$inst getMaster] getName]"
        continue
    }
    dict set kept $name 1
    if {[dict get $base_master $name] ne [[$inst getMaster] getName]} {
        incr resized
        puts $changes "resized $name [dict get $base_master $name] [[$inst getMaster] getName]"
    }
    if {[dict get $base_place $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
        incr moved
        puts $changes "moved $name [dict get $base_place $name] [concat [$inst getLocation] [$inst getOrient]]"
    }
}
set removed_names {}
foreach name [lsort -dictionary [dict keys $base_master]] {
    if {![dict exists $kept $name]} {
        puts $changes "removed $name [dict get $base_master $name]"
        lappend removed_names $name
    }
}
close $changes

# The cells removed are those of the patch's removal list, which the sign-off's frozen check
# reads too: any other is an error.
if {[lsort $removed_names] ne [lsort $eco_removed]} {
    error "eco: removed cells differ from the patch's removal list: [llength $removed_names] removed,\
        [llength $eco_removed] listed"
}
set removed [expr {[dict size $base_master] - [dict size $kept]}]
set spares_used [llength $eco_spares]
puts "ECO cells added $added, removed $removed, resized $resized, moved $moved; nets rerouted $rerouted; spares used $spares_used"

# REPORTS ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/7_final.spef
read_spef $eco_dir/7_final.spef
read_sdc $sdc_file
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance} > $eco_dir/7_final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $eco_dir/7_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $eco_dir/7_final_limits.rpt
write_summary $eco_dir/7_eco_summary.txt
set summary [open $eco_dir/7_eco_summary.txt a]
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "nets_rerouted $rerouted"
puts $summary "spares_used $spares_used"
foreach kind {slew setup hold} {
    puts $summary "repair_cells_$kind $repair_added($kind)"
}
close $summary
