# each synchronized reset leaves its synchronizer through the scan bypass mux. the buffers that synthesis
# and repair hung on the mux output are taken out, and the loads get a tree of at most 8 loads a net instead.
set block [ord::get_db_block]
set scan_mode [[$block findBTerm scan_mode] getNet]
if {$scan_mode eq "NULL" || [$block findNet VDD] eq "NULL" || [$block findNet VSS] eq "NULL"} {
    error "reset tree: scan_mode, VDD or VSS has no net"
}

# a driver takes the smallest size whose output slew at the slow corner stays within 0.3 ns under the input
# pins of its group and a wire of the group's half perimeter, priced as the platform's signal wire (pF per um)
set ::reset_fanout 8
set ::reset_sizes {0.18 4 0.366 8 inf 16}
set ::reset_wire_cap [expr {1.73e-4 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set ::reset_pin_caps {}

# drivers keep off macros, halos, channel mouths and spare clusters, as spares.tcl listed them with the rows
set ::reset_blocked $::spare_blocked

# centre of an instance
proc ::reset_point {inst iterm} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# groups of at most 8 by recursive bisection of the longer side, cut so that each half fills whole groups
proc ::reset_groups {points} {
    set count [llength $points]
    if {$count <= $::reset_fanout} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {($count + $::reset_fanout - 1) / $::reset_fanout}]
    set cut [expr {round(double($count) * ($groups / 2) / $groups)}]
    return [concat [::reset_groups [lrange $sorted 0 [expr {$cut - 1}]]] [::reset_groups [lrange $sorted $cut end]]]
}

# nearest free site of a row to x y. the next global placement starts again from the core's centre and the
# flow legalizes after it, so the groups, not these places, keep the tree's shape
proc ::reset_place {inst x y} {
    set width [[$inst getMaster] getWidth]
    set rows [lmap row $::spare_rows { list [expr {abs([lindex $row 0] + [lindex $row 1] / 2.0 - $y)}] {*}$row }]
    set best {}
    set best_distance inf
    foreach row [lsort -real -index 0 $rows] {
        lassign $row dy row_y height low high orient step
        if {$dy >= $best_distance} break
        foreach span [::spare_free_spans $row $::reset_blocked] {
            lassign $span x1 x2
            set left [expr {$low + (($x1 - $low + $step - 1) / $step) * $step}]
            set right [expr {$low + (($x2 - $low) / $step) * $step - $width}]
            if {$right < $left} continue
            set place [expr {$low + round(($x - $width / 2.0 - $low) / $step) * $step}]
            set place [expr {min(max($place, $left), $right)}]
            set distance [expr {abs($place + $width / 2.0 - $x) + $dy}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $place $row_y $orient $height]
            }
        }
    }
    if {![llength $best]} {
        error "reset tree: no free site for [$inst getName]"
    }
    lassign $best place row_y orient height
    $inst setOrient $orient
    $inst setLocation $place $row_y
    $inst setPlacementStatus PLACED
    lappend ::reset_blocked [list $place $row_y [expr {$place + $width}] [expr {$row_y + $height}]]
}

# input capacitance of a pin, from the first library that has it
proc ::reset_pin_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::reset_pin_caps $key]} {
        set pins [get_lib_pins */$key]
        if {![llength $pins]} {
            error "reset tree: no library pin $key"
        }
        dict set ::reset_pin_caps $key [get_property [lindex $pins 0] capacitance]
    }
    return [dict get $::reset_pin_caps $key]
}

# a buffer or inverter at the centre of a group, driving it; returns the driver's input as a point
proc ::reset_driver {kind name tag group} {
    set xs [lmap point $group { lindex $point 0 }]
    set ys [lmap point $group { lindex $point 1 }]
    lassign [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] x1 x2 y1 y2
    set load [expr {($x2 - $x1 + $y2 - $y1) * $::reset_wire_cap}]
    foreach point $group {
        set load [expr {$load + [::reset_pin_cap [lindex $point 2]]}]
    }
    foreach {limit size} $::reset_sizes {
        if {$load <= $limit} break
    }
    set block [ord::get_db_block]
    set cell [dict get {buffer sg13g2_buf_ inverter sg13g2_inv_} $kind]$size
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_${kind}_$tag]
    set net [odb::dbNet_create $block ${name}_tree_$tag]
    [$inst findITerm [dict get {buffer X inverter Y} $kind]] connect $net
    foreach point $group {
        [lindex $point 2] connect $net
    }
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    ::reset_place $inst [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
    lappend ::reset_cells $inst
    lappend ::reset_nets $net
    return [::reset_point $inst [$inst findITerm A]]
}

foreach sync {u_rst_core u_rst_zone u_rst_ifft_zone u_rst_reg} {
    set name [string range $sync 2 end]

    # synchronizer output and the bypass mux, the load whose select is scan_mode
    set stage NULL
    foreach inst [$block getInsts] {
        if {[string match "$sync.stage_sync*" [$inst getName]]} {
            set stage $inst
        }
    }
    if {$stage eq "NULL"} {
        error "reset tree: no synchronizer $sync"
    }
    # synthesis may select the bypass with scan_mode through an inverter
    set mux NULL
    foreach iterm [[[$stage findITerm Q] getNet] getITerms] {
        set select [[$iterm getInst] findITerm S]
        if {![$iterm isInputSignal] || $select eq "NULL"} continue
        set select_net [$select getNet]
        if {$select_net eq $scan_mode} {
            set mux [$iterm getInst]
            continue
        }
        set driver [expr {$select_net eq "NULL" ? "NULL" : [$select_net getFirstOutput]}]
        if {$driver ne "NULL" && [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]
                && [[[$driver getInst] findITerm A] getNet] eq $scan_mode} {
            set mux [$iterm getInst]
        }
    }
    if {$mux eq "NULL"} {
        error "reset tree: no scan bypass after [$stage getName]"
    }
    set root [[$mux findITerm X] getNet]

    # loads through the buffers and inverters on the net, with their polarity
    set sinks {}
    set removed {}
    set todo [list [list $root 0]]
    while {[llength $todo]} {
        set todo [lassign $todo step]
        lassign $step net inverted
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[$inst isDoNotTouch]} {
                lappend sinks [concat [::reset_point $inst $iterm] $inverted]
            } elseif {[string match sg13g2_buf_* $cell]} {
                lappend removed $inst
                lappend todo [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $cell]} {
                lappend removed $inst
                lappend todo [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } else {
                lappend sinks [concat [::reset_point $inst $iterm] $inverted]
            }
        }
    }
    set reset_pins [llength [lmap sink $sinks { expr {[[[lindex $sink 2] getMTerm] getName] in {RESET_B SET_B} ? 1 : [continue]} }]]
    if {!$reset_pins} {
        error "reset tree: $sync reaches no reset pin"
    }

    # old buffers and inverters out, with their nets
    foreach sink $sinks {
        [lindex $sink 2] disconnect
    }
    foreach inst $removed {
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }

    # leaves by polarity, an inverter over each group of inverted loads
    set ::reset_cells {}
    set ::reset_nets [list $root]
    set level 1
    set index 0
    set points {}
    foreach {kind polarity} {buffer 0 inverter 1} {
        set loads [lmap sink $sinks { expr {[lindex $sink 3] == $polarity ? [lrange $sink 0 2] : [continue]} }]
        if {![llength $loads]} continue
        foreach group [::reset_groups $loads] {
            lappend points [::reset_driver $kind $name ${level}_[incr index] $group]
        }
    }

    # levels of buffers up to a single root
    while {[llength $points] > 1} {
        incr level
        set index 0
        set points [lmap group [::reset_groups $points] { ::reset_driver buffer $name ${level}_[incr index] $group }]
    }
    [lindex $points 0 2] connect $root

    # held, because buffer removal before the second placement takes every free buffer, and repair
    # would hang its own buffers on these nets again
    foreach inst $::reset_cells {
        $inst setDoNotTouch 1
    }
    foreach net $::reset_nets {
        $net setDoNotTouch 1
    }

    puts [format "reset tree %s: %d loads (%d reset pins, %d inverted), depth %d, %d cells, %d old cells removed" \
        $name [llength $sinks] $reset_pins [llength [lmap sink $sinks { expr {[lindex $sink 3] ? 1 : [continue]} }]] \
        $level [llength $::reset_cells] [llength $removed]]
}
