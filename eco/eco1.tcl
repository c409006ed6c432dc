define_corners slow fast
foreach lib $::env(DLMAP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(DLMAP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(DLMAP_ODB)

# func mode alone is timed here, shift mode is left to sign-off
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
set db [ord::get_db]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(DLMAP_REPORT) w]
set fanout_limit 8

proc note {text} {
    puts $text
    puts $::report $text
}

proc plain {name} {
    string map {\\ {}} $name
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc um {value} {
    expr {$value / double($::units)}
}

proc worst_slack {corner side args} {
    set worst inf
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# a pin onto a net, past the dont_touch of the net and of the pin's cell
proc join_net {iterm net} {
    set held {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
}

proc center {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

# instances by their plain names
set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [plain [$inst getName]] $inst
}

proc instance {name} {
    if {![dict exists $::by_name $name]} {
        error "eco: no instance $name"
    }
    dict get $::by_name $name
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [plain [$inst getName]]/$pin is not connected"
    }
    return $net
}

# timing of B0
extracted
set slack_before {}
foreach corner {slow fast} {
    foreach side {max min} {
        dict set slack_before $corner $side [worst_slack $corner $side]
    }
}

# clk_core arrivals of B0 at the slow corner, the window that new sinks must keep to
proc clock_window {pins} {
    set latest -inf
    set earliest inf
    foreach pin $pins {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    }
    list $earliest $latest
}
set clock_pins [lmap pin [all_registers -clock clk_core -clock_pins] {
    expr {"clk_core" in [get_full_name [get_property $pin clocks]] ? $pin : [continue]} }]
lassign [clock_window $clock_pins] b0_earliest b0_latest

# every cell of B0 as placed, fill included
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# nets of B0 that the patch reads
set ports {}
dict set ports request_sync [pin_net [instance {u_reg_if.u_sync_request.bits_sync$_DFF_PP0_}] Q]
dict set ports request_seen [pin_net [instance {u_reg_if.request_seen$_DFF_PP0_}] Q]
dict set ports cfg_we [pin_net [instance {u_reg_if.cfg_we$_DFF_P_}] Q]
for {set bit 0} {$bit < 8} {incr bit} {
    dict set ports "cfg_addr\[$bit\]" [pin_net [instance "u_reg_if.cfg_addr\[$bit\]\$_DFF_P_"] Q]
}
for {set bit 0} {$bit < 16} {incr bit} {
    dict set ports "cfg_wdata\[$bit\]" [pin_net [instance "u_reg_if.cfg_wdata\[$bit\]\$_DFF_P_"] Q]
    dict set ports "zone_total_cycles\[$bit\]" [pin_net [instance "u_coded_reader.zone_total_cycles\[$bit\]\$_DFF_PP0_"] Q]
    set reader [instance "u_regs.cfg_rdata\[$bit\]\$_DFF_PP0_"]
    dict set ports "read_data_b0\[$bit\]" [pin_net $reader D]
    dict set readers $bit $reader
}
set status_wr [$block findNet u_regs.status_wr]
if {$status_wr eq "NULL"} {
    error "eco: no net u_regs.status_wr"
}
dict set ports status_wr $status_wr
dict set ports zone_done [pin_net [instance {u_coded_reader.zone_done$_DFF_PP0_}] Q]

# u_regs registers and their gates
set regs_flops {}
set regs_gates {}
dict for {name inst} $by_name {
    if {![string match u_regs.* $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        lappend regs_flops $inst
    } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend regs_gates $inst
    }
}
if {[llength $regs_flops] < 100 || [llength $regs_gates] < 8} {
    error "eco: u_regs has [llength $regs_flops] flops and [llength $regs_gates] gates"
}
set regs_x 0
set regs_y 0
foreach inst $regs_flops {
    lassign [center $inst] x y
    set regs_x [expr {$regs_x + $x / double([llength $regs_flops])}]
    set regs_y [expr {$regs_y + $y / double([llength $regs_flops])}]
}

# the patch
set channel [open $::env(DLMAP_PATCH)]
set patch [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel

proc cell_name {name} {
    if {[regexp {^g_limit\[(\d+)\]\.u_flop$} $name -> bit]} {
        return "u_regs.zone_limit\\\[$bit\\\]\$_DFF_PP0_"
    }
    if {$name eq "u_flag"} {
        return {u_regs.zone_late$_DFF_PP0_}
    }
    if {[regexp {^u_gate_(zone_\w+)$} $name -> group]} {
        return "u_regs.u_gate_$group.u_cell"
    }
    if {[regexp {^g_leaf\[(\d+)\]\.u_buffer$} $name -> leaf]} {
        return "u_regs.clkbuf_eco1_zone_limit_$leaf"
    }
    return "u_regs.eco1_cell[string trim $name _]"
}

global_route -start_incremental

set new_cells {}
set new_nets {}
set port_pins {}
set touched {}
set inner {}
foreach cell $patch {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master [cell_name $name]]
    if {$inst eq "NULL"} {
        error "eco: instance [cell_name $name] could not be made"
    }
    lappend new_cells $inst
    dict set patch_names $inst $name
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        if {[string match port:* $net]} {
            dict lappend port_pins [string range $net 5 end] $iterm
            continue
        }
        if {![dict exists $inner $net]} {
            dict set inner $net [odb::dbNet_create $block "u_regs.eco1_net[string trim $net _]"]
            lappend new_nets [dict get $inner $net]
        }
        $iterm connect [dict get $inner $net]
    }
}

# data ports on B0's nets
dict for {port pins} $port_pins {
    if {[regexp {^read_data\[(\d+)\]$} $port -> bit]} {
        set net [odb::dbNet_create $block "u_regs.eco1_read_data\[$bit\]"]
        lappend new_nets $net
        foreach iterm $pins {
            $iterm connect $net
        }
        set reader [dict get $readers $bit]
        lappend touched [pin_net $reader D]
        join_net [$reader findITerm D] $net
    } elseif {[dict exists $ports $port]} {
        set net [dict get $ports $port]
        foreach iterm $pins {
            join_net $iterm $net
        }
        lappend touched $net
    }
}
foreach port [dict keys $port_pins] {
    if {![dict exists $ports $port] && ![regexp {^(read_data|scan_in)\[\d+\]$} $port] &&
        $port ni {rst_n scan_en clk_limit clk_late}} {
        error "eco: patch port $port has no net in B0"
    }
}

# target of each new cell: the mean of the pins it joins, fixed cells first
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::target $inst]} {
        return [dict get $::target $inst]
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        return {}
    }
    center $inst
}

set target {}
foreach inst $new_cells {
    dict set target $inst [list $regs_x $regs_y]
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_cells {
        set xs 0
        set ys 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net getSigType] in {POWER GROUND}} continue
            if {[llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set point [pin_point $other]
                if {$point eq ""} continue
                lassign $point x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                incr count
            }
        }
        if {$count} {
            dict set target $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}
set patch_x 0
set patch_y 0
foreach inst $new_cells {
    lassign [dict get $target $inst] x y
    set patch_x [expr {$patch_x + $x / double([llength $new_cells])}]
    set patch_y [expr {$patch_y + $y / double([llength $new_cells])}]
}

# a tree net of B0 with room for the new loads, nearest to the patch
proc nearest_net {candidates room} {
    set best NULL
    set best_distance inf
    foreach net [lsort -unique $candidates] {
        if {[llength [loads $net]] + $room > $::fanout_limit} continue
        set drive [driver $net]
        if {$drive eq "NULL"} continue
        lassign [center [$drive getInst]] x y
        set distance [expr {abs($x - $::patch_x) + abs($y - $::patch_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc new_buffer {name master_name input} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master_name] "u_regs.eco1_${name}_buffer"]
    set output [odb::dbNet_create $::block "u_regs.eco1_$name"]
    lappend ::new_cells $inst
    lappend ::new_nets $output
    join_net [$inst findITerm A] $input
    [$inst findITerm X] connect $output
    return $inst
}

# loads of a port in groups of at most the fanout limit, ordered by place, each group behind a buffer. a tap
# with room for one load only takes a head buffer that drives the groups' buffers.
proc buffered {port candidates} {
    set pins [dict get $::port_pins $port]
    set groups [expr {int(ceil([llength $pins] / double($::fanout_limit)))}]
    set net [nearest_net $candidates $groups]
    set buffers {}
    if {$net eq "NULL"} {
        set net [nearest_net $candidates 1]
        if {$net eq "NULL"} {
            error "eco: no net with room for one more load among [llength [lsort -unique $candidates]] for $port"
        }
        set head [new_buffer $port sg13g2_buf_4 $net]
        set source [[$head findITerm X] getNet]
        lappend buffers $head
    } else {
        set source $net
    }
    set ordered [lsort -real -index 1 [lmap iterm $pins { list $iterm [lindex [dict get $::target [$iterm getInst]] 0] }]]
    set size [expr {int(ceil([llength $pins] / double($groups)))}]
    set all_x 0
    set all_y 0
    for {set group 0} {$group < $groups} {incr group} {
        set inst [new_buffer ${port}_$group sg13g2_buf_2 $source]
        set output [[$inst findITerm X] getNet]
        set xs 0
        set ys 0
        set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        foreach member $members {
            set iterm [lindex $member 0]
            join_net $iterm $output
            lassign [dict get $::target [$iterm getInst]] x y
            set xs [expr {$xs + $x / double([llength $members])}]
            set ys [expr {$ys + $y / double([llength $members])}]
        }
        dict set ::target $inst [list $xs $ys]
        set all_x [expr {$all_x + $xs / $groups}]
        set all_y [expr {$all_y + $ys / $groups}]
        lappend buffers $inst
    }
    if {$source ne $net} {
        dict set ::target [lindex $buffers 0] [list $all_x $all_y]
    }
    lappend ::touched $net
    return [list $net $buffers]
}

# the core reset: leaves of the tree that resets u_regs, found from its root. a branch through an inverter
# feeds gate enables and is left out.
proc buffer_input {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
        return NULL
    }
    pin_net $inst A
}

set net [pin_net [lindex $regs_flops 0] RESET_B]
while {[set drive [driver $net]] ne "NULL" && [set above [buffer_input [$drive getInst]]] ne "NULL"} {
    set net $above
}
set reset_root $net
set reset_leaves {}
set level [list $reset_root]
while {[llength $level]} {
    set next {}
    foreach net $level {
        set resets 0
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[buffer_input $inst] ne "NULL"} {
                lappend next [pin_net $inst X]
            } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
                set resets 1
            }
        }
        if {$resets} {
            lappend reset_leaves $net
        }
    }
    set level $next
}
lassign [buffered rst_n $reset_leaves] reset_net reset_buffers

# scan enable from the nets on the scan enables of u_regs registers
set scan_leaves {}
foreach inst $regs_flops {
    lappend scan_leaves [pin_net $inst SCE]
}
lassign [buffered scan_en $scan_leaves] scan_net scan_buffers
note "reset tree of u_regs from [plain [$reset_root getName]]: [llength $reset_leaves] leaves"

# ports of B0's nets past the fanout limit take a buffer for their new loads
set extra_buffers {}
dict for {port net} $ports {
    if {[llength [loads $net]] > $fanout_limit} {
        set pins [dict get $port_pins $port]
        foreach iterm $pins {
            join_net $iterm NULL
        }
        set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] "u_regs.eco1_[string map {[ _ ] {}} $port]_buffer"]
        set output [odb::dbNet_create $block "u_regs.eco1_[string map {[ _ ] {}} $port]"]
        lappend new_cells $inst
        lappend new_nets $output
        join_net [$inst findITerm A] $net
        [$inst findITerm X] connect $output
        foreach iterm $pins {
            $iterm connect $output
        }
        dict set target $inst [pin_point [lindex $pins 0]]
        lappend extra_buffers $inst
        if {[llength [loads $net]] > $fanout_limit} {
            error "eco: [plain [$net getName]] has [llength [loads $net]] loads with one buffer for the new ones"
        }
    }
}

# free sites: runs of abutting fill cells in each row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
set runs {}
set fill_cells {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [list [$row getOrient] [lindex [$row getOrigin] 0]]
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend fill_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y cells} $fill_cells {
    set merged {}
    foreach span [lsort -integer -index 0 $cells] {
        lassign $span x0 x1
        if {[llength $merged] && [lindex $merged end 1] == $x0} {
            lset merged end 1 $x1
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    dict set runs $y $merged
}

# the Metal2 tracks over a new cell's pins must stay free of other nets' wires and vias, or the router would
# have to move those to reach the pins. each track of Metal2 near the patch gets the rows it is taken in.
set metal2 [[ord::get_db_tech] findLayer Metal2]
set track_x [[$block findTrackGrid $metal2] getGridX]
set track_origin [lindex $track_x 0]
set track_pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set track_reach [expr {300 * $units}]
set taken {}
set metal1 {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[dict keys $row_orient]]
set shape [odb::dbShape]

proc outside {box windows} {
    foreach window $windows {
        lassign $window x y
        if {[$box xMax] >= $x - $::track_reach && [$box xMin] <= $x + $::track_reach &&
            [$box yMax] >= $y - $::track_reach && [$box yMin] <= $y + $::track_reach} {
            return 0
        }
    }
    return 1
}

proc take_tracks {windows} {
    set shape $::shape
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || $net in $::touched} continue
        if {[outside [$wire getBBox] $windows]} continue
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                if {$via eq "NULL"} continue
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {"Metal1" in $layers} {
                set row [expr {int(floor(([$shape yMin] - $::row_base) / double($::row_height)))}]
                for {} {$::row_base + $row * $::row_height < [$shape yMax]} {incr row} {
                    dict lappend ::metal1 $row [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
            if {"Metal2" ni $layers} continue
            # a via pad on the next track is too close to another pad, so the next track counts too
            set first [expr {int(ceil(([$shape xMin] - 400 - $::track_origin) / double($::track_pitch)))}]
            set last [expr {int(floor(([$shape xMax] + 400 - $::track_origin) / double($::track_pitch)))}]
            for {set track $first} {$track <= $last} {incr track} {
                dict lappend ::taken $track [list [$shape yMin] [$shape yMax]]
            }
        }
    }

    # the grid's via stacks down to the rails take Metal2 as well
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[outside $box $windows]} continue
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                    if {$via eq "NULL"} continue
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                if {"Metal2" ni $layers} continue
                set first [expr {int(ceil(([$box xMin] - 400 - $::track_origin) / double($::track_pitch)))}]
                set last [expr {int(floor(([$box xMax] + 400 - $::track_origin) / double($::track_pitch)))}]
                for {set track $first} {$track <= $last} {incr track} {
                    dict lappend ::taken $track [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
}
take_tracks [list [list $patch_x $patch_y]]
note "free sites: [dict size $taken] Metal2 tracks near the patch carry other nets' wires or vias"

# signal pins of each master on Metal1, as boxes in the cell
proc pin_boxes {master} {
    if {[dict exists $::pin_cache [$master getName]]} {
        return [dict get $::pin_cache [$master getName]]
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "Metal1"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        lappend pins $boxes
    }
    dict set ::pin_cache [$master getName] $pins
    return $pins
}
set pin_cache {}
set body_clear 0

# every pin has a Metal2 track over it that no other net takes across the pin
proc reachable {master x y orient} {
    set height [$master getHeight]
    set row [expr {int(round(($y - $::row_base) / double($::row_height)))}]
    set near [expr {[dict exists $::metal1 $row] ? [dict get $::metal1 $row] : {}}]
    set gap 200
    if {$::body_clear} {
        set right [expr {$x + [$master getWidth]}]
        foreach other $near {
            lassign $other m0 n0 m1 n1
            if {$m0 < $right + $gap && $m1 > $x - $gap && $n0 < $y + $height && $n1 > $y} {
                return 0
            }
        }
        set first [expr {int(ceil(($x - $::track_origin) / double($::track_pitch)))}]
        set last [expr {int(floor(($right - $::track_origin) / double($::track_pitch)))}]
        for {set track $first} {$track <= $last} {incr track} {
            if {![dict exists $::taken $track]} continue
            foreach span [dict get $::taken $track] {
                lassign $span t0 t1
                if {$t0 < $y + $height && $t1 > $y} {
                    return 0
                }
            }
        }
    }
    foreach boxes [pin_boxes $master] {
        set free 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$orient eq "MX"} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            foreach other $near {
                lassign $other m0 n0 m1 n1
                if {$m0 < $x + $x1 + $gap && $m1 > $x + $x0 - $gap && $n0 < $y + $y1 + $gap && $n1 > $y + $y0 - $gap} {
                    return 0
                }
            }
            set first [expr {int(ceil(($x + $x0 - 100 - $::track_origin) / double($::track_pitch)))}]
            set last [expr {int(floor(($x + $x1 + 100 - $::track_origin) / double($::track_pitch)))}]
            for {set track $first} {$track <= $last && !$free} {incr track} {
                set clear 1
                if {[dict exists $::taken $track]} {
                    foreach span [dict get $::taken $track] {
                        lassign $span t0 t1
                        if {$t0 < $y + $y1 && $t1 > $y + $y0} {
                            set clear 0
                            break
                        }
                    }
                }
                set free $clear
            }
            if {$free} break
        }
        if {!$free} {
            return 0
        }
    }
    return 1
}

# nearest run wide enough for each cell, flops first, then clock cells, then the rest
proc legalize {inst} {
    set width [[$inst getMaster] getWidth]
    lassign [dict get $::target $inst] tx ty
    set best {}
    set best_cost inf
    dict for {y spans} $::runs {
        set dy [expr {abs($y - $ty)}]
        if {$dy > 150 * $::units || $dy >= $best_cost} continue
        set origin [lindex [dict get $::row_orient $y] 1]
        set orient [lindex [dict get $::row_orient $y] 0]
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 - $x0 < $width} continue
            set gap [expr {$tx < $x0 ? $x0 - $tx : ($tx > $x1 ? $tx - $x1 : 0)}]
            if {$gap + $dy >= $best_cost} continue
            set start [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
            set start [expr {$origin + int(ceil(($start - $origin) / double($::site_width))) * $::site_width}]
            if {$start + $width > $x1} {
                set start [expr {$start - $::site_width}]
            }
            if {$start < $x0} continue
            foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16} {
                set x [expr {$start + $step * $::site_width}]
                if {$x < $x0 || $x + $width > $x1} continue
                set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
                if {$cost >= $best_cost} continue
                if {![reachable [$inst getMaster] $x $y $orient]} continue
                set best [list $y $span $x]
                set best_cost $cost
                break
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free sites for [plain [$inst getName]] within 150 um of its target"
    }
    lassign $best y span x
    set spans [dict get $::runs $y]
    set index [lsearch -exact $spans $span]
    set pieces {}
    if {$x > [lindex $span 0]} {
        lappend pieces [list [lindex $span 0] $x]
    }
    if {$x + $width < [lindex $span 1]} {
        lappend pieces [list [expr {$x + $width}] [lindex $span 1]]
    }
    dict set ::runs $y [lreplace $spans $index $index {*}$pieces]
    $inst setOrient [lindex [dict get $::row_orient $y] 0]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::placed [list $y $x [expr {$x + $width}]]
    return [expr {$best_cost / double($::units)}]
}

set placed {}
set order {}
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    set clock_loads [lmap iterm [expr {$output eq "NULL" ? {} : [loads $output]}] {
        expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]} }]
    if {[string match sg13g2_sdf* $master]} {
        set rank 0
    } elseif {[llength $clock_loads] && ![string match *lgcp* $master]} {
        set rank 1
    } elseif {[string match *lgcp* $master]} {
        set rank 2
    } else {
        set rank 3
    }
    lappend order [list $rank $inst]
}

# flops on one clock net are drawn together, so that their gate and leaf buffer stay close
set clock_groups {}
foreach entry [lsearch -all -inline -index 0 $order 0] {
    set inst [lindex $entry 1]
    dict lappend clock_groups [pin_net $inst CLK] $inst
}
dict for {net flops} $clock_groups {
    set gx 0
    set gy 0
    foreach inst $flops {
        lassign [dict get $target $inst] x y
        set gx [expr {$gx + $x / double([llength $flops])}]
        set gy [expr {$gy + $y / double([llength $flops])}]
    }
    foreach inst $flops {
        lassign [dict get $target $inst] x y
        dict set target $inst [list [expr {0.3 * $x + 0.7 * $gx}] [expr {0.3 * $y + 0.7 * $gy}]]
    }
}

# flops first, then the clock cells at the middle of their placed loads, then the rest; buffers of the
# reset and scan enable follow their placed loads too
set displacement {}
foreach rank {0 1 2 3} {
    foreach entry [lsearch -all -inline -index 0 $order $rank] {
        set inst [lindex $entry 1]
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$rank > 0 && $net ne "NULL" && ($rank < 3 || [string match sg13g2_buf_* [[$inst getMaster] getName]])} {
            set xs 0
            set ys 0
            set count 0
            foreach iterm [loads $net] {
                if {[[$iterm getInst] getPlacementStatus] in {NONE UNPLACED}} continue
                lassign [center [$iterm getInst]] x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                incr count
            }
            if {$count} {
                dict set target $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
            }
        }
        dict set displacement $inst [legalize $inst]
    }
}

# clock taps: an ungated tree net that already drives the clock pin of a u_regs register gate, chosen by
# the arrival that it gives the new flops against the mean arrival of the u_regs flops
proc gate_branch {gate} {
    set net [pin_net $gate GCLK]
    set levels 0
    while {1} {
        set sinks [loads $net]
        set flops [lmap iterm $sinks { expr {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]
        if {[llength $flops]} {
            return [list $levels $flops]
        }
        set buffer [[lindex $sinks 0] getInst]
        set net [pin_net $buffer [expr {[$buffer findITerm X] ne "NULL" ? "X" : "Y"}]]
        incr levels
        if {$levels > 4} {
            return [list -1 {}]
        }
    }
}

proc arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

set flop_mean 0
foreach inst $regs_flops {
    set flop_mean [expr {$flop_mean + [arrival [$inst findITerm CLK]] / double([llength $regs_flops])}]
}
set branch_delay {}
set taps {}
foreach gate $regs_gates {
    set clock [$gate findITerm CLK]
    set start [arrival $clock]
    lassign [gate_branch $gate] levels flops
    if {$levels >= 0 && [llength $flops]} {
        set finish 0
        foreach iterm $flops {
            set finish [expr {$finish + [arrival $iterm] / double([llength $flops])}]
        }
        dict lappend branch_delay $levels [expr {$finish - $start}]
    }
    dict set taps [$clock getNet] $start
    dict lappend tap_gates [$clock getNet] $gate
}
note "clock taps: u_regs flops arrive at [format %.3f $flop_mean] ns on average (slow corner)"
set tap_used {}
foreach gate_name {zone_limit zone_late} port {clk_limit clk_late} levels {1 0} {
    if {![dict exists $branch_delay $levels]} {
        error "eco: no u_regs gate with $levels buffer levels to time a branch by"
    }
    set delays [dict get $branch_delay $levels]
    set delay [expr {[tcl::mathop::+ {*}$delays] / double([llength $delays])}]
    # neighbours: nets that feed a u_regs gate within reach of the new gate, so the tap adds little wire
    lassign [center [$block findInst "u_regs.u_gate_$gate_name.u_cell"]] gx gy
    set best NULL
    foreach reach {150 300 600} {
        set best_error inf
        dict for {net start} $taps {
            set used [expr {[dict exists $tap_used $net] ? [dict get $tap_used $net] : 0}]
            if {[llength [loads $net]] + $used + 1 > $fanout_limit} continue
            set near inf
            foreach gate [dict get $tap_gates $net] {
                lassign [center $gate] x y
                set near [expr {min($near, [um [expr {abs($x - $gx) + abs($y - $gy)}]])}]
            }
            if {$near > $reach} continue
            set error [expr {abs($start + $delay - $flop_mean)}]
            note [format "  %-10s %-28s arrival %.3f, predicted flops %.3f, loads %d, %.0f um away" $gate_name \
                [$net getName] $start [expr {$start + $delay}] [llength [loads $net]] $near]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne "NULL"} break
    }
    if {$best eq "NULL"} {
        error "eco: no tree net with room for the $gate_name gate"
    }
    dict incr tap_used $best
    foreach iterm [dict get $port_pins $port] {
        join_net $iterm $best
    }
    lappend touched $best
    dict set tap $gate_name $best
    note [format "  %s gate taps %s, driven by %s" $gate_name [$best getName] [plain [[[driver $best] getInst] getName]]]
}

source [file join [file dirname [info script]] eco1_resets.tcl]
source [file join [file dirname [info script]] eco1_descriptors.tcl]
source [file join [file dirname [info script]] eco1_frames.tcl]
source [file join [file dirname [info script]] eco1_clusters.tcl]

# fill under the new cells goes, and a fill cell only partly covered is replaced on the sites left over
set removed_fill {}
set new_fill {}
foreach slot $placed {
    lassign $slot y x0 x1
    foreach span [dict get $fill_cells $y] {
        lassign $span f0 f1 fill
        if {$f1 <= $x0 || $f0 >= $x1 || [lsearch -exact $removed_fill $fill] >= 0} continue
        lappend removed_fill $fill
    }
}
set removed_names [lsort [lmap fill $removed_fill { plain [$fill getName] }]]
set leftovers {}
foreach fill $removed_fill {
    set box [$fill getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        set covered 0
        foreach slot $placed {
            lassign $slot y x0 x1
            if {$y == [$box yMin] && $x >= $x0 && $x < $x1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend leftovers [list [$box yMin] $x]
        }
    }
    odb::dbInst_destroy $fill
}
set fill_master [$db findMaster sg13g2_fill_1]
set index 0
foreach site $leftovers {
    lassign $site y x
    set fill [odb::dbInst_create $block $fill_master "eco1_fill_$index"]
    $fill setOrient [lindex [dict get $row_orient $y] 0]
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    lappend new_fill $fill
    incr index
}
set channel [open $::env(DLMAP_FILL_OUT) w]
puts $channel [join $removed_names \n]
close $channel

# scan: the new flops go into the clk_core chain after the u_regs flop nearest to them, in order of place
proc scan_successor {net} {
    set found {}
    foreach iterm [loads $net] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        }
    }
    return $found
}

set new_flops [lmap inst $new_cells {
    expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $inst ni $reset_flops && $inst ni $link_flops && $inst ni $frames_flops ? $inst : [continue]} }]
set flop_x 0
set flop_y 0
foreach inst $new_flops {
    lassign [center $inst] x y
    set flop_x [expr {$flop_x + $x / double([llength $new_flops])}]
    set flop_y [expr {$flop_y + $y / double([llength $new_flops])}]
}
set anchor NULL
set anchor_distance inf
foreach inst $regs_flops {
    set clock [get_property [get_pins "[$inst getName]/CLK"] clocks]
    if {"clk_core" ni [get_full_name $clock]} continue
    set successors [scan_successor [pin_net $inst Q]]
    if {[llength $successors] != 1} continue
    lassign [center $inst] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance < $anchor_distance} {
        set anchor $inst
        set anchor_distance $distance
    }
}
if {$anchor eq "NULL"} {
    error "eco: no u_regs flop whose output feeds one scan input"
}
set successor [lindex [scan_successor [pin_net $anchor Q]] 0]
set chain_order {}
set left $new_flops
lassign [center $anchor] x y
while {[llength $left]} {
    set best {}
    set best_distance inf
    foreach inst $left {
        lassign [center $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lappend chain_order $best
    set left [lsearch -all -inline -not -exact $left $best]
    lassign [center $best] x y
}
set previous [pin_net $anchor Q]
lappend touched $previous
foreach inst $chain_order {
    join_net [$inst findITerm SCD] $previous
    set previous [pin_net $inst Q]
}
join_net $successor $previous
note "scan: [llength $chain_order] flops after [plain [$anchor getName]], ahead of [plain [[$successor getInst] getName]]"

# every pin of the patch is joined
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            error "eco: [plain [$inst getName]]/[[$iterm getMTerm] getName] is left open"
        }
    }
}

# supplies of the new cells
global_connect
foreach inst [concat $new_cells $new_fill] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: [plain [$inst getName]]/$pin is on no supply net"
        }
    }
}

# chain listing: every chain walked from its first flop, lengthened by the zone limit's 17 flops, the reset
# stages, the open frame count and the frame queue's second bank and pointer bits
proc next_in_chain {inst} {
    set nets [list [pin_net $inst Q]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach iterm [loads $net] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [$iterm getInst]
                }
                # hold buffers, delay cells and inverter pairs on the way
                set cell [$iterm getInst]
                set outputs [lmap term [$cell getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
                set inputs [lmap term [$cell getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
                if {[llength $outputs] == 1 && [llength $inputs] == 1 &&
                    [regexp {^sg13g2_(buf|dlygate|inv)} [[$cell getMaster] getName]]} {
                    lappend further [[lindex $outputs 0] getNet]
                }
            }
        }
        set nets $further
    }
    return NULL
}

set channel [open $::env(DLMAP_CHAINS_IN)]
set listing [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
set chains_out {}
set grown 0
foreach line $listing {
    lassign [split $line " "] word number clock length first last
    set inst [$block findInst $first]
    if {$inst eq "NULL"} {
        error "eco: chain $number starts at $first, which is not in the database"
    }
    set count 1
    while {[$inst getName] ne $last} {
        set inst [next_in_chain $inst]
        if {$inst eq "NULL" || $count > 2000} {
            error "eco: chain $number breaks after $count flops"
        }
        incr count
    }

    # a third reset stage may follow the last flop of B0's chain
    while {[set more [next_in_chain $inst]] ne "NULL"} {
        set inst $more
        set last [$inst getName]
        incr count
    }
    if {$count != $length} {
        if {$count < $length} {
            error "eco: chain $number has $count flops, $length in B0"
        }
        incr grown [expr {$count - $length}]
        note "scan: chain $number grows from $length to $count flops"
    }
    lappend chains_out "chain $number $clock $count $first $last"
}
set added [expr {[llength $chain_order] + [llength $reset_flops] + [llength $link_flops] + [llength $frames_flops]}]
if {$grown != $added} {
    error "eco: the chains grow by $grown flops, $added were added"
}
set channel [open $::env(DLMAP_CHAINS_OUT) w]
puts $channel [join $chains_out \n]
close $channel

# wires of B0's nets whose pins changed are routed again
set touched [lsort -unique $touched]
set net_wire_before {}
foreach net $touched {
    set wire [$net getWire]
    dict set net_wire_before $net [expr {$wire eq "NULL" ? 0 : [um [$wire getLength]]}]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_route -end_incremental -congestion_report_file [file rootname $::env(DLMAP_REPORT)]_congestion.rpt

# every other net of B0 is held while the router works, and set free again after
set routed_now [lsort -unique [concat $touched $new_nets]]
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch] || $net in $routed_now} continue
    $net setSpecial
    lappend held $net
}
if {[catch {detailed_route -output_drc [file rootname $::env(DLMAP_REPORT)]_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
    write_db [file rootname $::env(DLMAP_ODB_OUT)]-failed.odb
    error $message
}
foreach net $held {
    $net clearSpecial
}

# checks of the database
drt::check_drc -output_file [file rootname $::env(DLMAP_REPORT)]_check.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set opens [wiring_faults]
set antennas [check_antennas]
set routed [design_is_routed]

# timing of ECO 1
extracted

# report
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        lappend moved [plain $name]
    }
    if {$master ne [[$inst getMaster] getName]} {
        lappend resized "[plain $name] $master [[$inst getMaster] getName]"
    }
}
note "cells added: [llength $new_cells] of the patch and its buffers, [llength $new_fill] fill cells on sites left over"
note "fill removed: [llength $removed_names] cells, listed in [file tail $::env(DLMAP_FILL_OUT)]"
note "start cells moved: [llength $moved], resized: [llength $resized]"
foreach line [concat [lrange $moved 0 9] $resized] {
    note "  $line"
}
set worst_move 0
dict for {inst distance} $displacement {
    set worst_move [expr {max($worst_move, $distance)}]
}
note [format "placement: patch centre %.1f %.1f um, u_regs centre %.1f %.1f um, farthest cell %.1f um from its target" \
    [um $patch_x] [um $patch_y] [um $regs_x] [um $regs_y] $worst_move]
note "reset from [plain [$reset_net getName]] through [llength $reset_buffers] buffers, scan enable from\
    [plain [$scan_net getName]] through [llength $scan_buffers]"
foreach inst $extra_buffers {
    note "  fanout buffer [plain [$inst getName]]"
}
note "nets of B0 routed again: [llength $touched], new nets: [llength $new_nets]"
foreach net $touched {
    set wire [$net getWire]
    note [format "  %-44s %8.1f %8.1f um" [plain [$net getName]] [dict get $net_wire_before $net] \
        [expr {$wire eq "NULL" ? 0 : [um [$wire getLength]]}]]
}
note "router violations: $violations, wiring faults: $opens, antenna violations: $antennas, routed: $routed"

note "worst slack, func mode (ns)     B0   ECO 1"
foreach corner {slow fast} {
    foreach side {max min} {
        note [format "  %-5s %-5s              %7.3f %7.3f" $corner [dict get {max setup min hold} $side] \
            [dict get $slack_before $corner $side] [worst_slack $corner $side]]
    }
}
note "new clock sinks, slow corner (ns): late, early"
foreach inst [concat $new_flops $reset_flops $link_flops $frames_flops] {
    set pin [get_pins "[$inst getName]/CLK"]
    note [format "  %-40s %7.3f %7.3f" [plain [$inst getName]] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
# the third reset stages share their second stage's leaf, so only the core's is held to the window
set core_sinks [lmap inst [concat $new_flops $reset_flops $link_flops $frames_flops] {
    expr {[string match u_rst_ifft_zone.* [$inst getName]] || [string match u_reg_if.* [$inst getName]] ? [continue] : $inst} }]
lassign [clock_window [lmap inst $core_sinks { get_pins "[$inst getName]/CLK" }]] new_earliest new_latest
lassign [clock_window $clock_pins] earliest latest
note [format "clk_core sinks, slow corner: B0 %.3f to %.3f ns, ECO 1 %.3f to %.3f ns, new sinks %.3f to %.3f ns" \
    $b0_earliest $b0_latest $earliest $latest $new_earliest $new_latest]
set clock_faults 0
if {$new_latest > $b0_latest || $new_earliest < $b0_earliest} {
    note "FAIL: new sinks lie outside B0's arrivals, so they widen the skew"
    incr clock_faults
}
foreach net [dict values $tap] {
    foreach iterm [loads $net] {
        set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max_rise]
        if {$slew > 0.2} {
            note [format "FAIL: slew %.3f ns at %s on tapped net %s" $slew [plain [[$iterm getInst] getName]] [$net getName]]
            incr clock_faults
        }
    }
}
note "worst paths through the patch, func mode (ns): setup slow, hold fast"
foreach inst [concat $new_flops $reset_flops $link_flops $frames_flops] {
    foreach pin {D Q} {
        set pins [get_pins "[$inst getName]/$pin"]
        note [format "  %-44s %7.3f %7.3f" "[plain [$inst getName]]/$pin" [worst_slack slow max -through $pins] \
            [worst_slack fast min -through $pins]]
    }
}
foreach gate_name {zone_limit zone_late} {
    set pins [get_pins "u_regs.u_gate_$gate_name.u_cell/GATE"]
    note [format "  %-44s %7.3f %7.3f" "u_regs.u_gate_$gate_name.u_cell/GATE" [worst_slack slow max -through $pins] \
        [worst_slack fast min -through $pins]]
}
foreach bit {0 6 15} {
    set pins [get_pins "[[dict get $readers $bit] getName]/D"]
    note [format "  %-44s %7.3f %7.3f" "u_regs.cfg_rdata\[$bit\]/D" [worst_slack slow max -through $pins] \
        [worst_slack fast min -through $pins]]
}
close $report

# new cells and their nets, for the picture and the report
set channel [open $::env(DLMAP_CELLS_OUT) w]
foreach inst [concat $new_cells $new_fill] {
    puts $channel "[plain [$inst getName]] [[$inst getMaster] getName] [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]"
}
close $channel

if {[llength $moved] || [llength $resized] || $violations || $opens || $antennas || !$routed || $clock_faults} {
    write_db [file rootname $::env(DLMAP_ODB_OUT)]-failed.odb
    error "eco: the ECO 1 layout fails its checks, see above"
}
write_db $::env(DLMAP_ODB_OUT)
