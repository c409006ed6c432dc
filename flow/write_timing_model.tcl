foreach lef $::env(DLMAP_LEFS) {
    read_lef $lef
}
foreach lib $::env(DLMAP_LIBS) {
    read_liberty $lib
}
read_def $::env(DLMAP_DEF)
read_spef $::env(DLMAP_SPEF)

# constraints of the mode over the built tree, with clocks propagated
set ::mode func
if {[info exists ::env(DLMAP_MODE)]} {
    set ::mode $::env(DLMAP_MODE)
}
set ::clock_tree_built 1
source $::env(DLMAP_SDC)

set library dlmap_$::env(DLMAP_CORNER)
if {$::mode ne "func"} {
    set library dlmap_${::mode}_$::env(DLMAP_CORNER)
}
write_timing_model -library_name $library -cell_name dlmap $::env(DLMAP_LIB)
