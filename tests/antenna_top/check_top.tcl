foreach lef $::env(DLMAP_LEFS) {
    read_lef $lef
}
read_def $::env(DLMAP_DEF)

check_antennas -verbose -report_file $::env(DLMAP_REPORT)
puts "antenna nets violated: [ant::antenna_violation_count]"
