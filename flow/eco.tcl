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

# CLOCK OF THE NEW FLOPS
# The new flops get a leaf of their own: one clock buffer, on a tree buffer's net at the level of
# the parents of the leaves (chosen below with the scan chains), at the centre of the flops and
# driving only them. It stands at the level of those leaves, so its flops' clock arrives
# as theirs does. In eco-08 the flops hung on the base's leaves, and the 8-sink leaf
# clknet_leaf_141_core_clk, a BUFx4f, took 15 of them to 23 sinks and 56.8 ps of clock-pin slew at
# TT (runs/eco-08.rst). The master is that of the leaves of 14 to 16 sinks under the same parent
# (BUFx6f, 25 to 26 ps at TT on route-08); the 23 flops stand closer together than those sinks.
set eco_clock_buffer BUFx6f_ASAP7_75t_R
set eco_clock_name clkbuf_eco_restart_core_clk
set eco_clock_net_name clknet_eco_restart_core_clk
set parent_count {}
set flop_cells {}
foreach cell $eco_cells {
    lassign $cell name master x y
    if {![string match DFF* $master]} continue
    lappend flop_cells [list $name $x $y]
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    set leaf_driver ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "Y"} {
            set leaf_driver [$iterm getInst]
        }
    }
    if {$leaf_driver eq ""} {
        error "eco: the leaf [$leaf getName] of $name has no driver"
    }
    dict incr parent_count [[[$leaf_driver findITerm A] getNet] getName]
}
set sum_x 0.0
set sum_y 0.0
foreach entry $flop_cells {
    lassign $entry name x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set clock_x [expr {$sum_x / [llength $flop_cells]}]
set clock_y [expr {$sum_y / [llength $flop_cells]}]

# The scan input's source of a flop: the flop whose output reaches it through buffers, or nothing
# for a port.
proc scan_source {iterm} {
    set seen 0
    set net [$iterm getNet]
    while {$net ne "NULL" && $seen < 50} {
        incr seen
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            return $inst
        }
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The chains of the base: each flop's chain (by its first flop) and each chain's length.
set successor {}
set heads {}
foreach inst [scan_flops] {
    if {[[$inst findITerm SI] getNet] eq "NULL"} continue
    set source [scan_source [$inst findITerm SI]]
    if {$source eq ""} {
        lappend heads $inst
    } else {
        dict set successor [$source getName] $inst
    }
}
set chain_of {}
set chain_length {}
set core_heads {}
foreach head $heads {
    set count 0
    set inst $head
    while {$inst ne "" && $count <= [llength [scan_flops]]} {
        dict set chain_of [$inst getName] [$head getName]
        incr count
        set inst [expr {[dict exists $successor [$inst getName]] ? [dict get $successor [$inst getName]] : ""}]
    }
    dict set chain_length [$head getName] $count
    if {[clock_source [$head findITerm CLK]] eq "core_clk"} {
        lappend core_heads [$head getName]
    }
}

# The leaf and tree buffer of each core_clk flop on a chain, and the sinks of each leaf.
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc tree_depth {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return $depth
        }
        set driver [leaf_driver $net]
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return -1
        }
        set net [[$driver findITerm A] getNet]
    }
    return -1
}
set leaf_sinks {}
set parent_leaf_drivers {}
set parent_chains {}
foreach {name head} $chain_of {
    if {$head ni $core_heads} continue
    set leaf [[[$block findInst $name] findITerm CLK] getNet]
    dict incr leaf_sinks [$leaf getName]
    set driver [leaf_driver $leaf]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} continue
    set parent [[[$driver findITerm A] getNet] getName]
    dict set parent_leaf_drivers $parent [$driver getName] 1
    dict set parent_chains $parent $head 1
}
set largest_leaf [llength $flop_cells]
foreach {name count} $leaf_sinks {
    set largest_leaf [expr {max($largest_leaf, $count)}]
}

# A chain may take the new flops' run if the core_clk chains then still differ by no more than
# the sinks of the largest leaf, the scan rule of doc/integration.rst.
proc chain_takes_run {head} {
    global chain_length core_heads flop_cells largest_leaf
    set lengths {}
    foreach other $core_heads {
        set length [dict get $chain_length $other]
        if {$other eq $head} {
            incr length [llength $flop_cells]
        }
        lappend lengths $length
    }
    expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= $largest_leaf}
}

# The parent is the tree buffer whose leaves the patch gave most new flops, if its leaves have a
# run on a chain that may take the new run; else the tree buffer at the same depth of the tree
# whose leaf buffers stand nearest the new flops' centre and have such a run. On eco-10's first
# build all 23 new flops took leaves of clknet_7_5__f_core_clk, whose leaves run only on chain 2,
# which grew to 1,587 flops, 37 more than chain 3, over the 33 sinks of the largest leaf.
set first_parent [lindex [lsort -integer -decreasing -stride 2 -index 1 $parent_count] 0]
set first_depth [tree_depth [$block findNet $first_parent]]
set parent_choice {}
foreach {parent drivers} $parent_leaf_drivers {
    if {[tree_depth [$block findNet $parent]] != $first_depth} continue
    set takers {}
    foreach head [dict keys [dict get $parent_chains $parent]] {
        if {[chain_takes_run $head]} {
            lappend takers $head
        }
    }
    if {[llength $takers] == 0} continue
    set nearest ""
    foreach name [dict keys $drivers] {
        lassign [[$block findInst $name] getLocation] x y
        set distance [expr {abs([microns $x] - $clock_x) + abs([microns $y] - $clock_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    set rank [expr {$parent eq $first_parent ? 0 : 1}]
    lappend parent_choice [list $rank $nearest $parent $takers]
}
if {[llength $parent_choice] == 0} {
    error "eco: no tree buffer at depth $first_depth has leaves on a chain that may take [llength $flop_cells] flops"
}
set parent_choice [lsort -integer -index 0 [lsort -real -index 1 $parent_choice]]
lassign [lindex $parent_choice 0] rank nearest parent_name run_heads
puts "ECO clock parent $parent_name (first choice $first_parent, depth $first_depth): leaf buffers\
    [format %.1f $nearest] um from the new flops' centre, runs on the chains that start at [join $run_heads {, }]"
set parent_net [$block findNet $parent_name]
set clock_inst [odb::dbInst_create $block [[ord::get_db] findMaster $eco_clock_buffer] $eco_clock_name]
set clock_net [odb::dbNet_create $block $eco_clock_net_name]
$clock_net setSigType CLOCK
[$clock_inst findITerm A] connect $parent_net
[$clock_inst findITerm Y] connect $clock_net
$clock_inst setLocation [ord::microns_to_dbu $clock_x] [ord::microns_to_dbu $clock_y]
$clock_inst setPlacementStatus PLACED
foreach entry $flop_cells {
    set iterm [[$block findInst [lindex $entry 0]] findITerm CLK]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $clock_net
}
puts "ECO clock $eco_clock_name ($eco_clock_buffer) on $parent_name at [format {%.2f %.2f} $clock_x $clock_y],\
    driving [llength $flop_cells] new flops on $eco_clock_net_name"

# SCAN
# The design has full scan: each new flop takes its scan twin, as every flop of the base but the
# synchronizer stages did. The chains keep the base's rule (doc/integration.rst, scan chains):
# the flops of one leaf follow each other on one chain, and the leaves under one tree buffer
# follow each other. The new flops' leaf is one run, ahead of the first flop of the run of a
# leaf under the same tree buffer, the one nearest the new leaf's buffer: the run takes that
# flop's scan input and hands it the run's output. Inside the run the flops go in
# nearest-neighbour order from the one farthest from that flop, so the run ends beside it.
# No chain changes clock.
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

proc distance_dbu {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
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
foreach flop $new_flops {
    if {[clock_source [$flop findITerm CLK]] eq ""} {
        error "eco: new flop [$flop getName] has no clock port behind its clock pin"
    }
}

# The sibling leaves and the first flop of each of their runs on the chosen chains: a flop whose
# scan input comes from a flop of another leaf, or from a port.
set sibling_leaves {}
foreach iterm [$parent_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $clock_inst} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            dict set sibling_leaves [[$output getNet] getName] 1
        }
    }
}
set run_starts {}
foreach inst $chain_flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || ![dict exists $sibling_leaves [$leaf getName]]} continue
    if {![dict exists $chain_of [$inst getName]] || [dict get $chain_of [$inst getName]] ni $run_heads} continue
    set source [scan_source [$inst findITerm SI]]
    if {$source eq "" || [[$source findITerm CLK] getNet] ne $leaf} {
        lappend run_starts $inst
    }
}
if {[llength $run_starts] == 0} {
    error "eco: no run of a leaf under $parent_name on the chains"
}
set next [lindex [lsort -integer -index 0 [lmap inst $run_starts { list [distance_dbu $inst $clock_inst] $inst }]] 0 1]
# Order: nearest neighbour from the new flop farthest from the next flop.
set left $new_flops
set first [lindex [lsort -integer -decreasing -index 0 [lmap flop $left { list [distance_dbu $flop $next] $flop }]] 0 1]
set order [list $first]
set left [lsearch -all -inline -not -exact $left $first]
while {[llength $left] > 0} {
    set last [lindex $order end]
    set nearest [lindex [lsort -integer -index 0 [lmap flop $left { list [distance_dbu $flop $last] $flop }]] 0 1]
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
}
set scan_input [$next findITerm SI]
set chain_net [$scan_input getNet]
$scan_input disconnect
foreach flop $order {
    [$flop findITerm SI] connect $chain_net
    set output [$flop findITerm QN]
    set chain_net [$output getNet]
    if {$chain_net eq "NULL"} {
        set chain_net [odb::dbNet_create $block scan_link_[$flop getName]]
        $output connect $chain_net
    }
    puts "ECO scan [$flop getName] ([[$flop getMaster] getName])"
}
$scan_input connect $chain_net
puts "ECO scan: [llength $new_flops] new flops in one run on $eco_clock_net_name, ahead of [$next getName]\
    on [[[$next findITerm CLK] getNet] getName]"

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
proc inst_xy {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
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
# A gate of the patch that hands its output back to the base (the gated finish requests, the
# terms at the kill, hold and keep-mask pins and the restart arms at the state registers) is
# placed by the placer beside the cells it drives, outside the fence. In the strip each of these
# put its late base input through a round trip of 40 to 80 um: with every new cell fenced, the
# stage ended at -22.8 ps, and at +4.3 ps with these beside their loads (eco-10 trials).
set group [odb::dbGroup_create $region eco_group]
set handing_back 0
foreach inst [$block getInsts] {
    if {[dict exists $base_master [$inst getName]]} continue
    set drives_base 0
    if {![[$inst getMaster] isSequential]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [dict exists $base_master [[$load getInst] getName]]} {
                    set drives_base 1
                }
            }
        }
    }
    if {$drives_base} {
        incr handing_back
    } else {
        $group addInst $inst
    }
}
puts "ECO placement: $handing_back new cells that drive cells of the base stand outside the fence"

global_placement -incremental -routability_driven -density $eco_density
# The new leaf's buffer goes to the centre of its flops as placed; legalizing then finds it a site.
set sum_x 0
set sum_y 0
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
$clock_inst setLocation [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]
detailed_placement
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion.rpt
estimate_parasitics -global_routing

# REPAIR
set repair_options {}
run_hook eco_repair
global_route -start_incremental

proc setup_figures {label} {
    set count [sta::endpoint_violation_count max]
    puts "ECO setup $label: worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, $count endpoints missing"
}
setup_figures "after placement"

# LONG NETS
# The nets between the strip and the contexts are planned before the repair, from their lengths
# and loads, so that the repair handles only what is left. A load is far when it lies more than
# eco_long_net from its driver (Manhattan, between cell origins). In eco-08 the repair put 653 of
# its 696 cells outside the strip on nets that a register of a context drives into the patch
# (runs/eco-08.rst): a flop's weak output drove the wire of 20 to 90 um to the strip, and the
# repair cut it into inverter pairs down the contexts.
# - A net that a cell of the base drives into the patch: one buffer beside the driver takes the
#   far loads, so the driver keeps its near loads and the buffer drives the wire to the strip.
# - A net that a cell of the patch drives into a context: one buffer beside the driver drives the
#   far loads; where they lie in more than one square of eco_cluster, that buffer drives one
#   buffer at the centre of each square's loads, which drives them. These buffers join no fence:
#   the patch fills the strip, and on eco-09 legalizing put 170 of the 176 left within 3 um below
#   the strip's lower edge (runs/eco-outside.txt).
# Sizes by the longest wire that a buffer drives: up to 50 um BUFx2, up to 90 um BUFx4f, beyond
# BUFx6f. A BUFx2 at 50 um of wire and five loads is near the slew that the contexts' own
# nets show; the bigger ones keep that slew at the longer wires.
# Scan inputs and scan enables are left out: they are timed in shift, at its slow clock.
set eco_long_net 25.0
set eco_cluster 30.0
proc long_net_buffer {length} {
    if {$length <= 50.0} {
        return BUFx2_ASAP7_75t_R
    } elseif {$length <= 90.0} {
        return BUFx4f_ASAP7_75t_R
    }
    return BUFx6f_ASAP7_75t_R
}
proc xy_distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}
set plan_count 0
set planned_cells {}
proc plan_buffer {net loads length x y} {
    global plan_count planned_cells
    set block [ord::get_db_block]
    set master [long_net_buffer $length]
    incr plan_count
    set name ecowire_$plan_count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    # A held cell of the base keeps its hold; odb refuses to move the pin of one.
    foreach iterm $loads {
        set load_inst [$iterm getInst]
        set held [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $out
        $load_inst setDoNotTouch $held
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend planned_cells [list $name $master $length [llength $loads]]
    return $inst
}
set plan_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set name [$net getName]
    if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [net_pins $net]} continue
    lappend plan_nets $net
}
set planned_base 0
set planned_patch 0
foreach net $plan_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} continue
    set driver_inst [$driver getInst]
    set driver_xy [inst_xy $driver_inst]
    set driver_new [expr {![dict exists $base_master [$driver_inst getName]]}]
    set far {}
    set length 0.0
    foreach iterm $loads {
        set load_inst [$iterm getInst]
        set load_new [expr {![dict exists $base_master [$load_inst getName]]}]
        set distance [xy_distance $driver_xy [inst_xy $load_inst]]
        if {$distance > $eco_long_net && $driver_new != $load_new} {
            lappend far $iterm
            set length [expr {max($length, $distance)}]
        }
    }
    if {[llength $far] == 0} continue
    if {!$driver_new} {
        plan_buffer $net $far $length {*}$driver_xy
        incr planned_base
        continue
    }
    set squares {}
    foreach iterm $far {
        lassign [inst_xy [$iterm getInst]] x y
        dict lappend squares [list [expr {int(floor($x / $eco_cluster))}] [expr {int(floor($y / $eco_cluster))}]] $iterm
    }
    if {[dict size $squares] == 1} {
        plan_buffer $net $far $length {*}$driver_xy
        incr planned_patch
        continue
    }
    set branches {}
    foreach square [lsort [dict keys $squares]] {
        set members [dict get $squares $square]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $members {
            lassign [inst_xy [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        set span 0.0
        foreach iterm $members {
            set span [expr {max($span, [xy_distance $centre [inst_xy [$iterm getInst]]])}]
        }
        set branch [plan_buffer $net $members $span {*}$centre]
        lappend branches [$branch findITerm A]
    }
    plan_buffer $net $branches $length {*}$driver_xy
    incr planned_patch
}
set planned_by_master {}
foreach cell $planned_cells {
    dict incr planned_by_master [lindex $cell 1]
}
puts "ECO long nets: $planned_base nets from the base into the patch, $planned_patch from the patch into the base;\
    [llength $planned_cells] buffers ($planned_by_master)"
detailed_placement
estimate_parasitics -global_routing
setup_figures "after the long nets"
# Slew and load first, then setup, slew and load again, then hold, each counted by the cells it adds.
proc cell_count {} {
    llength [[ord::get_db_block] getInsts]
}
set count [cell_count]
repair_design
set repair_added(slew) [expr {[cell_count] - $count}]
set count [cell_count]
# The patch is mapped for area; the setup repair sizes its cells on the failing paths for delay
# (874 resized on eco-09). Rebuilding its cones as well (-remap) was tried on eco-09's inputs: it
# rebuilt 17 gates, which then had to join the fence, and the stage's own setup slack fell from
# +11.4 to -8.6 ps (runs/eco-09.rst), so the cones keep their form.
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
# Gates that a repair rebuilds from the patch's cones (named remap) are patch logic and join its
# fence, as the patch stays in the strip; the repair places new cells outside any group. With the
# options above it rebuilds none.
set remapped 0
foreach inst [$block getInsts] {
    if {[string match remap* [$inst getName]] && ![dict exists $base_master [$inst getName]]} {
        $group addInst $inst
        incr remapped
    }
}
puts "ECO repair: $remapped gates rebuilt from the patch's cones join the fence"
detailed_placement
global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion_repair.rpt
# The incremental router reroutes the nets around the congestion that is left in up to three
# passes a call; each further call with nothing changed runs those passes again, which leaves
# the detailed router fewer gcells over capacity. Two more calls.
foreach round {1 2} {
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $eco_dir/eco_congestion_repair.rpt
}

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
