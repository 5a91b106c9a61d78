source flow/settings.tcl
source flow/common.tcl
source flow/scan.tcl
set flow_dir $::env(FLOW_DIR)

set_thread_count $threads
read_design_views
read_verilog $flow_dir/1_synth.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds cells, taps and macros at 52% utilization, 3:2 wider than tall:
#   core area = (synthesized cells + scan swap + repair growth + taps + macros) / 0.52
# For the RTL of run place-02 this gave
#   (6229 + 695 + 692 + 217 + 14125) um2 / 0.52 = 42228 um2, a core of 250.61 x 168.48 um.
# Repair growth is taken as 10% of the scan netlist's cells. Once the outline is frozen,
# outline_um in flow/outline.tcl holds it, and the derivation is only printed.
set repair_growth 0.10
set row_height 0.27
set site_width 0.054

set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin_master $inst]
    if {$twin ne ""} {
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}
set repair_area [expr {$repair_growth * ($cell_area + $scan_area)}]

# Taps stand every 25 um in every row, and at both row ends.
set tap_distance 25.0
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set estimate [expr {($cell_area + $scan_area + $repair_area + $macro_area) / $utilization}]
set rows [expr {sqrt($estimate / $aspect) / $row_height}]
set taps [expr {$rows * (sqrt($estimate * $aspect) / $tap_distance + 2)}]
set tap_total [expr {$taps * $tap_area}]
set core_area [expr {($cell_area + $scan_area + $repair_area + $tap_total + $macro_area) / $utilization}]

# Rows come in multiples of 8, and the margin is 2.16 um, so that the core edges lie on the
# M4 track grid (0.048 um) and the macros flush with them have their pins on tracks.
set core_height [expr {sqrt($core_area / $aspect)}]
set row_count [expr {8 * round($core_height / $row_height / 8)}]
set core_height [expr {$row_count * $row_height}]
set site_count [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$site_count * $site_width}]

if {[file exists flow/outline.tcl]} {
    source flow/outline.tcl
    lassign $outline_um core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts "OUTLINE cells [format %.0f $cell_area] um2, scan swap [format %.0f $scan_area] um2,\
      repair growth [format %.0f $repair_area] um2, taps [format %.0f $tap_total] um2,\
      macros [format %.0f $macro_area] um2"
puts "OUTLINE core [format %.2f $core_width] x [format %.2f $core_height] um\
      ([format %.0f [expr {$core_width * $core_height}]] um2 for [format %.0f $core_area] um2 at\
      [format %.0f [expr {100 * $utilization}]]%), die [format %.2f $die_width] x [format %.2f $die_height] um"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]

# SPLINTER BAND
# Four pairs of ways along the north core edge. In each pair the west way is mirrored (FN)
# and the east way upright (N), so their pins face a shared channel, and pairs meet back to back.
set ways [macros_of fakeram_256x128]
if {[llength $ways] != 8} {
    error "floorplan: expected 8 splinter-cache ways, found [llength $ways]"
}
set way_width [macro_width [lindex $ways 0]]
set way_height [macro_height [lindex $ways 0]]
set band_bottom [expr {$core_top - $way_height}]
set x $core_left
set channels {}
foreach {west east} $ways {
    place_macro -macro_name [$west getName] -location [list $x $band_bottom] -orientation MY
    set x [expr {$x + $way_width}]
    lappend channels [list $x $band_bottom [expr {$x + $channel}] $core_top]
    set x [expr {$x + $channel}]
    place_macro -macro_name [$east getName] -location [list $x $band_bottom] -orientation R0
    set x [expr {$x + $way_width}]
}
set band_right $x

# WALK CACHES
# Two columns of four at the south-east corner, guest cache west (FN) and host cache east (N),
# facing one channel with their backs to the east edge. The macros of a column stand a small
# gap apart, because the lowest read-data pin of one lies 48 nm above its edge, and a wire to it
# breaks the M4 spacing to the obstruction of the macro below.
set caches [macros_of fakeram7_128x64]
set guest [lmap inst $caches { expr {[string match *gpsc* [$inst getName]] ? $inst : [continue]} }]
set host [lmap inst $caches { expr {[string match *s2wc* [$inst getName]] ? $inst : [continue]} }]
if {[llength $guest] != 4 || [llength $host] != 4} {
    error "floorplan: expected 4 + 4 walk-cache macros, found [llength $guest] + [llength $host]"
}
set cache_width [macro_width [lindex $caches 0]]
set cache_height [macro_height [lindex $caches 0]]
set host_x [expr {$core_right - $cache_width}]
set guest_x [expr {$host_x - $channel - $cache_width}]
set y $core_bottom
foreach west $guest east $host {
    place_macro -macro_name [$west getName] -location [list $guest_x $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list $host_x $y] -orientation R0
    set y [expr {$y + $cache_height + $cache_gap}]
}
set columns_top [expr {$y - $cache_gap}]
lappend channels [list [expr {$guest_x + $cache_width}] $core_bottom $host_x $columns_top]
if {$guest_x < $band_right && $columns_top > $band_bottom} {
    error "floorplan: walk-cache columns overlap the splinter band; the outline is too small"
}

foreach inst [concat $ways $caches] {
    $inst setPlacementStatus FIRM
}

# KEEP-OUT
# The die's north-east corner is kept for the thermal and voltage monitor: no cells, no rows
# and no shapes on M1 to M7.
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    create_obstruction -region $keepout_box -layer $layer
}

# ROWS AND TAPS
# Rows keep 0.8 um from the macros, which leaves 14.4 um in a channel: narrower rows get no taps.
trim_rows_in $keepout_box
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 0.8 -halo_width_y 0.54

# CHANNELS AND ECO STRIP
# The channels hold the tag compare and pre-mux of their ways, at no more than half density.
foreach box $channels {
    create_blockage -region $box -max_density 50
}

# A strip of low density under the band keeps room for the ECO comparators and the spare cells.
set strip_height 8.64
set eco_strip [list $core_left [expr {$band_bottom - $strip_height}] $band_right $band_bottom]
create_blockage -region $eco_strip -max_density 40

# PINS
# West, lower 86 um: the IOTLB and the core clock and reset.
# South, west of the walk caches: AXI.
# North, over the band on M5 and M7: invalidation, registers, scan, test and the cfg clock and reset.
set pin_gap 2.0
set west_top [expr {min($west_pin_top, $band_bottom)}]
spread_pins [ordered_ports $west_ports] west $pin_gap $west_top {M4 M6}
spread_pins [ordered_ports $south_ports] south $pin_gap [expr {$guest_x - $pin_gap}] {M5 M7}
spread_pins [ordered_ports $north_ports] north $pin_gap $band_right $north_layers

# SCAN FLOPS
replace_scan_flops

# CHECKPOINT
write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
