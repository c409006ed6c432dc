source [file join [file dirname [info script]] routed_layout.tcl]

proc pin_named {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    return ""
}

proc passes_through {cell} {
    set lib_cell [get_lib_cells -of_objects $cell]
    return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

# an unrouted net reads as ideal, so every net of a tree must carry wires
proc routed {net} {
    if {[[sta::sta_to_db_net $net] getWire] eq "NULL"} {
        error "reset tree: [get_full_name $net] has no wires"
    }
}

proc finite {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "reset tree: no $what"
    }
    return $value
}

foreach sync {u_rst_core u_rst_zone u_rst_ifft_zone u_rst_reg} {
    set name [string range $sync 2 end]
    set stage [get_cells -quiet $sync.stage_sync*]
    if {[llength $stage] != 1} {
        error "reset tree: no synchronizer $sync"
    }
    set output [pin_named $stage Q]

    # bypass mux: the first cell past the synchronizer's buffers that has a select
    set net [get_nets -of_objects $output]
    set mux ""
    set gate ""
    while {$mux eq ""} {
        routed $net
        set next ""
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            if {[pin_named $cell S] ne "" && [get_property $pin lib_pin_name] in {A0 A1}} {
                set mux $cell
                set sync_input [get_property $pin lib_pin_name]
            } elseif {[string match *eco1_clear_gate [get_full_name $cell]]} {
                # ECO 1 takes the clear from the second and third stages through one OR gate, beside which
                # the second stage's old buffers may be left without loads
                set gate $cell
            } elseif {[passes_through $cell]} {
                set next $cell
            }
        }
        if {$mux eq "" && $gate ne ""} {
            set next $gate
            set gate ""
        }
        if {$mux eq "" && $next eq ""} {
            error "reset tree: no scan bypass after [get_full_name $stage]"
        }
        if {$mux eq ""} {
            set net [get_nets -of_objects [get_pins -of_objects $next -filter "direction==output"]]
        }
    }

    # its select comes from scan_mode, and scan_mode low picks the synchronizer
    set net [get_nets -of_objects [pin_named $mux S]]
    set inversions 0
    while {[llength [get_ports -quiet -of_objects $net]] == 0} {
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
        if {![passes_through $driver]} {
            error "reset tree: [get_full_name $mux] is selected by [get_full_name $net], not scan_mode"
        }
        if {[get_property [get_lib_cells -of_objects $driver] is_inverter]} {
            incr inversions
        }
        set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction==input"]]
    }
    if {[get_full_name [get_ports -of_objects $net]] ne "scan_mode"} {
        error "reset tree: [get_full_name $mux] is selected by [get_full_name $net], not scan_mode"
    }
    if {($sync_input eq "A0") != ($inversions % 2 == 0)} {
        error "reset tree: [get_full_name $mux] passes the synchronizer only in scan mode"
    }

    # loads, with the buffers and inverters above each
    set sinks {}
    set cells 0
    set todo [list [list [get_nets -of_objects [pin_named $mux X]] 0 0]]
    while {[llength $todo]} {
        set todo [lassign $todo step]
        lassign $step net depth inverted
        routed $net
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            set cell [get_cells -of_objects $pin]
            if {[passes_through $cell]} {
                incr cells
                set flip [get_property [get_lib_cells -of_objects $cell] is_inverter]
                lappend todo [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] [expr {$depth + 1}] [expr {$inverted ^ $flip}]]
            } else {
                lappend sinks [list $pin $depth $inverted]
            }
        }
    }
    set reset_pins [lmap sink $sinks { expr {[get_property [lindex $sink 0] lib_pin_name] in {RESET_B SET_B} ? [lindex $sink 0] : [continue]} }]
    if {![llength $reset_pins]} {
        error "reset tree: $sync reaches no reset pin"
    }
    set depths [lmap sink $sinks { lindex $sink 1 }]

    # insertion from the synchronizer output to each load, on the edge that releases the reset there
    set late_start [finite [get_property $output arrival_max_rise] "arrival at [get_full_name $output]"]
    set early_start [finite [get_property $output arrival_min_rise] "arrival at [get_full_name $output]"]
    set latest -1e30
    set earliest 1e30
    foreach sink $sinks {
        lassign $sink pin depth inverted
        set edge [expr {$inverted ? "fall" : "rise"}]
        set late [finite [get_property $pin arrival_max_$edge] "arrival at [get_full_name $pin]"]
        set early [finite [get_property $pin arrival_min_$edge] "arrival at [get_full_name $pin]"]
        set latest [expr {max($latest, $late - $late_start)}]
        set earliest [expr {min($earliest, $early - $early_start)}]
    }

    # recovery and removal at the reset pins; a pin clocked apart from the synchronizer has no removal check
    set worst {}
    foreach check {recovery removal} property {slack_max slack_min} {
        set slack 1e30
        set at none
        set unchecked 0
        foreach pin $reset_pins {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                incr unchecked
            } elseif {$value < $slack} {
                set slack $value
                set at [get_full_name $pin]
            }
        }
        dict set worst $check [list [finite $slack "$check slack on $name"] $at $unchecked]
    }

    puts [format "%s %s: %d loads (%d reset pins), %d buffers and inverters, depth %d (shallowest %d)" \
        $name $::env(DLMAP_CORNER) [llength $sinks] [llength $reset_pins] $cells \
        [tcl::mathfunc::max {*}$depths] [tcl::mathfunc::min {*}$depths]]
    puts [format "  insertion %.3f ns latest, %.3f ns earliest, from %s" $latest $earliest [get_full_name $output]]
    puts [format "  recovery  %+.3f ns at %s (%d pins unchecked)" {*}[dict get $worst recovery]]
    puts [format "  removal   %+.3f ns at %s (%d pins unchecked)" {*}[dict get $worst removal]]
}
