define_corners slow fast
foreach lib $::env(DLMAP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(DLMAP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DLMAP_ODB)

# func mode alone is timed here. shift mode is left to sign-off, because the scan arcs that func mode
# disables stay disabled for the rest of a session.
set ::clock_tree_built 1
read_sdc $::env(DLMAP_SDC)
source $::env(DLMAP_SET_RC)
source $::env(DLMAP_GLOBAL_ROUTE_TCL)
source $::env(DLMAP_ROUTER_CHECKS)

# routed wires extracted, and handed to the timer as SPEF
proc extracted {} {
    set spef [file rootname $::env(DLMAP_REPORT)].spef
    extract_parasitics -ext_model_file $::env(DLMAP_RC_RULES)
    write_spef $spef
    read_spef $spef
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(DLMAP_REPORT) w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc plain {name} {
    string map {\\ {}} $name
}

proc find_net {name} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [plain [$inst getName]]/$pin is not connected"
    }
    return $net
}

proc only {what items} {
    if {[llength $items] != 1} {
        error "eco: [llength $items] $what found, one expected"
    }
    lindex $items 0
}

proc distance {inst x y} {
    set box [$inst getBBox]
    expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($::units)}
}

proc worst_slack {corner side args} {
    set worst inf
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc total_wire {} {
    set length 0
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    expr {$length / double($::units)}
}

# timing and wire of A0
extracted
set slack_before {}
foreach corner {slow fast} {
    foreach side {max min} {
        dict set slack_before $corner $side [worst_slack $corner $side]
    }
}
set wire_before [total_wire]

# every cell as placed in A0, fill and tie cells included
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# change points and spares
set pilot {}
set first {}
set spares {}
set cfg_wdata7 {}
set msg_overflow {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.u_lane\.pilot_odd\$} $name -> lane]} {
        dict lappend pilot $lane $inst
    } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane\.first_symbol_odd\$} $name -> lane]} {
        dict lappend first $lane $inst
    } elseif {[regexp {^spare_(\d+)_(\d+)_([a-z]+)\d+$} $name -> row column kind]} {
        dict lappend spares "${row}_$column $kind" $name
    } elseif {[regexp {^u_reg_if\.cfg_wdata\[7\]\$} $name]} {
        lappend cfg_wdata7 $inst
    } elseif {[regexp {^u_msg_asm\.msg_overflow\$} $name]} {
        lappend msg_overflow $inst
    }
}
set lanes $::env(DLMAP_LANES)
if {[dict size $pilot] != $lanes || [dict size $first] != $lanes} {
    error "eco: pilot_odd in [dict size $pilot] lanes and first_symbol_odd in [dict size $first], $lanes expected"
}
if {![dict size $spares]} {
    error "eco: no spare cells"
}

# a spare is free while the inputs it uses are on its cluster's tie nets. a flop's clock, reset and
# scan pins stay as they are.
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match *_flop* [$inst getName]] && $pin ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^spare_\d+_\d+_low\d+$} [$net getName]]} {
            return 0
        }
    }
    return 1
}

proc free_spares {cluster kind} {
    set found {}
    if {![dict exists $::spares "$cluster $kind"]} {
        return {}
    }
    foreach name [lsort -dictionary [dict get $::spares "$cluster $kind"]] {
        set inst [$::block findInst $name]
        if {[is_free $inst] && $inst ni $::used} {
            lappend found $inst
        }
    }
    return $found
}

set clusters [lsort -unique [lmap key [dict keys $spares] { lindex $key 0 }]]

set used {}
set touched {}

# moves a pin to a net, releasing and restoring the dont_touch of its cell and of both nets
proc move {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::touched $old
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        lappend ::touched $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc new_net {name} {
    if {[$::block findNet [string map {[ \\[ ] \\]} $name]] ne "NULL"} {
        error "eco: net $name is already there"
    }
    odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]
}

# nearest free XOR to each pilot_odd flop
set lane_edits {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set flop [only "pilot_odd flops in lane $lane" [dict get $pilot $lane]]
    set source [only "first_symbol_odd flops in lane $lane" [dict get $first $lane]]
    set parity [find_net "g_lane\[$lane\].u_lane.symbol_parity"]
    if {[pin_net $flop D] ne $parity} {
        error "eco: [plain [$flop getName]]/D is not on [plain [$parity getName]]"
    }
    set box [$flop getBBox]
    set best {}
    set best_distance inf
    foreach cluster $clusters {
        foreach xor [free_spares $cluster xor] {
            set length [distance $xor [$box xCenter] [$box yCenter]]
            if {$length < $best_distance} {
                set best $xor
                set best_distance $length
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free spare XOR for lane $lane"
    }
    lappend used $best
    dict set lane_edits $lane [list $flop $best $parity [pin_net $source Q] $best_distance]
}

# overflow flag from one cluster near the STATUS read path
set status_rsvd [find_net u_regs.status_rsvd]
set status_wr [find_net u_regs.status_wr]
set tie [$block findInst u_regs.u_status_rsvd]
if {$tie eq "NULL" || [pin_net $tie L_LO] ne $status_rsvd} {
    error "eco: u_regs.status_rsvd is not driven by the tie cell u_regs.u_status_rsvd"
}
set write_bit [pin_net [only "u_reg_if.cfg_wdata\[7\] registers" $cfg_wdata7] Q]
set overflow [pin_net [only "u_msg_asm.msg_overflow registers" $msg_overflow] Q]
set readers [lmap iterm [$status_rsvd getITerms] { expr {[$iterm getInst] eq $tie ? [continue] : $iterm} }]
if {![llength $readers]} {
    error "eco: u_regs.status_rsvd has no load"
}
set x 0
set y 0
foreach iterm $readers {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xCenter] / double([llength $readers])}]
    set y [expr {$y + [$box yCenter] / double([llength $readers])}]
}
set cluster {}
set best_distance inf
foreach candidate $clusters {
    set flops [free_spares $candidate flop]
    if {![llength $flops] || [llength [free_spares $candidate nand]] < 3 || ![llength [free_spares $candidate inv]]} continue
    set length [distance [lindex $flops 0] $x $y]
    if {$length < $best_distance} {
        set cluster $candidate
        set best_distance $length
    }
}
if {$cluster eq ""} {
    error "eco: no spare cluster with a free flop, three NAND2 and an INV"
}
set flag [lindex [free_spares $cluster flop] 0]
lassign [free_spares $cluster nand] clear hold next
set invert [lindex [free_spares $cluster inv] 0]
lappend used $flag $clear $hold $next $invert
set chain [pin_net $flag Q]
if {[$chain getBTermCount]} {
    error "eco: [plain [$flag getName]]/Q drives a port"
}

# edits
global_route -start_incremental

dict for {lane edit} $lane_edits {
    lassign $edit flop xor parity source
    set output [new_net "g_lane\[$lane\].u_lane.pilot_odd_next"]
    move $xor A $parity
    move $xor B $source
    move $xor X $output
    move $flop D $output
}

# the flop takes over status_rsvd from the tie cell, and its scan successor follows it there. the tie
# cell becomes one more tie of the cluster's spare inputs, because sign-off counts a cell with no
# connection left as removed.
set tie_load {}
foreach kind {mux nor} {
    foreach spare [free_spares $cluster $kind] {
        if {$tie_load eq ""} {
            set tie_load [lindex [lmap iterm [$spare getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        }
    }
}
if {$tie_load eq ""} {
    error "eco: cluster $cluster has no free spare input for the tie cell"
}
set tie_index 0
while {[$block findNet "spare_${cluster}_low$tie_index"] ne "NULL"} {
    incr tie_index
}
set tie_net [new_net "spare_${cluster}_low$tie_index"]
move $tie L_LO $tie_net
move [$tie_load getInst] [[$tie_load getMTerm] getName] $tie_net
move $flag Q $status_rsvd
foreach iterm [$chain getITerms] {
    move [$iterm getInst] [[$iterm getMTerm] getName] $status_rsvd
}
set chain_name [plain [$chain getName]]
set chain_wire 0
set wire [$chain getWire]
if {$wire ne "NULL"} {
    set chain_wire [expr {[$wire getLength] / double($units)}]
    odb::dbWire_destroy $wire
}
set touched [lsearch -all -inline -not -exact $touched $chain]
odb::dbNet_destroy $chain

set clear_n [new_net u_regs.overflow_clear_n]
set hold_n [new_net u_regs.overflow_hold_n]
set overflow_n [new_net u_regs.msg_overflow_n]
set flag_next [new_net u_regs.overflow_next]
move $clear A $status_wr
move $clear B $write_bit
move $clear Y $clear_n
move $hold A $status_rsvd
move $hold B $clear_n
move $hold Y $hold_n
move $invert A $overflow
move $invert Y $overflow_n
move $next A $hold_n
move $next B $overflow_n
move $next Y $flag_next
move $flag D $flag_next

set touched [lsort -unique $touched]
set net_wire_before {}
foreach net $touched {
    set wire [$net getWire]
    dict set net_wire_before $net [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($units)}]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file [file rootname $::env(DLMAP_REPORT)]_congestion.rpt

# the router's antenna cure may add diodes or repeaters, which a metal-only change cannot take,
# so it is held to metal bridges
route_metal_only -output_drc [file rootname $::env(DLMAP_REPORT)]_drc.rpt -droute_end_iter 64 -verbose 1

# checks
set cells_after {}
foreach inst [$block getInsts] {
    dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set changed {}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend changed "removed [plain $name]"
    } elseif {[dict get $cells_after $name] ne $cell} {
        lappend changed "changed [plain $name]: $cell to [dict get $cells_after $name]"
    }
}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend changed "added [plain $name]"
    }
}
drt::check_drc -output_file [file rootname $::env(DLMAP_REPORT)]_check.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set opens [wiring_faults]
set antennas [check_antennas]
set routed [design_is_routed]

# timing of A1
extracted
set wire_after [total_wire]

# report
note "spares"
dict for {lane edit} $lane_edits {
    lassign $edit flop xor parity source length
    note [format "  lane %d pilot_odd: %s, %.1f um from %s" $lane [$xor getName] $length [plain [$flop getName]]]
}
note [format "  overflow flag: cluster %s, %.1f um from the read path" $cluster $best_distance]
foreach {role inst} [list flag $flag clear $clear hold $hold next $next invert $invert] {
    note "    $role [$inst getName]"
}
note "  u_regs.status_rsvd takes the scan load of $chain_name"
note "  u_regs.u_status_rsvd ties [[$tie_load getInst] getName]/[[$tie_load getMTerm] getName] on [$tie_net getName]"

# the A1 register that the spare flop stands for, which the equivalence proof pairs by name
set registers [open $::env(DLMAP_REGISTERS) w]
puts $registers "[plain [$flag getName]] u_regs.overflow_flag"
close $registers

note "nets changed: [expr {[llength $touched] + 1}], wire before and after (um)"
set added [expr {-$chain_wire}]
note [format "  %-40s %8.1f  removed" $chain_name $chain_wire]
foreach net $touched {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($units)}]
    set added [expr {$added + $length - [dict get $net_wire_before $net]}]
    note [format "  %-40s %8.1f %8.1f" [plain [$net getName]] [dict get $net_wire_before $net] $length]
}
note [format "wire added: %+.1f um on the changed nets, %+.1f um over the block (%.1f um in A0)" \
    $added [expr {$wire_after - $wire_before}] $wire_before]
note "router violations: $violations, wiring faults: $opens, antenna violations: $antennas, routed: $routed"
note "cells added, removed, moved or resized: [llength $changed]"
foreach line [lrange $changed 0 19] {
    note "  $line"
}

note "worst slack, func mode (ns)     A0      A1"
foreach corner {slow fast} {
    foreach side {max min} {
        note [format "  %-5s %-5s              %7.3f %7.3f" $corner [dict get {max setup min hold} $side] \
            [dict get $slack_before $corner $side] [worst_slack $corner $side]]
    }
}
note "worst paths through the changes, func mode (ns): setup slow, hold fast"
set points {}
dict for {lane edit} $lane_edits {
    set pin "[[lindex $edit 1] getName]/X"
    dict set points "lane $lane $pin" [get_pins $pin]
}
foreach pin {D Q} {
    dict set points "flag [$flag getName]/$pin" [get_pins [$flag getName]/$pin]
}
dict for {label pins} $points {
    note [format "  %-28s %7.3f %7.3f" $label [worst_slack slow max -through $pins] [worst_slack fast min -through $pins]]
}
report_checks -through [dict values $points] -path_delay max -corner slow -fields {net fanout}
report_checks -through [dict values $points] -path_delay min -corner fast -fields {net fanout}
close $report

if {[llength $changed] || $violations || $opens || $antennas || !$routed} {
    write_db [file rootname $::env(DLMAP_ODB_OUT)]-failed.odb
    error "eco: the A1 layout fails its checks, see above"
}
write_db $::env(DLMAP_ODB_OUT)
