foreach lef $::env(DLMAP_LEFS) {
    read_lef $lef
}
foreach lib $::env(DLMAP_LIBS) {
    read_liberty $lib
}
read_def $::env(DLMAP_DEF)
read_spef $::env(DLMAP_SPEF)

set ::mode $::env(DLMAP_MODE)
set ::clock_tree_built 1
source $::env(DLMAP_SDC)
write_sdc -no_timestamp $::env(DLMAP_SDC_OUT)

# the disabled scan arcs name the library of this session, so they are widened to the cells of every corner
set file [open $::env(DLMAP_SDC_OUT)]
set text [read $file]
close $file
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
set file [open $::env(DLMAP_SDC_OUT) w]
puts -nonewline $file $text
close $file
