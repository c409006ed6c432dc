# setup slack of every clock gate's enable on the routed layout, in func mode at the slow corner, with
# extracted capacitance scaled to the RC extreme as sign-off takes it. fails on a negative slack.
source [file join [file dirname [info script]] routed_layout.tcl]

# enable pins of the latch gates
set enables {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "GATE"} {
            lappend enables $pin
        }
    }
}
if {![llength $enables]} {
    error "gate enables: no clock gate found"
}

set slacks {}
foreach pin $enables {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "gate enables: [get_full_name $pin] is not timed"
    }
    lappend slacks [list $slack [get_full_name $pin] $pin]
}
set slacks [lsort -real -index 0 $slacks]
set negative [llength [lsearch -all -inline -index 0 -regexp $slacks {^-}]]

puts [format "gate enables %s: %d clock gates, worst slack %.3f ns, %d negative" $::env(DLMAP_CORNER) [llength $slacks] \
    [lindex $slacks 0 0] $negative]
foreach entry [lrange $slacks 0 9] {
    puts [format "  %7.3f  %s" [lindex $entry 0] [lindex $entry 1]]
}
report_checks -through [lindex $slacks 0 2] -path_delay max -format full_clock_expanded -digits 3
exit [expr {$negative > 0}]
