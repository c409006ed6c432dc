# reset stages of ECO 1 on B0's database: each synchronizer that carries another domain's reset takes that
# reset as a level, gains a third stage and is cleared by its own domain's reset alone. the logic behind it
# takes its clear from the second or third stage, the readers hold from the second.

proc reset_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name could not be made"
    }
    lappend ::new_cells $inst
    lappend ::reset_cells $inst
    return $inst
}

proc reset_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name could not be made"
    }
    lappend ::new_nets $net
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# end pins of a net through plain buffers, each with the net it sits on
proc buffered_ends {net} {
    set ends {}
    foreach iterm [loads $net] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            lappend ::touched $net
            lappend ends {*}[buffered_ends [output_net [$iterm getInst]]]
        } else {
            lappend ends [list $iterm $net]
        }
    }
    return $ends
}

# a scan input, or the gate that hands a chain's last flop to its scan output
proc scan_pin {iterm} {
    expr {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_gate_* [[$iterm getInst] getName]]}
}

# the net of a reset's buffer tree nearest to a cell, with room for more loads or a buffer on it that takes them.
# a net already at the fanout limit has no room for that buffer either
proc reset_source {root count name near} {
    lassign [center $near] x y
    set best NULL
    set best_distance inf
    set level [list $root]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            set drive [driver $net]
            if {$drive ne "NULL" && [llength [loads $net]] < $::fanout_limit} {
                lassign [center [$drive getInst]] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
            foreach iterm [loads $net] {
                if {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [output_net [$iterm getInst]]
                }
            }
        }
        set level $next
    }
    if {$best eq "NULL"} {
        error "eco: no driven net in the reset tree of [plain [$root getName]]"
    }
    set net $best
    if {[llength [loads $net]] + $count <= $::fanout_limit} {
        lappend ::touched $net
        return $net
    }
    set buffer [reset_cell "${name}_buffer" sg13g2_buf_2]
    set output [reset_net $name]
    join_net [$buffer findITerm A] $net
    [$buffer findITerm X] connect $output
    lappend ::touched $net
    return $output
}

# the second stage's clock leaf, or the nearest leaf of the same clock with room for one more sink
proc clock_leaf {sync} {
    set net [pin_net $sync CLK]
    if {[llength [loads $net]] < $::fanout_limit} {
        return $net
    }
    if {![regexp {^clknet_leaf_\d+_(\w+)$} [$net getName] -> clock]} {
        error "eco: [plain [$sync getName]] is clocked by [$net getName], not a leaf of the tree"
    }
    lassign [center $sync] x y
    set best NULL
    set best_distance inf
    foreach candidate [$::block getNets] {
        if {![string match "clknet_leaf_*_$clock" [$candidate getName]]} continue
        if {[llength [loads $candidate]] >= $::fanout_limit} continue
        set drive [driver $candidate]
        if {$drive eq "NULL"} continue
        lassign [center [$drive getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no leaf of $clock with room for a sink"
    }
    return $best
}

set reset_cells {}
set reset_flops {}
set reset_growth {}

# the domains' own resets: the core pin for the zone sweep, the IFFT pin, the synchronized register reset
set core_pin_net [[$block findBTerm rst_core_n] getNet]
set ifft_pin_net [[$block findBTerm rst_ifft_n] getNet]
set reg_ack_flop {}
dict for {name inst} $by_name {
    if {[string match {u_reg_if.reg_ack$*} $name]} {
        set reg_ack_flop $inst
    }
}
if {$reg_ack_flop eq ""} {
    error "eco: no u_reg_if.reg_ack register"
}
set reg_pin_net [pin_net $reg_ack_flop RESET_B]

foreach {prefix own_net own_name} [list u_rst_zone $core_pin_net zone u_rst_ifft_zone $ifft_pin_net ifft \
        u_reg_if.u_reset_answer $reg_pin_net answer] {
    set meta [instance "$prefix.stage_meta\$_DFF_PN0_"]
    set sync [instance "$prefix.stage_sync\$_DFF_PN0_"]
    set sync_q [pin_net $sync Q]

    # the other reset, as a level into the first stage
    set level [pin_net $meta RESET_B]
    lappend touched [pin_net $meta D] [pin_net $sync RESET_B] $level $sync_q [pin_net $sync SCE]
    join_net [$meta findITerm D] $level
    set own [reset_source $own_net 3 "$prefix.eco1_reset" $meta]
    join_net [$meta findITerm RESET_B] $own
    join_net [$sync findITerm RESET_B] $own

    # the third stage, on the second stage's clock leaf and after it in its chain
    set ends [buffered_ends $sync_q]
    set clear [reset_cell "$prefix.stage_clear\$_DFF_PN0_" [[$sync getMaster] getName]]
    lappend reset_flops $clear
    set leaf [clock_leaf $sync]
    lappend touched $leaf
    [$clear findITerm CLK] connect $leaf
    [$clear findITerm D] connect $sync_q
    [$clear findITerm SCD] connect $sync_q
    [$clear findITerm SCE] connect [pin_net $sync SCE]
    [$clear findITerm RESET_B] connect $own
    set clear_q [reset_net "$prefix.stage_clear"]
    [$clear findITerm Q] connect $clear_q

    # the clear leaves reset with the second stage and enters it with the third
    set either [reset_cell "$prefix.eco1_clear_gate" sg13g2_or2_1]
    set clear_n [reset_net "$prefix.clear_n"]
    [$either findITerm A] connect $sync_q
    [$either findITerm B] connect $clear_q
    [$either findITerm X] connect $clear_n
    set scans 0
    foreach end $ends {
        lassign $end iterm net
        if {[$iterm getInst] eq $clear} continue
        if {[scan_pin $iterm]} {
            join_net $iterm $clear_q
            incr scans
        } else {
            join_net $iterm $clear_n
        }
    }
    if {$scans != 1} {
        error "eco: $prefix.stage_sync hands its chain to $scans scan inputs"
    }
    dict set reset_growth $own_name [plain [$sync getName]]
    dict set reset_stage $own_name $sync_q
    note "reset: $prefix takes [plain [$level getName]] as a level, cleared by [plain [$own getName]],\
        third stage on [$leaf getName], [expr {[llength $ends] - 1}] loads of its second stage moved to the third"
}

# zone sweep: the encoder's coded buffer states read the abort from the second stage. their pins on the
# zone reset's active-high nets are found from the state registers back through their next-state logic.
set abort_roots {}
foreach iterm [loads [$block findNet u_rst_zone.clear_n]] {
    if {[string match sg13g2_a21oi* [[[$iterm getInst] getMaster] getName]]} {
        lappend abort_roots [output_net [$iterm getInst]]
    }
}
if {[llength $abort_roots] != 1} {
    error "eco: [llength $abort_roots] active-high copies of the zone reset, one expected"
}
set abort_root [lindex $abort_roots 0]
set abort_nets [dict create $abort_root 0]
set level [list $abort_root]
while {[llength $level]} {
    set next {}
    foreach net $level {
        foreach iterm [loads $net] {
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
            set out [output_net $cell]
            dict set abort_nets $out [expr {[dict get $abort_nets $net] ^ [string match sg13g2_inv* $master]}]
            lappend next $out
        }
    }
    set level $next
}
set abort_pins {}
dict for {name inst} $by_name {
    if {![string match {u_encoder.cb_state*} $name]} continue
    set frontier [list [list [pin_net $inst D] 0]]

    # and the enable of the clock gate above the register
    set clock [pin_net $inst CLK]
    while {[set drive [driver $clock]] ne "NULL"} {
        set cell [$drive getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            lappend frontier [list [pin_net $cell GATE] 0]
            break
        }
        if {![regexp {^sg13g2_(buf|inv)} $master]} break
        set clock [pin_net $cell A]
    }
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier item]
        lassign $item net depth
        if {[dict exists $seen $net] || $depth > 6} continue
        dict set seen $net 1
        set drive [driver $net]
        if {$drive eq "NULL"} continue
        set cell [$drive getInst]
        if {[regexp {^(sg13g2_sdf|sg13g2_slgcp|sg13g2_dl[hl]|sg13g2_tie|RM_)} [[$cell getMaster] getName]]} continue
        foreach iterm [$cell getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set input [$iterm getNet]
            if {[dict exists $abort_nets $input]} {
                dict set abort_pins $iterm [dict get $abort_nets $input]
                lappend touched $input
            } else {
                lappend frontier [list $input [expr {$depth + 1}]]
            }
        }
    }
}
if {[dict size $abort_pins] == 0} {
    error "eco: no pin of the coded buffer state logic reads the zone abort"
}
set abort_inverter [reset_cell u_rst_zone.eco1_abort sg13g2_inv_1]
set abort_net [reset_net u_rst_zone.abort]
join_net [$abort_inverter findITerm A] [dict get $reset_stage zone]
[$abort_inverter findITerm Y] connect $abort_net
dict for {iterm polarity} $abort_pins {
    join_net $iterm [expr {$polarity ? [dict get $reset_stage zone] : $abort_net}]
}
note "reset: [dict size $abort_pins] pins of the coded buffer state logic read the abort from the second stage"

# tone stream: tone_valid falls from the IFFT domain's second stage, ahead of the output buffer
set port_net [[$block findBTerm tone_valid] getNet]
set port_buffer [[driver $port_net] getInst]
if {![string match sg13g2_buf* [[$port_buffer getMaster] getName]]} {
    error "eco: tone_valid is driven by [plain [$port_buffer getName]], not an output buffer"
}
set valid_net [pin_net $port_buffer A]
set valid_gate [reset_cell u_read_side.eco1_valid_gate sg13g2_and2_1]
set valid_held [reset_net u_read_side.valid_held]
join_net [$valid_gate findITerm A] $valid_net
join_net [$valid_gate findITerm B] [dict get $reset_stage ifft]
[$valid_gate findITerm X] connect $valid_held
join_net [$port_buffer findITerm A] $valid_held
lappend touched $valid_net

# register side: every reader of the synchronized acknowledge takes it through the hold, the chain does not
set acknowledge [instance {u_reg_if.u_sync_acknowledge.bits_sync$_DFF_PP0_}]
set acknowledge_q [pin_net $acknowledge Q]
set acknowledge_gate [reset_cell u_reg_if.eco1_acknowledge_gate sg13g2_and2_1]
set acknowledge_held [reset_net u_reg_if.acknowledge_held]
set acknowledge_readers 0
foreach end [buffered_ends $acknowledge_q] {
    lassign $end iterm net
    if {[scan_pin $iterm]} continue
    join_net $iterm $acknowledge_held
    incr acknowledge_readers
}
join_net [$acknowledge_gate findITerm A] $acknowledge_q
join_net [$acknowledge_gate findITerm B] [dict get $reset_stage answer]
[$acknowledge_gate findITerm X] connect $acknowledge_held
lappend touched $acknowledge_q
note "reset: $acknowledge_readers readers of the synchronized acknowledge hold from the register side's second stage"

# placement: each new cell at the mean of the placed pins it joins, flops first, in free sites whose Metal2
# tracks over the pins are clear
proc joined_point {inst} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} continue
            lassign [center $cell] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    if {!$count} {
        error "eco: [plain [$inst getName]] joins no placed cell"
    }
    list [expr {$xs / $count}] [expr {$ys / $count}]
}

set reset_windows {}
foreach inst $reset_cells {
    dict set target $inst [joined_point $inst]
    lappend reset_windows [dict get $target $inst]
}
take_tracks $reset_windows

# other nets' wires cross fill on Metal1 and Metal2, and in the lane band they shut a new cell's pins in, so
# these cells take sites with neither over their bodies
set body_clear 1
foreach inst [concat $reset_flops [lmap inst $reset_cells { expr {$inst in $reset_flops ? [continue] : $inst} }]] {
    if {$inst ni $reset_flops} {
        dict set target $inst [joined_point $inst]
    }
    dict set displacement $inst [legalize $inst]
}
set body_clear 0
note "reset: [llength $reset_cells] cells placed, [llength $reset_flops] of them flops"
