foreach lef $::env(DLMAP_LEFS) {
    read_lef $lef
}
read_def $::env(DLMAP_DEF)

# fill cells and supply straps would hide the cells and signal wires
save_image -width [expr {[info exists ::env(DLMAP_IMAGE_WIDTH)] ? $::env(DLMAP_IMAGE_WIDTH) : 1200}] \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(DLMAP_IMAGE)
