lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
set ::env(SIGNOFF_MODE) func
source flow/settings.tcl

set_thread_count $threads

# LIBRARIES
# Every Vt is offered, and the macros come last because the first Liberty sets the units.
foreach lib $slow_libs {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
flow_source $platform_dir/setRC.tcl

foreach pattern $dont_use {
    set_dont_use -quiet $pattern
}
set_tie_cells -low $tie_low -high $tie_high

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay, so that the
# equivalence and sign-off checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $design {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis aims 5% later than the layout's derate, to leave room for the wires that
# placement finds longer than its estimate.
set_timing_derate -late -cell_delay 1.10

synthesize -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/1_synth.v
report_results > $out_dir/1_synth_results.txt
report_cell_usage > $out_dir/1_synth_cells.txt
report_estimate > $out_dir/1_synth_estimate.txt
report_checks -path_count 20 > $out_dir/1_synth_paths.txt
