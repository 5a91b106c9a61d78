# DESIGN
set design ptw
set threads 4
set layout_threads 8
set sdc_file constraints/ptw.sdc

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set vt_tags {L R SL}

proc corner_libraries {corner} {
    global lib_dir vt_tags
    set files {}
    foreach vt $vt_tags {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    return $files
}

# The SIMPLE group of RVT has a second FF view of 2025; the 2021 one matches the others.
proc pick_libraries {files} {
    lsearch -all -inline -not $files *_250407.lib.gz
}

set slow_libs [pick_libraries [corner_libraries SS]]
set fast_libs [pick_libraries [corner_libraries FF]]

# The macros have a typical view only. Their time unit is 1 ns, so they are read after the cells.
set macro_masters {fakeram_256x128 fakeram7_128x64}
set macro_libs [lmap macro $macro_masters { file join $lib_dir $macro.lib }]
set macro_lefs [lmap macro $macro_masters { file join $lef_dir $macro.lef }]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_tags { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set site asap7sc7p5t

# CELLS
# DFFHQx4 has no scan twin. The x1p and xp cells crowd the pins of M1 and M2.
set dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFL* DHL* DLL*}
set tap_master TAPCELL_ASAP7_75t_R
set tie_low {TIELOx1_ASAP7_75t_R L}
set tie_high {TIEHIx1_ASAP7_75t_R H}

# The scan twin of each functional flop
set scan_twin {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_chains 8
set cfg_chain 7

# FLOORPLAN
# The floorplan check reads these too.
set utilization 0.52
set utilization_tolerance 2.0
set aspect 1.5
set core_margin 2.16
set channel 16.0
set cache_gap 0.48
set keepout 25.0
set west_pin_top 86.0
set west_ports {core_clk core_rst_n iotlb_*}
set south_ports {axi_*}
set north_ports {cfg_clk cfg_rst_n inv_* reg_* scan_* test_mode}
set north_layers {M5 M7}

# LAYERS
# Signals stay on M2 to M7, clocks on M4 to M7. M8 and M9 carry power.
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
# M8 and M9 carry power alone. Their straps take the deck's widest metal (2 um) less a
# margin, at the spacing of wide metal (1 um), so each rail has a strap every 6 um.
set top_strap_width 1.92
set top_strap_spacing 1.08
set top_strap_pitch 6.0

# CLOCK TREE
# Register clock pins are held to 60 ps at TT; the tree aims at 45 ps at SS.
set clock_sink_slew 45
set clock_skew 40
set sram_clock_buffer BUFx24_ASAP7_75t_R
set sram_clock_gate ICGx4_ASAP7_75t_R
set sram_clock_delay 25
set sram_clock_trials 8
set scan_enable_buffer BUFx4f_ASAP7_75t_R
set scan_enable_fanout 20
set scan_enable_branch BUFx8_ASAP7_75t_R
set scan_enable_branches 6
set scan_enable_slew_margin 30

# TIMING REPAIR
# Margins in ps, for what routing and extraction add after the tree. The hold margins of the
# tree and global-route repairs cover the most that each stage's estimate overstated the
# extracted fast-corner slack on route-06, at the endpoints held near the margin. The ECO
# keeps its own.
set setup_margin 20
set cts_hold_margin 7
set route_hold_margin 7
set hold_margin 10

# The last hold repair, on extracted wires, keeps route-06's sign-off figure at the fast corner
# (+5.8 ps), since the flow's extraction has read at or below the sign-off's at the worst
# endpoints.
set extracted_hold_margin 6

# ROUTING
set global_route_adjustment 0.25
set grt_setup_floor -25

# FINISH
set filler_cells [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set cell_gds [lmap vt $vt_tags { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set layout_tech $platform_dir/KLayout/asap7.lyt
