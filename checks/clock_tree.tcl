# limits of the specification for clk_core
set insertion_limit 3.0
set skew_limit 0.6
source [file join [file dirname [info script]] routed_layout.tcl]

# sinks: register and SRAM clock pins that clk_core reaches
set sinks {}
set macro_pins 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {"clk_core" ni [get_full_name [get_property $pin clocks]]} continue
    lappend sinks $pin
    if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
        incr macro_pins
    }
}
if {![llength $sinks]} {
    error "clock tree: no clk_core sink found"
}
if {!$macro_pins} {
    error "clock tree: no SRAM clock pin on clk_core"
}

# every net from the port to a sink must carry wires, since an unrouted net reads as ideal
set visited {}
set unrouted {}
foreach pin $sinks {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
        dict set visited [$net getName] 1
        if {[$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set clock [$inst findITerm CLK]
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {$clock ne "NULL"} {
            set net [$clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "clock tree: [$inst getName] drives clk_core sinks and is no buffer, inverter or clock gate"
        }
    }
}
if {[llength $unrouted]} {
    error "clock tree: [llength $unrouted] clk_core nets without wires, such as [lindex $unrouted 0]"
}

# latest and earliest arrival, derates included
set latest {-1e30 none}
set earliest {1e30 none}
set worst_slew {0 none}
foreach pin $sinks {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        error "clock tree: $name has no clock arrival"
    }
    if {$late > [lindex $latest 0]} {
        set latest [list $late $name]
    }
    if {$early < [lindex $earliest 0]} {
        set earliest [list $early $name]
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew > [lindex $worst_slew 0]} {
        set worst_slew [list $slew $name]
    }
}
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts [format "clk_core %s: %d sinks (%d SRAM clock pins), %d tree nets" $::env(DLMAP_CORNER) [llength $sinks] $macro_pins [dict size $visited]]
puts [format "  insertion %.3f ns at %s (limit %.1f)" $insertion [lindex $latest 1] $insertion_limit]
puts [format "  earliest  %.3f ns at %s" [lindex $earliest 0] [lindex $earliest 1]]
puts [format "  skew      %.3f ns (limit %.1f)" $skew $skew_limit]
puts [format "  worst sink slew %.3f ns at %s" [lindex $worst_slew 0] [lindex $worst_slew 1]]

set failed 0
if {$insertion > $insertion_limit} {
    puts "FAIL: insertion delay over the limit"
    set failed 1
}
if {$skew > $skew_limit} {
    puts "FAIL: skew over the limit"
    set failed 1
}
exit $failed
