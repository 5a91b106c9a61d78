source flow/settings.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)

read_corner_views
read_db $flow_dir/7_final.odb
read_spef $flow_dir/7_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file

# SRAM CLOCK PIN SLEW
# The sign-off judges the registers' clock pins, not the macros'. Each macro's clock pin is held
# here to the transition its own Liberty view gives (227 ps) at the slow corner.
set limit [expr {[info exists ::env(SRAM_CLOCK_LIMIT_PS)] ? $::env(SRAM_CLOCK_LIMIT_PS) : 227.0}]
set worst 0.0
set failed 0
foreach master $macro_masters {
    foreach inst [macros_of $master] {
        set pin [get_pins [$inst getName]/clk]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set worst [expr {max($worst, $slew)}]
        set verdict [expr {$slew <= $limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            incr failed
        }
        puts "$verdict [$inst getName] clk slew [format %.1f $slew] ps, limit [format %.0f $limit] ps"
    }
}
puts "SRAM CLOCK worst slew [format %.1f $worst] ps, margin [format %.1f [expr {$limit - $worst}]] ps, $failed over the limit"
if {$failed > 0} {
    exit 1
}
