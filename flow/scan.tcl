# Synchronizer and reset-synchronizer stages stay plain flops.
proc scan_exempt {inst} {
    regexp {sync_stage|reset_stage} [$inst getName]
}

# The scan master that replaces this instance's flop, or "" if it keeps its master.
proc scan_twin_master {inst} {
    global scan_twin
    if {[scan_exempt $inst]} {
        return ""
    }
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base vt]} {
        return ""
    }
    if {![dict exists $scan_twin $base]} {
        return ""
    }
    [ord::get_db] findMaster [dict get $scan_twin $base]_ASAP7_75t_$vt
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Every flop but the synchronizer stages takes its scan twin, with SE on scan_en and SI open
# until the chains are stitched by location.
proc replace_scan_flops {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin_master $inst]
        if {$twin eq ""} continue
        # The scan flop has two pins more, which swapMaster refuses: rebuild the
        # instance under its own name.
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
        [$flop findITerm SE] connect $scan_enable
        incr count
    }
    puts "SCAN $count flops replaced by scan flops"
    return $count
}

# The port that drives this clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set clock_input ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set clock_input $input
            }
        }
        if {$clock_input eq ""} {
            return ""
        }
        set net [$clock_input getNet]
    }
    return ""
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare* [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Serpentine order over horizontal bands of the die, so that each link is short.
proc snake_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([microns $y] / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc link_chain {chain index} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_link_[$inst getName]]
            $output connect $previous
        }
    }
    # The RTL ties the scan outputs low; the chain's last flop takes the port over.
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                odb::dbInst_destroy $driver
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $previous
}

# Chains 0 to 6 take the core_clk flops and chain 7 the cfg_clk flops, each in snake order
# from its scan input to its scan output.
proc stitch_scan_chains {} {
    global scan_chains cfg_chain
    set core {}
    set cfg {}
    foreach inst [scan_flops] {
        set source [clock_source [$inst findITerm CLK]]
        switch -- $source {
            core_clk { lappend core $inst }
            cfg_clk { lappend cfg $inst }
            default { error "scan: [$inst getName] is clocked from '$source'" }
        }
    }
    set core [snake_order $core 10.0]
    set core_chains [expr {$scan_chains - 1}]
    set length [expr {([llength $core] + $core_chains - 1) / $core_chains}]
    for {set index 0} {$index < $core_chains} {incr index} {
        set chain [lrange $core [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
        link_chain $chain $index
        puts "SCAN chain $index: [llength $chain] core_clk flops"
    }
    link_chain [snake_order $cfg 10.0] $cfg_chain
    puts "SCAN chain $cfg_chain: [llength $cfg] cfg_clk flops"
}

# The loads of a net behind its buffers and inverter pairs, and those cells, as {loads cells}.
proc fanout_behind_buffers {net {inverted 0}} {
    set loads {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master] && ![$inst isDoNotTouch]} {
            lappend buffers $inst
            set flips [string match INV* $master]
            lassign [fanout_behind_buffers [[$inst findITerm Y] getNet] [expr {$inverted ^ $flips}]] more inner
            lappend loads {*}$more
            lappend buffers {*}$inner
        } elseif {$inverted} {
            error "scan: [$inst getName] takes [$net getName] inverted"
        } else {
            lappend loads $iterm
        }
    }
    list $loads $buffers
}

# Replaces the buffers behind a port's net by a tree built by location: the loads in snake
# order are cut into groups of at most fanout, each under a buffer at its centre, and so on
# up to one buffer at the port. The levels above the leaves take the branch master and fanout,
# because their wires are the long ones.
proc rebuild_buffer_tree {net_name master_name fanout branch_master_name branch_fanout} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    lassign [fanout_behind_buffers $net] loads buffers
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    set master [[ord::get_db] findMaster $master_name]
    set level 0
    set count 0
    while {[llength $loads] > 1} {
        if {$level == 1} {
            set master [[ord::get_db] findMaster $branch_master_name]
            set fanout $branch_fanout
        }
        set ordered [snake_order [lmap load $loads { $load getInst }] [expr {10.0 * ($level + 1)}]]
        set pin_of {}
        foreach load $loads {
            if {[dict exists $pin_of [$load getInst]]} {
                error "scan: [[$load getInst] getName] takes $net_name twice"
            }
            dict set pin_of [$load getInst] $load
        }
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
            set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
            # A net must not share its instance's name, or SPEF readers take its nodes for pins.
            set name ${net_name}_tree_${level}_[llength $next]
            set buffer [odb::dbInst_create $block $master ${name}_buffer]
            set branch [odb::dbNet_create $block $name]
            [$buffer findITerm Y] connect $branch
            set x 0
            set y 0
            foreach inst $group {
                set load [dict get $pin_of $inst]
                $load disconnect
                $load connect $branch
                lassign [$inst getLocation] inst_x inst_y
                incr x $inst_x
                incr y $inst_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend next [$buffer findITerm A]
            incr count
        }
        set loads $next
        incr level
    }
    [lindex $loads 0] connect $net
    puts "SCAN $net_name: [llength $buffers] buffers replaced by a tree of $count in $level levels"
}

# LEAF ORDER
# After the clock tree, the chains are stitched again leaf by leaf, in the order of a walk down
# the tree: the leaves under one buffer follow each other, nearest first. A hold check between
# two leaves carries the derates on their clock paths below the buffer they share, which cost
# one to three hold buffers a link where the order followed place and arrival alone (route-07a);
# under one parent the unshared path is a single stage.

proc scan_leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan: [$inst getName] has no clock net"
    }
    $net getName
}

proc distance_um {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc inst_point {inst} {
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

proc port_point {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flops of one leaf from the one nearest a point, each next the nearest left.
proc nearest_neighbour_order {insts start} {
    set left {}
    foreach inst $insts {
        lappend left [list $inst [inst_point $inst]]
    }
    set order {}
    set here $start
    while {[llength $left] > 0} {
        set best 0
        set best_distance 1e12
        set index 0
        foreach entry $left {
            set distance [distance_um $here [lindex $entry 1]]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        lassign [lindex $left $best] inst here
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# The net ahead of a clock net's driver, through buffers, inverters and clock gates.
proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                return [$input getNet]
            }
        }
    }
    return ""
}

proc centre_of {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Leaves in the order of a walk down the clock tree from a point, as a list of {leaf flops}.
# At each net the branches go nearest first from where the walk stands.
proc leaf_tour {leaf_flops start} {
    set children {}
    set points {}
    dict for {leaf flops} $leaf_flops {
        set leaf_points [lmap inst $flops { inst_point $inst }]
        set net [[ord::get_db_block] findNet $leaf]
        set child $leaf
        for {set depth 0} {$depth < 64} {incr depth} {
            dict lappend points $child {*}$leaf_points
            set parent [clock_parent $net]
            if {$parent eq "" || $parent eq "NULL"} break
            set net $parent
            set parent_name [$parent getName]
            if {![dict exists $children $parent_name] || $child ni [dict get $children $parent_name]} {
                dict lappend children $parent_name $child
            }
            set child $parent_name
        }
        set roots($child) 1
    }
    if {[array size roots] != 1} {
        error "scan: the leaves hang on [array size roots] roots: [array names roots]"
    }
    set centres {}
    dict for {node node_points} $points {
        dict set centres $node [centre_of $node_points]
    }
    set tour {}
    set here $start
    set stack [list [list [lindex [array names roots] 0]]]
    while {[llength $stack] > 0} {
        set level [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[llength $level] == 0} continue
        set best 0
        set best_distance 1e12
        set index 0
        foreach node $level {
            set distance [distance_um $here [dict get $centres $node]]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set node [lindex $level $best]
        lappend stack [lreplace $level $best $best]
        if {[dict exists $leaf_flops $node]} {
            set order [nearest_neighbour_order [dict get $leaf_flops $node] $here]
            set here [inst_point [lindex $order end]]
            lappend tour [list $node $order]
        }
        if {[dict exists $children $node]} {
            lappend stack [dict get $children $node]
        }
    }
    return $tour
}

# A chain starts on the output of its scan input's port buffer and ends at the input of its scan
# output's. The buffers and inverters that placement put on the old first and last links go.
proc port_buffer_of {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    return ""
}

proc chain_entry_net {port} {
    set buffer [port_buffer_of [port_net $port]]
    if {$buffer eq ""} {
        error "scan: $port has no port buffer"
    }
    [$buffer findITerm Y] getNet
}

proc chain_exit {port} {
    set buffer [port_buffer_of [port_net $port]]
    if {$buffer eq ""} {
        error "scan: $port has no port buffer"
    }
    $buffer findITerm A
}

# Buffers and inverters left with no load go, with their nets, back to the first cell that
# still drives something.
proc remove_unloaded_buffers {names} {
    set block [ord::get_db_block]
    set removed 0
    while {[llength $names] > 0} {
        set next {}
        foreach name [lsort -unique $names] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
            set driver ""
            set loaded 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    set loaded 1
                }
            }
            if {$loaded || $driver eq ""} continue
            if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} {
                lappend next [$input getName]
            }
        }
        set names $next
    }
    return $removed
}

proc link_leaf_chain {index flops entry exit} {
    set block [ord::get_db_block]
    set previous $entry
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_link_[$inst getName]]
            $output connect $previous
        }
    }
    $exit connect $previous
}

proc stitch_scan_chains_by_leaf {} {
    global scan_chains cfg_chain
    set core_chains [expr {$scan_chains - 1}]

    # CHAIN ENDS
    set entries {}
    set exits {}
    for {set index 0} {$index < $scan_chains} {incr index} {
        lappend entries [chain_entry_net "scan_in\[$index\]"]
        lappend exits [chain_exit "scan_out\[$index\]"]
    }

    # LEAVES
    set core {}
    set cfg {}
    foreach inst [scan_flops] {
        set source [clock_source [$inst findITerm CLK]]
        switch -- $source {
            core_clk { dict lappend core [scan_leaf_of $inst] $inst }
            cfg_clk { dict lappend cfg [scan_leaf_of $inst] $inst }
            default { error "scan: [$inst getName] is clocked from '$source'" }
        }
    }

    # UNSTITCH
    set old_nets {}
    foreach inst [scan_flops] {
        set input [$inst findITerm SI]
        set net [$input getNet]
        if {$net ne "NULL"} {
            lappend old_nets [$net getName]
            $input disconnect
        }
    }
    foreach exit $exits {
        set net [$exit getNet]
        if {$net ne "NULL"} {
            lappend old_nets [$net getName]
            $exit disconnect
        }
    }

    # CORE CHAINS
    # The tour is cut at the leaf boundaries nearest to equal shares.
    set tour [leaf_tour $core [port_point "scan_in\[0\]"]]
    set total 0
    foreach step $tour {
        incr total [llength [lindex $step 1]]
    }
    set chains {}
    set chain {}
    set chain_leaves 0
    set done 0
    foreach step $tour {
        set count [llength [lindex $step 1]]
        set share [expr {double($total) * ([llength $chains] + 1) / $core_chains}]
        if {[llength $chains] < $core_chains - 1 && [llength $chain] > 0 \
                && abs($done + $count - $share) > abs($done - $share)} {
            lappend chains [list $chain $chain_leaves]
            set chain {}
            set chain_leaves 0
        }
        lappend chain {*}[lindex $step 1]
        incr chain_leaves
        incr done $count
    }
    lappend chains [list $chain $chain_leaves]
    set index 0
    foreach entry $chains {
        lassign $entry flops leaves
        link_leaf_chain $index $flops [lindex $entries $index] [lindex $exits $index]
        puts "SCAN chain $index: [llength $flops] core_clk flops on $leaves leaves"
        incr index
    }

    # CONFIGURATION CHAIN
    set flops {}
    set tour [leaf_tour $cfg [port_point "scan_in\[$cfg_chain\]"]]
    foreach step $tour {
        lappend flops {*}[lindex $step 1]
    }
    link_leaf_chain $cfg_chain $flops [lindex $entries $cfg_chain] [lindex $exits $cfg_chain]
    puts "SCAN chain $cfg_chain: [llength $flops] cfg_clk flops on [llength $tour] leaves"

    puts "SCAN [remove_unloaded_buffers $old_nets] buffers of the old links removed"
}
