source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and fill would hide the cells and signal wires under them.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE_FILE)
