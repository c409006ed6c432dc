# frame queue of ECO 1 on B0's database: a second bank of eight entries with its own clock gate, the fourth bit
# of each pointer, and strobes queued by the frames open on the link, which eco1_descriptors.tcl counts

proc frames_cell {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master "u_msg_asm.u_frames.$name"]
    if {$inst eq "NULL"} {
        error "eco: instance u_msg_asm.u_frames.$name could not be made"
    }
    lappend ::new_cells $inst
    lappend ::frames_cells $inst
    return $inst
}

proc frames_net {name} {
    set net [odb::dbNet_create $::block "u_msg_asm.u_frames.$name"]
    if {$net eq "NULL"} {
        error "eco: net u_msg_asm.u_frames.$name could not be made"
    }
    lappend ::new_nets $net
    return $net
}

proc frames_gate {name master_name output_pin inputs} {
    set inst [frames_cell "eco1_$name" $master_name]
    foreach {pin net} $inputs {
        join_net [$inst findITerm $pin] $net
    }
    set net [frames_net $name]
    [$inst findITerm $output_pin] connect $net
    return $net
}

# the one inverter among a net's loads, whose output is the net's complement
proc inverted {net} {
    set found {}
    foreach iterm [loads $net] {
        if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [output_net [$iterm getInst]]
        }
    }
    if {[llength $found] != 1} {
        error "eco: [plain [$net getName]] drives [llength $found] inverters, 1 expected"
    }
    link_input [lindex $found 0] 1
}

# u_frames registers of B0 within three levels of a net's driver
proc entry_cone {net} {
    set found {}
    set level [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach item $level {
            set drive [driver $item]
            if {$drive eq "NULL"} continue
            foreach iterm [[$drive getInst] getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set name [plain [[$iterm getNet] getName]]
                if {[regexp {^u_msg_asm\.u_frames\.entry\[(\d+)\]$} $name -> bit]} {
                    lappend found $bit
                } else {
                    lappend next [$iterm getNet]
                }
            }
        }
        set level $next
    }
    lsort -integer -unique $found
}

set frames_cells {}
set frames_flops {}
set frames_prefix u_msg_asm.u_frames
proc frames_flop {name} {
    instance "u_msg_asm.u_frames.$name"
}

# B0's nets that the queue reads
set queue_count [pin_net [frames_flop {count[3]$_DFF_PP0_}] Q]
set write_flops [lmap bit {0 1 2} { frames_flop "write_index\[$bit\]\$_DFF_PP0_" }]
set read_flops [lmap bit {0 1 2} { frames_flop "read_index\[$bit\]\$_DFF_PP0_" }]
set write_index [lmap inst $write_flops { pin_net $inst Q }]
set read_index [lmap inst $read_flops { pin_net $inst Q }]
set next_buffer [pin_net [instance {u_msg_asm.next_buffer$_DFF_PP0_}] Q]
set taken [lmap bit {0 1} { pin_net [instance "u_msg_asm.taken\[$bit\]\$_DFF_PP0_"] Q }]
set push_gate [frames_flop u_gate_push.u_cell]
set move_gate [frames_flop u_gate_move.u_cell]
set push_enable [pin_net $push_gate GATE]

# the strobe gate of B0: the cell that takes the strobe, CONTROL.enable and the queue's room, whose output is
# the inverted push
set queue_gates {}
foreach iterm [loads $strobe] {
    set cell [$iterm getInst]
    if {$cell in $link_cells} continue
    set inputs [lmap term [$cell getITerms] { expr {[$term isInputSignal] ? [$term getNet] : [continue]} }]
    if {$enable ni $inputs} continue
    foreach term [$cell getITerms] {
        if {![$term isInputSignal] || [$term getNet] in [list $strobe $enable]} continue
        set room_drive [driver [$term getNet]]
        if {$room_drive eq "NULL"} continue
        set reads_count 0
        foreach input [[$room_drive getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] eq $queue_count} {
                set reads_count 1
            }
        }
        if {$reads_count} {
            lappend queue_gates [list $cell $term]
        }
    }
}
if {[llength $queue_gates] != 1} {
    error "eco: [llength $queue_gates] cells take the strobe, the enable and the queue's room, 1 expected"
}
lassign [lindex $queue_gates 0] queue_gate room_pin
set push_n [output_net $queue_gate]

# the pop: the input of the move gate's OR that is not the push gate's enable
set move_or [driver [pin_net $move_gate GATE]]
if {$move_or eq "NULL" || ![string match sg13g2_or2_* [[[$move_or getInst] getMaster] getName]]} {
    error "eco: the move gate's enable comes from no OR gate"
}
set pop {}
foreach term {A B} {
    set net [pin_net [$move_or getInst] $term]
    if {$net ne $push_enable} {
        lappend pop $net
    }
}
if {[llength $pop] != 1} {
    error "eco: the move gate's OR takes [llength $pop] nets beside the push gate's enable"
}
set pop [link_input [lindex $pop 0] 1]

# head of the first bank: work_buffer takes the buffer bit; the drop bit is the complement from the other cell
# on read_index[2] whose cone holds the odd entries
set head_buffer [pin_net [instance {u_msg_asm.work_buffer$_DFF_PP0_}] D]
set head_drop_n {}
foreach iterm [loads [lindex $read_index 2]] {
    set cell [$iterm getInst]
    set net [output_net $cell]
    if {$net eq "NULL" || $net eq $head_buffer} continue
    if {[entry_cone $net] eq {1 3 5 7 9 11 13 15}} {
        lappend head_drop_n [list $cell $net]
    }
}
if {[llength $head_drop_n] != 1 || ![string match sg13g2_a21oi_* [[[lindex $head_drop_n 0 0] getMaster] getName]]} {
    error "eco: no single inverting cell on read_index\[2\] gives the first bank's drop bit"
}
set head_drop_n [lindex $head_drop_n 0 1]
if {[entry_cone $head_buffer] ne {0 2 4 6 8 10 12 14}} {
    error "eco: work_buffer's data input does not come from the even entries"
}
set drop_loads [loads $head_drop_n]
set buffer_loads [loads $head_buffer]
lappend touched $head_drop_n $head_buffer $push_enable

# strobes queue while fewer than eight frames are open on the link
join_net $room_pin $link_room
lappend touched $link_room
note "frames: [plain [$queue_gate getName]] takes its room from [plain [$link_room getName]]"

# pointers' fourth bits, beside the third on the move gate's leaves
set leaf_use {}
proc move_leaf {near} {
    set best NULL
    set best_distance inf
    lassign [center $near] x y
    foreach candidate [$::block getNets] {
        if {![string match clknet_leaf_*__000773_ [$candidate getName]]} continue
        set used [expr {[dict exists $::leaf_use $candidate] ? [dict get $::leaf_use $candidate] : 0}]
        if {[llength [loads $candidate]] + $used + 1 > $::fanout_limit} continue
        set drive [driver $candidate]
        lassign [center [$drive getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no leaf of the move gate with room near [plain [$near getName]]"
    }
    dict incr ::leaf_use $best
    lappend ::touched $best
    return $best
}

set move_root [pin_net $move_gate GCLK]
set pointer_flops {}
foreach side {write read} third [list [lindex $write_flops 2] [lindex $read_flops 2]] {
    set flop [frames_cell "${side}_index\\\[3\\\]\$_DFF_PP0_" [[$third getMaster] getName]]
    set leaf [move_leaf $third]
    [$flop findITerm CLK] connect $leaf
    set net [frames_net "${side}_index\[3\]"]
    [$flop findITerm Q] connect $net
    dict set target $flop [center $third]
    dict set pointer_of $side $flop
    lappend frames_flops $flop
    lappend pointer_flops $flop
}
set write_high [pin_net [dict get $pointer_of write] Q]
set read_high [pin_net [dict get $pointer_of read] Q]

# copies of the index bits: the write bits from their inverters, the read bits through buffers
set write_true {}
set write_false {}
foreach bit {0 1 2} {
    set complement [inverted [lindex $write_index $bit]]
    set true [frames_gate "write_bit$bit" sg13g2_inv_1 Y [list A $complement]]
    lappend write_true $true
    lappend write_false [frames_gate "write_bit${bit}_n" sg13g2_inv_1 Y [list A $true]]
}
set read_copy {}
foreach bit {0 1 2} {
    lappend read_copy [frames_gate "read_bit$bit" sg13g2_buf_1 X [list A [link_input [lindex $read_index $bit] 1]]]
}

# bank enables: the first bank's gate takes pushes with write_index[3] at 0, the new gate those with it at 1
set reset_gates [reset_source $reset_root 2 u_msg_asm.u_frames.eco1_reset_gates $push_gate]
set push_copy [frames_gate push_n sg13g2_buf_1 X [list A [link_input $push_n 1]]]
set write_high_n [frames_gate write_high_n sg13g2_inv_1 Y [list A $write_high]]
set enable_low [frames_gate push_low sg13g2_o21ai_1 Y [list A1 $push_copy A2 $write_high B1 $reset_gates]]
set enable_high [frames_gate push_high sg13g2_o21ai_1 Y [list A1 $push_copy A2 $write_high_n B1 $reset_gates]]
join_net [$push_gate findITerm GATE] $enable_low

# write decode of the second bank
set select {}
for {set index 0} {$index < 8} {incr index} {
    set inputs {}
    foreach bit {0 1 2} pin {A B C} {
        lappend inputs $pin [lindex [expr {($index >> $bit) & 1 ? $write_false : $write_true}] $bit]
    }
    lappend select [frames_gate "select$index" sg13g2_nor3_1 Y $inputs]
}

# pointer steps: a write past entry 7 of a bank, a read past entry 7
set write_step [frames_gate write_step sg13g2_nor2b_1 Y [list A $push_copy B_N [lindex $select 7]]]
[[dict get $pointer_of write] findITerm D] connect [frames_gate write_next sg13g2_xor2_1 X [list A $write_high B $write_step]]
lassign $read_copy read0 read1 read2
set read_step_n [frames_gate read_step_n sg13g2_nand4_1 Y [list A $pop B $read0 C $read1 D $read2]]
[[dict get $pointer_of read] findITerm D] connect [frames_gate read_next sg13g2_xnor2_1 Y [list A $read_high B $read_step_n]]

# the pushed entry: the buffer from next_buffer, the drop from the taken flag of that buffer
set push_buffer [frames_gate push_buffer sg13g2_buf_1 X [list A [link_input $next_buffer 1]]]
set push_drop [frames_gate push_drop sg13g2_mux2_1 X [list A0 [link_input [lindex $taken 0] 1] \
    A1 [link_input [lindex $taken 1] 1] S [link_input $next_buffer 1]]]

# the second bank, under its own clock gate
set clock_gate [frames_cell u_gate_push_high.u_cell [[$push_gate getMaster] getName]]
# the second bank's gate taps the tree net one buffer above the first bank's gate, since its leaf buffers
# are slower than the first bank's inverter pair
set gate_clock [pin_net [[driver [pin_net $push_gate CLK]] getInst] A]
if {![string match clknet_*_clk_core [$gate_clock getName]] || [llength [loads $gate_clock]] + 1 > $fanout_limit} {
    error "eco: [plain [$gate_clock getName]], above the first bank gate's clock, is no tree net with room"
}
lappend touched $gate_clock
join_net [$clock_gate findITerm CLK] $gate_clock
join_net [$clock_gate findITerm GATE] $enable_high
set gated [frames_net clk_push_high]
[$clock_gate findITerm GCLK] connect $gated
dict set target $clock_gate [center $push_gate]

set bank_flops {}
set bank_q {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [frames_cell "entry_high\\\[$bit\\\]\$_DFFE_PP0P_" sg13g2_sdfrbpq_1]
    set net [frames_net "entry_high\[$bit\]"]
    [$flop findITerm Q] connect $net
    set data [expr {$bit % 2 ? $push_drop : $push_buffer}]
    set hold [frames_gate "entry_high_next$bit" sg13g2_mux2_1 X [list A0 $net A1 $data S [lindex $select [expr {$bit / 2}]]]]
    [$flop findITerm D] connect $hold
    dict set target $flop [center [frames_flop "entry\[$bit\]\$_DFFE_PP0P_"]]
    lappend bank_flops $flop
    lappend bank_q $net
    lappend frames_flops $flop
}

# head of the second bank and the choice of bank by read_index[3]
set bank_head {}
foreach bit {0 1} {
    set quarters {}
    foreach quarter {0 1} {
        set inputs [list S0 $read0 S1 $read1]
        foreach pin {A0 A1 A2 A3} index [list 0 1 2 3] {
            lappend inputs $pin [lindex $bank_q [expr {2 * ($quarter * 4 + $index) + $bit}]]
        }
        lappend quarters [frames_gate "head${bit}_quarter$quarter" sg13g2_mux4_1 X $inputs]
    }
    lappend bank_head [frames_gate "head${bit}_high" sg13g2_mux2_1 X [list A0 [lindex $quarters 0] A1 [lindex $quarters 1] S $read2]]
}
set drop_high_n [frames_gate head_drop_high_n sg13g2_inv_1 Y [list A [lindex $bank_head 1]]]
set drop_n [frames_gate head_drop_n sg13g2_mux2_1 X [list A0 $head_drop_n A1 $drop_high_n S $read_high]]
set buffer [frames_gate head_buffer sg13g2_mux2_1 X [list A0 $head_buffer A1 [lindex $bank_head 0] S $read_high]]
foreach iterm $drop_loads {
    join_net $iterm $drop_n
}
foreach iterm $buffer_loads {
    join_net $iterm $buffer
}

# resets and scan enables of the new flops, in groups by place, each from the nearest net with room
proc groups {cells size} {
    set ordered [lsort -real -index 1 [lmap inst $cells { list $inst [lindex [dict get $::target $inst] 0] }]]
    set found {}
    for {set start 0} {$start < [llength $ordered]} {incr start $size} {
        lappend found [lmap entry [lrange $ordered $start [expr {$start + $size - 1}]] { lindex $entry 0 }]
    }
    return $found
}

set group_index 0
foreach group [groups $frames_flops 6] {
    set reset [reset_source $reset_root [llength $group] u_msg_asm.u_frames.eco1_reset$group_index [lindex $group 0]]
    foreach flop $group {
        join_net [$flop findITerm RESET_B] $reset
    }
    incr group_index
}
set group_index 0
foreach group [groups [concat $frames_flops [list $clock_gate]] 4] {
    set scan_enable [scan_enable_with_room [lindex $group 0] [llength $group]]
    foreach cell $group {
        join_net [$cell findITerm [expr {[$cell findITerm SCE] ne "NULL" ? "SCE" : "SE"}]] $scan_enable
    }
    incr group_index
}
lappend frames_cells {*}[lmap inst $new_cells { expr {[string match u_msg_asm.u_frames.eco1_reset* [plain [$inst getName]]] && $inst ni $frames_cells ? $inst : [continue]} }]

# placement: flops beside their first-bank twins, then the rest once a cell that they join is placed
set frames_windows {}
foreach inst $frames_flops {
    lappend frames_windows [dict get $target $inst]
}
lappend frames_windows [dict get $target $clock_gate]
take_tracks $frames_windows
set link_windows [concat $link_windows $frames_windows]
set body_clear 0
foreach inst [concat $frames_flops [list $clock_gate]] {
    dict set displacement $inst [legalize $inst]
}

# the second bank's tree: two leaf buffers of eight flops below the gate, as the zone limit has. a copy of the
# first bank's inverter pair put the flops about 0.2 ns after B0's latest sink
set leaf_index 0
set clock_cells {}
foreach group [groups $bank_flops 8] {
    set leaf [frames_cell "clkbuf_eco1_push_high_$leaf_index" sg13g2_buf_4]
    join_net [$leaf findITerm A] $gated
    set leaf_net [frames_net "clknet_eco1_push_high_$leaf_index"]
    [$leaf findITerm X] connect $leaf_net
    foreach flop $group {
        [$flop findITerm CLK] connect $leaf_net
    }
    lappend clock_cells $leaf
    incr leaf_index
}
foreach inst $clock_cells {
    dict set target $inst [load_point $inst]
    dict set displacement $inst [legalize $inst]
}

set left [lmap inst $frames_cells { expr {$inst in $frames_flops || $inst in $clock_cells || $inst eq $clock_gate ? [continue] : $inst} }]
while {[llength $left]} {
    set waiting {}
    foreach inst $left {
        if {[string match sg13g2_buf* [[$inst getMaster] getName]] && [string match *eco1_reset* [$inst getName]]} {
            if {[llength [lmap iterm [loads [output_net $inst]] { expr {[[$iterm getInst] getPlacementStatus] in {NONE UNPLACED} ? $iterm : [continue]} }]]} {
                lappend waiting $inst
                continue
            }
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

# scan: the new flops follow write_index[2] in its chain, nearest first
set anchor [lindex $write_flops 2]
set scan_ends [lmap end [buffered_ends [pin_net $anchor Q]] { expr {[scan_pin [lindex $end 0]] ? $end : [continue]} }]
if {[llength $scan_ends] != 1} {
    error "eco: [plain [$anchor getName]] hands its chain to [llength $scan_ends] scan inputs"
}
set previous [pin_net $anchor Q]
lappend touched $previous
set left $frames_flops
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
    join_net [$best findITerm SCD] $previous
    set previous [pin_net $best Q]
    set left [lsearch -all -inline -not -exact $left $best]
    lassign [center $best] x y
}
join_net [lindex $scan_ends 0 0] $previous
note "frames: [llength $frames_cells] cells placed, [llength $frames_flops] of them flops, after\
    [plain [$anchor getName]] in its chain; the second bank's gate on [plain [$gate_clock getName]]"
