source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
set flow_dir $::env(FLOW_DIR)

set_thread_count $threads
read_design_views
read_db $flow_dir/3_pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# The clock nets will run on M5 and above, whose resistance is a third of the platform's mean.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# GLOBAL PLACEMENT
# The cells cover a third of the rows outside the macros. At a target density of 0.65 the placer
# packed them into the middle of the south half and left the rows by the west pins empty; at 0.45
# the logic spreads over the south half and the response registers move next to their pins.
set density 0.45
global_placement -timing_driven -density $density

# SCAN CHAINS
stitch_scan_chains

# PORT BUFFERS
# Every switching port gets its own buffer. Inputs held by case analysis and the asynchronous
# resets are left out by buffer_ports, so they get theirs by hand. The resets' buffers are held:
# on route-07 the tree stage's repair removed the only buffer that cfg_rst_n had.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode core_rst_n cfg_rst_n} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set_dont_touch [get_cells {core_rst_n_buffer* cfg_rst_n_buffer*}]
global_placement -timing_driven -incremental -density $density
write_db $flow_dir/4_1_global.odb

# SPARE CELLS
# Spares stand in the low-density strip under the splinter band, each with its own tie cell
# and inputs tied low, for the ECO comparators. Spare flops take core_clk and stay free of
# dont_touch, which would stop the clock tree builder; the gates and ties are held.
set spare_kinds {
    INVx2_ASAP7_75t_R    12
    NAND2x1_ASAP7_75t_R  10
    NOR2x1_ASAP7_75t_R   10
    AOI21x1_ASAP7_75t_R   8
    AOI22x1_ASAP7_75t_R   4
    SDFHx1_ASAP7_75t_R    8
}
set block [ord::get_db_block]
set ways [macros_of fakeram_256x128]
set band_left [tcl::mathfunc::min {*}[lmap way $ways { microns [[$way getBBox] xMin] }]]
set band_right [tcl::mathfunc::max {*}[lmap way $ways { microns [[$way getBBox] xMax] }]]
set band_bottom [tcl::mathfunc::min {*}[lmap way $ways { microns [[$way getBBox] yMin] }]]
set spare_count [tcl::mathop::+ {*}[dict values $spare_kinds]]
set strip_step [expr {($band_right - $band_left - 4.0) / $spare_count}]
set strip_y [expr {$band_bottom - 3.0}]
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set held {}
set index 0
foreach {master count} $spare_kinds {
    set kind [string tolower [lindex [split $master _] 0]]
    for {set number 0} {$number < $count} {incr number} {
        set name spare_${kind}_$number
        set master_cell [[ord::get_db] findMaster $master]
        set inst [odb::dbInst_create $block $master_cell $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set net [odb::dbNet_create $block ${name}_low]
        [$tie findITerm [lindex $tie_low 1]] connect $net
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect [port_net core_clk]
            } else {
                $iterm connect $net
            }
        }
        set x [expr {$band_left + 2.0 + $index * $strip_step}]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $strip_y]
        $tie setLocation [ord::microns_to_dbu [expr {$x + 1.5}]] [ord::microns_to_dbu $strip_y]
        $inst setPlacementStatus PLACED
        $tie setPlacementStatus PLACED
        if {![$master_cell isSequential]} {
            lappend held $name
        }
        lappend held ${name}_tie
        incr index
    }
}
set_dont_touch $held
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

# DETAILED PLACEMENT
# The channel and ECO-strip density limits have steered global placement and repair. They go
# now, because the taps and end caps under them fail the legality check.
set limited {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        lappend limited [list [$blockage getMaxDensity] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance} > $flow_dir/4_place_paths.rpt
report_checks -path_delay max -group_path_count 500 -format end > $flow_dir/4_place_ends.rpt
check_setup -verbose > $flow_dir/4_place_setup.rpt
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $flow_dir/4_place_grid_$net.rpt
}
write_summary $flow_dir/4_place_summary.txt

# Density reached in each channel and in the ECO strip, as the share of the area that cells cover.
set density_file [open $flow_dir/4_place_density.txt w]
puts $density_file "limit_pct x_um y_um density_pct"
foreach area $limited {
    lassign $area limit left bottom right top
    set covered 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
        set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
        if {$width > 0 && $height > 0} {
            set covered [expr {$covered + double($width) * $height}]
        }
    }
    set density [expr {100.0 * $covered / (double($right - $left) * ($top - $bottom))}]
    puts $density_file "[format %.0f $limit] [format %.1f [microns $left]] [format %.1f [microns $bottom]] [format %.1f $density]"
}
close $density_file

# CHECKPOINT
write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
write_verilog $flow_dir/4_place.v
