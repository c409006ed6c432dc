# the routed layout of DLMAP_DEF at the library corner DLMAP_CORNER, with the wires extracted. the extraction
# rules hold one nominal corner, so the extracted capacitance is scaled to the RC extreme that goes with
# each library corner, as sign-off takes it, and resistance stays nominal
set cap_scale [dict get {slow 1.12 fast 0.88} $::env(DLMAP_CORNER)]

foreach lef $::env(DLMAP_LEFS) {
    read_lef $lef
}
foreach lib $::env(DLMAP_LIBS) {
    read_liberty $lib
}
read_def $::env(DLMAP_DEF)
set ::clock_tree_built 1
read_sdc $::env(DLMAP_SDC)

# parasitics from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(DLMAP_RC_RULES)

# the scaling acts on extracted values, so it follows the extraction
adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale
write_spef $::env(DLMAP_SPEF)
read_spef $::env(DLMAP_SPEF)
