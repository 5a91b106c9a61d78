source flow/settings.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)

set_thread_count $threads
read_design_views
read_db $flow_dir/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, then straps that turn at every layer (M5 up, M6 across, M7 up, M8
# across, M9 up), so that each layer crosses the one below. The M9 straps are the block's
# supply pins. Rails and straps below M8 stop at the keep-out's obstructions.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0
# The offsets put a strap of M9 within 3 um of each assumed bump's centre, on its own rail,
# and a VDD strap of M8 along each row of VDD bumps.
add_pdn_stripe -grid core -layer M8 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset 2.40
add_pdn_stripe -grid core -layer M9 -width $top_strap_width -spacing $top_strap_spacing -pitch $top_strap_pitch -offset 3.24

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays put V6 cuts 34 nm apart and V8 cuts too close for the rule deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 bars across each macro. Denser M5 straps over the macros
# take them up to the M6 straps of the core grid.
define_pdn_grid -name macros -macro -cells {fakeram_256x128}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The walk-cache macros stand a small gap apart, so their edges fall off the M6 pitch and an
# M5 strap that ended at an edge would stop inside an M6 strap with no room for a via. Their
# straps run 1.0 um below and 0.3 um above each macro, so that they cross those M6 straps
# whole; more above would cut the core straps over the rails beside the top macro.
define_pdn_grid -name caches -macro -cells {fakeram7_128x64} -halo {0.0 1.0 0.0 0.3}
add_pdn_stripe -grid caches -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 0.5
add_pdn_connect -grid caches -layers {M4 M5}
add_pdn_connect -grid caches -layers {M5 M6}

pdngen -failed_via_report $flow_dir/3_pdn_failed_vias.rpt

# CHECKPOINT
write_db $flow_dir/3_pdn.odb
write_def $flow_dir/3_pdn.def
