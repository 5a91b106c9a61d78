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
