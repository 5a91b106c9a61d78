# gatesyn tools/synth_unit.tcl OUT_DIR TOP NAME=VALUE RTL_FILES..
# One module alone, with the base's libraries, cells and register policy, and a clock of the
# core's period on its port clk: for the cost of a change to that module. The netlist is
# counted, never laid out.
lassign $argv out_dir top parameter
set rtl_files [lrange $argv 3 end]
set ::env(SIGNOFF_MODE) func
source flow/settings.tcl

set_thread_count $threads
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach pattern $dont_use {
    set_dont_use -quiet $pattern
}
set_tie_cells -low $tie_low -high $tie_high
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter $parameter {*}$rtl_files
file mkdir $out_dir
set sdc [open $out_dir/unit.sdc w]
puts $sdc "create_clock -name clk -period 1250 \[get_ports clk\]"
close $sdc
read_sdc $out_dir/unit.sdc
set_timing_derate -late -cell_delay 1.10
synthesize

write_netlist $out_dir/unit.v
report_results > $out_dir/unit_results.txt
