source flow/settings.tcl
source flow/common.tcl
set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

set_thread_count $threads
read_design_views
read_db $flow_dir/7_final.odb

# EXTRACTION
# The platform's rules hold a single model, so SS and FF take the same one and their files
# come out alike. Vias take the platform's resistances, as in the flow's own extraction.
set rule_model {SS 0 FF 0}
if {![dict exists $rule_model $corner]} {
    error "views: no extraction model for corner $corner"
}
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index [dict get $rule_model $corner] $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ptw_$corner.spef
