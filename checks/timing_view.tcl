foreach lib $::env(DLMAP_LIBS) {
    read_liberty $lib
}
if {$::env(DLMAP_SIDE) eq "flat"} {
    foreach lef $::env(DLMAP_LEFS) {
        read_lef $lef
    }
    read_def $::env(DLMAP_DEF)
} else {
    read_liberty $::env(DLMAP_VIEW)
    read_verilog $::env(DLMAP_WRAPPER)
    link_design dlmap_wrapper
}

# clocks, case analysis, derates and exceptions of the mode as signed off
# the port budgets and the load are skipped while the constraints are read, because the views carry neither and
# both sides get the same plain ones below.
set ::mode $::env(DLMAP_MODE)
set ::clock_tree_built 1
set skipped {set_input_delay set_output_delay set_load set_driving_cell}
foreach command $skipped {
    rename $command ::skipped_$command
    proc $command args {}
}
source $::env(DLMAP_SDC)
foreach command $skipped {
    rename $command {}
    rename ::skipped_$command $command
}

# plain port constraints
set_load 0.020 [all_outputs]
set ports {}
foreach {port clock} $::env(DLMAP_PORTS) {
    set pin [get_ports $port]
    if {[llength $pin] != 1} {
        error "timing_view: no port $port"
    }
    if {[get_property $pin direction] eq "input"} {
        set_input_delay 0.0 -clock $clock $pin
    } else {
        set_output_delay 0.0 -clock $clock $pin
    }
    lappend ports $port $clock
}

# a load set after the parasitics are read is timed wrongly, so they come last
if {$::env(DLMAP_SIDE) eq "flat"} {
    read_spef $::env(DLMAP_SPEF)
}

proc worst {arguments} {
    set ends [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [lindex $ends 0]
}

set times [open $::env(DLMAP_TIMES) w]
foreach {port clock} $ports {
    set pin [get_ports $port]
    if {[get_property $pin direction] eq "input"} {
        foreach {check delay} {setup max hold min} {
            set end [worst [list -from $pin -to [get_clocks $clock] -path_delay $delay]]
            set slack [expr {$end eq "" ? "none" : [get_property $end slack]}]
            puts $times "$port $clock $check $slack"
        }
    } else {
        foreach {check delay} {clock_to_output_late max clock_to_output_early min} {
            set end [worst [list -from [get_clocks $clock] -to $pin -path_delay $delay]]
            set arrival none
            if {$end ne ""} {
                set arrival [get_property [lindex [get_property $end points] end] arrival]
            }
            puts $times "$port $clock $check $arrival"
        }
    }
}
close $times
