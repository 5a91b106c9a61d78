source flow/settings.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)

set_thread_count $threads
read_design_views
read_db $flow_dir/7_final.odb

# ABSTRACT
# Shapes as drawn, without bloating. flow/lef_view.py keeps the pins and the supply straps
# of this file and replaces the obstructions on M1 to M7.
write_abstract_lef -bloat_factor 0 $views_dir/ptw_drawn.lef

# NETLIST WITH SUPPLIES
# For LVS at the die, every cell with its VDD and VSS. Fillers carry no logic and are left out,
# as in the flow's own netlist.
write_verilog -include_pwr_gnd -remove_cells $filler_cells $views_dir/ptw_pg.v
