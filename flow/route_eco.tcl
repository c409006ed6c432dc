# timing ECO on the routed, filled database: repair on extracted wires, then route the touched nets again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(DLMAP_ECO_REPORT) w]
set ::clock_tree_built 1

proc note {text} {
    puts $text
    puts $::report $text
    flush $::report
}

# routed wires read with the kit's extraction rules. they hold one nominal corner, so the capacitance unit
# of the parasitics is scaled to each RC extreme as sign-off reads it
define_process_corner -ext_model_index 0 X

# the platform's wire values for estimates overwrite the cut resistances of the technology LEF, which
# extraction takes per via, so they are set back from the LEF
set layer ""
set cut 0
set cuts 0
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER (\S+)} $line - name]} {
        set layer $name
        set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line - ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        incr cuts
    } elseif {[regexp {^END } $line]} {
        set cut 0
    }
}
close $lef
if {$cuts < 6} {
    error "route eco: $cuts cut resistances in $::env(TECH_LEF)"
}
note "cut resistances set from the technology LEF: $cuts"

proc extract {} {
    set nominal $::env(DLMAP_ECO_DIR)/nominal.spef
    extract_parasitics -ext_model_file $::env(DLMAP_ECO_RULES)
    write_spef $nominal
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set in [open $nominal]
        set text [read $in]
        close $in
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            error "route eco: no capacitance unit of 1 PF in $nominal"
        }
        set out [open $::env(DLMAP_ECO_DIR)/$corner.spef w]
        puts -nonewline $out $text
        close $out
        read_spef -corner $corner $::env(DLMAP_ECO_DIR)/$corner.spef
    }
}

# the functional constraints disable the scan input checks, and sourcing them again for shift mode
# does not bring those checks back, so the disable is lifted first
proc mode {name} {
    set ::mode $name
    unset_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrb*]
    source $::env(DLMAP_SDC)
    if {$name eq "func"} {
        source $::env(DLMAP_SRAM_CLOCK_PINS)
        set_clock_uncertainty -hold 0.15 $sram_clock_pins
    }
}

proc slacks {label} {
    foreach name {func shift} {
        mode $name
        foreach corner {slow fast} {
            set setup [worst_slack -corner $corner -max]
            set hold [worst_slack -corner $corner -min]
            note [format "%-6s %-5s %-4s setup %8.3f hold %8.3f" $label $name $corner $setup $hold]
        }
    }
}

proc cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        dict set found $inst [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $found
}

extract
slacks before

# repair
remove_fillers

# the gated branches end up later than the ungated sinks once routed, so the tree is evened out on the
# routed wires before the data paths are repaired against it. it routes its own nets, and its extraction
# leaves nominal capacitance, so the wires are read again at each extreme
source $::env(DLMAP_ECO_CLOCK_TREE)
note "clock tree evened out on routed wires, aim $::env(DLMAP_ECO_CLOCK_SKEW) ns"
extract
slacks tree

set before [cells]
global_route -start_incremental
mode func
repair_timing -setup -setup_margin $::env(DLMAP_ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_cell_moves
repair_timing -hold -hold_margin $::env(DLMAP_ECO_HOLD_MARGIN)
mode shift
repair_timing -hold -hold_margin $::env(DLMAP_ECO_HOLD_MARGIN)

# drivers that the routed wires or the hold buffers left over their capacitance or slew limit
repair_design -cap_margin $::env(CAP_MARGIN)
detailed_placement
set after [cells]

# every net of a new, resized or moved cell loses its wires
set touched {}
set changed 0
dict for {inst place} $after {
    if {[dict exists $before $inst] && [dict get $before $inst] eq $place} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched $net 1
        }
    }
}
foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "cells changed: $changed, nets routed again: [dict size $touched]"
global_route -end_incremental -congestion_report_file $::env(DLMAP_ECO_DIR)/congestion.rpt

# detailed routing of the touched nets, with antenna repair as in the flow
set route_args [list -output_drc $::env(DLMAP_ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
}
if {![design_is_routed]} {
    error "route eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract
slacks after
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
