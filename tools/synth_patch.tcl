# gatesyn tools/synth_patch.tcl OUT_DIR TOP VERILOG
# A combinational module alone, mapped for area onto the base's libraries and cells: the late
# change's patch logic between the base's nets (flow/eco_rectify.py --map). No clock, no port
# buffers but where two ports carry one net; the netlist is read back by the rectifier and
# never laid out by itself.
lassign $argv out_dir top verilog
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
set_design_rules -same_polarity

read_rtl -top $top $verilog
file mkdir $out_dir
synthesize -goal area -effort high

write_netlist $out_dir/patch_mapped.v
report_results > $out_dir/patch_results.txt
