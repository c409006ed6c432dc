# descriptor link of ECO 1 on B0's database: desc_in counts the frames that await descriptors on the link, and a
# word that moved with none open enters the fifo as a kind-00 word without desc_last

proc link_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name could not be made"
    }
    lappend ::new_cells $inst
    lappend ::link_cells $inst
    return $inst
}

proc link_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name could not be made"
    }
    lappend ::new_nets $net
    return $net
}

# a gate of the patch on given input nets, driving a new net of its own name
proc link_gate {name master_name output_pin inputs} {
    set inst [link_cell "u_desc_in.eco1_$name" $master_name]
    foreach {pin net} $inputs {
        join_net [$inst findITerm $pin] $net
    }
    set net [link_net "u_desc_in.$name"]
    [$inst findITerm $output_pin] connect $net
    return $net
}

# a B0 net that the patch reads takes more loads only below the fanout limit
proc link_input {net count} {
    if {[llength [loads $net]] + $count > $::fanout_limit} {
        error "eco: [plain [$net getName]] has [llength [loads $net]] loads, no room for $count more"
    }
    lappend ::touched $net
    return $net
}

# the nearest ungated clk_core leaf with room for the count's flops. a leaf that drives flops already gives
# the new ones an arrival inside B0's window, where one that drives only clock gates is early
proc leaf_with_room {near count} {
    lassign [center $near] x y
    set best NULL
    set best_distance inf
    foreach candidate [$::block getNets] {
        if {![string match clknet_leaf_*_clk_core [$candidate getName]]} continue
        set sinks [loads $candidate]
        if {[llength $sinks] + $count > $::fanout_limit} continue
        if {![llength [lmap iterm $sinks { expr {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]} }]]} continue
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
        error "eco: no clk_core leaf with room for $count sinks"
    }
    lappend ::touched $best
    return $best
}

# the nearest net of the scan enable tree that drives scan enables alone and has room for the count's loads
proc scan_enable_with_room {near count} {
    lassign [center $near] x y
    set best NULL
    set best_distance inf
    foreach candidate [$::block getNets] {
        set sinks [loads $candidate]
        if {![llength $sinks] || [llength $sinks] + $count > $::fanout_limit} continue
        if {[llength [lmap iterm $sinks { expr {[[$iterm getMTerm] getName] eq "SCE" ? [continue] : $iterm} }]]} continue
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
        error "eco: no scan enable net with room for $count loads"
    }
    lappend ::touched $best
    return $best
}

set link_cells {}
set link_flops {}

set strobe [pin_net [instance {frame_strobe_q$_DFF_PP0_}] Q]
set enable [pin_net [instance {u_regs.ctl_enable$_DFF_PP0_}] Q]
set skid_valid_flop [instance {u_desc_in.skid_valid$_DFF_PP0_}]
set skid_valid [pin_net $skid_valid_flop Q]

# the count of open frames, ungated, since it moves with a strobe or a word
set open_count {}
set leaf [leaf_with_room $skid_valid_flop 4]
set before [llength $new_cells]
set reset [reset_source $reset_root 4 u_desc_in.eco1_reset $skid_valid_flop]
lappend link_cells {*}[lrange $new_cells $before end]
set scan_enable [scan_enable_with_room $skid_valid_flop 4]
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [link_cell "u_desc_in.open_frames\\\[$bit\\\]\$_DFF_PP0_" [[$skid_valid_flop getMaster] getName]]
    lappend link_flops $flop
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm RESET_B] connect $reset
    [$flop findITerm SCE] connect $scan_enable
    set net [link_net "u_desc_in.open_frames\[$bit\]"]
    [$flop findITerm Q] connect $net
    lappend open_count $net
}

# a frame queued in this cycle: a strobe with CONTROL.enable and fewer than eight frames open on the link. the
# count stops at eight, so its bit 3 alone marks eight
set link_room [link_gate link_room sg13g2_inv_1 Y [list A [lindex $open_count 3]]]
set queued_n [link_gate frame_queued_n sg13g2_nand3_1 Y [list A [link_input $strobe 1] B [link_input $enable 1] C $link_room]]
set queued [link_gate frame_queued sg13g2_inv_1 Y [list A $queued_n]]

# the word in the skid register belongs to a frame when one is open or queued in this cycle
lassign $open_count count0 count1 count2 count3
set none_open [link_gate none_open sg13g2_nor4_1 Y [list A $count0 B $count1 C $count2 D $count3]]
set skid_open [link_gate skid_open sg13g2_nand2_1 Y [list A $none_open B $queued_n]]
set skid_last [pin_net [instance {u_desc_in.skid_word[64]$_DFF_P_}] Q]
set closing [link_gate frame_closing sg13g2_and3_1 X [list A [link_input $skid_valid 1] B [link_input $skid_last 1] C $skid_open]]

# up by a queued frame, down by a closing word: each bit toggles when the step carries through the bits below
set step [link_gate count_step sg13g2_xor2_1 X [list A $queued B $closing]]
set toggles [list $step]
for {set bit 1} {$bit < 4} {incr bit} {
    set carry [link_gate "count_carry$bit" sg13g2_xnor2_1 Y [list A $queued B [lindex $open_count [expr {$bit - 1}]]]]
    lappend toggles [link_gate "count_toggle$bit" sg13g2_and2_1 X [list A [lindex $toggles end] B $carry]]
}
for {set bit 0} {$bit < 4} {incr bit} {
    set next [link_gate "count_next$bit" sg13g2_xor2_1 X [list A [lindex $open_count $bit] B [lindex $toggles $bit]]]
    [[lindex $link_flops $bit] findITerm D] connect $next
}

# fifo entries take the kind and desc_last of the skid word only with a frame open
set masked 0
foreach bit {62 63 64} {
    set word [pin_net [instance "u_desc_in.skid_word\[$bit\]\$_DFF_P_"] Q]
    set entries [lmap iterm [loads $word] {
        expr {[[$iterm getMTerm] getName] eq "D" && [string match {u_desc_in.g_entry*} [plain [[$iterm getInst] getName]]] ? $iterm : [continue]} }]
    if {[llength $entries] != 4} {
        error "eco: skid_word\[$bit\] feeds [llength $entries] fifo entries, 4 expected"
    }
    set kept [link_gate "entry_word$bit" sg13g2_and2_1 X [list A [link_input $word 1] B $skid_open]]
    foreach iterm $entries {
        join_net $iterm $kept
        incr masked
    }
}

# the count's flops follow skid_valid in its chain
set scan_ends [lmap end [buffered_ends $skid_valid] { expr {[scan_pin [lindex $end 0]] ? $end : [continue]} }]
if {[llength $scan_ends] != 1} {
    error "eco: skid_valid hands its chain to [llength $scan_ends] scan inputs"
}
set previous $skid_valid
foreach flop $link_flops {
    join_net [$flop findITerm SCD] $previous
    set previous [pin_net $flop Q]
}
join_net [lindex $scan_ends 0 0] $previous
note "descriptors: open frame count on [$leaf getName], reset from [plain [$reset getName]], after\
    [plain [$skid_valid_flop getName]] in its chain; $masked fifo entry pins take the masked kind and desc_last"

# placement: flops first, at the mean of the pins they join, then each gate once a cell that it joins is placed
set link_windows {}
foreach inst $link_flops {
    dict set target $inst [joined_point $inst]
    lappend link_windows [dict get $target $inst]
}
take_tracks $link_windows
set body_clear 1
foreach inst $link_flops {
    dict set displacement $inst [legalize $inst]
}
# the reset buffer follows the flops that it drives. a target away from the mapped windows gets its own map of
# the tracks, so its pins stay reachable too
proc load_point {inst} {
    set xs 0
    set ys 0
    set sinks [loads [output_net $inst]]
    foreach iterm $sinks {
        lassign [center [$iterm getInst]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    list [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]
}

proc mapped {point} {
    lassign $point x y
    foreach window $::link_windows {
        lassign $window wx wy
        if {abs($wx - $x) < $::track_reach / 2 && abs($wy - $y) < $::track_reach / 2} {
            return 1
        }
    }
    return 0
}

set left [lmap inst $link_cells { expr {$inst in $link_flops ? [continue] : $inst} }]
while {[llength $left]} {
    set waiting {}
    foreach inst $left {
        if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            set point [load_point $inst]
        } elseif {[catch {joined_point $inst} point]} {
            lappend waiting $inst
            continue
        }
        if {![mapped $point]} {
            take_tracks [list $point]
            lappend link_windows $point
        }
        dict set target $inst $point
        dict set displacement $inst [legalize $inst]
    }
    if {[llength $waiting] == [llength $left]} {
        error "eco: [plain [[lindex $waiting 0] getName]] joins no placed cell"
    }
    set left $waiting
}
set body_clear 0
note "descriptors: [llength $link_cells] cells placed, [llength $link_flops] of them flops"
