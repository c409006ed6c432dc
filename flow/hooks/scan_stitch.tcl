# chains are stitched by location after the first global placement. chains 0 to 13 shift on
# clk_core, 14 on clk_ifft and 15 on clk_reg, so no chain crosses a clock domain.

# spares come first, so that their flops are stitched too
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set ::scan_chain_plan {clk_core {0 13} clk_ifft {14 14} clk_reg {15 15}}

proc ::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::clock_port_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [::driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set net [$clock getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc ::join_net {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc ::net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# flops by clock domain
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [::clock_port_of [[$inst findITerm CLK] getNet]]
    if {![dict exists $::scan_chain_plan $port]} {
        error "scan stitch: [$inst getName] is clocked by '$port'"
    }
    dict lappend domains $port $inst
}
dict for {port flops} $domains {
    foreach inst $flops {
        # a spare flop has its D tied but is no synchronizer
        if {[string match spare_* [$inst getName]]} continue
        set data [[$inst findITerm D] getNet]
        set driver [expr {$data eq "NULL" ? "NULL" : [::driver_of $data]}]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set source_master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $source_master]} {
            dict set first_stages [$inst getName] 1
        } elseif {[string match sg13g2_sdf* $source_master]} {
            set source_port [::clock_port_of [[$source findITerm CLK] getNet]]
            if {$source_port ne $port} {
                dict set first_stages [$inst getName] 1
            }
        }
    }
}

# chains by location: stripes from west to east, each snaking north and back
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set scan_enable [[$block findBTerm scan_en] getNet]
set report {}
dict for {port span} $::scan_chain_plan {
    lassign $span first_chain last_chain
    set count [expr {$last_chain - $first_chain + 1}]
    if {![dict exists $domains $port]} {
        error "scan stitch: no flop on $port"
    }
    set flops [lmap inst [dict get $domains $port] { list [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] $inst }]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set chain [expr {$first_chain + $stripe}]
        set members [lrange $flops [expr {$stripe * $total / $count}] [expr {($stripe + 1) * $total / $count - 1}]]
        set members [lsort -integer -index 1 $members]
        if {$stripe % 2} {
            set members [lreverse $members]
        }
        set order [lmap member $members { lindex $member 2 }]

        # a chain never ends on the first stage of a synchronizer
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stages [[lindex $order $index] getName]]} break
        }
        if {$index < 0} {
            error "scan stitch: chain $chain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan stitch: ports of chain $chain are missing"
        }
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }

        # the chain head's clock arrives up to 0.1 ns after the mean arrival that the scan_in
        # budget counts from, and hold repair left such a head short at the fast corner, so a
        # delay cell sits between the port and the head. it is held so that buffer removal keeps it.
        set delay [odb::dbInst_create $block $delay_master "scan_in_delay_$chain"]
        [$delay findITerm A] connect $previous
        [$delay findITerm VDD] connect [$block findNet VDD]
        [$delay findITerm VSS] connect [$block findNet VSS]
        $delay setLocation {*}[[lindex $order 0] getLocation]
        $delay setPlacementStatus PLACED
        set previous [odb::dbNet_create $block "scan_in_delayed_$chain"]
        [$delay findITerm X] connect $previous
        $delay setDoNotTouch 1

        foreach inst $order {
            ::join_net [$inst findITerm SCD] $previous
            set previous [::net_of $block [$inst findITerm Q] "scan_chain_${chain}_[$inst getName]"]
        }

        # the port leaves its tie cell for the last flop, gated by scan_en so that it is constant in func
        # and needs no timing exception there
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {![llength $loads] && ![llength [$tied getBTerms]]} {
                set driver [::driver_of $tied]
                if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$driver getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
        set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        [$gate findITerm VDD] connect [$block findNet VDD]
        [$gate findITerm VSS] connect [$block findNet VSS]
        $gate setLocation {*}[[lindex $order end] getLocation]
        $gate setPlacementStatus PLACED
        set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
        [$gate findITerm X] connect $gated

        # a buffer drives the port, as at every other output. it is held, because buffer
        # removal takes it out and port buffering skips an output that case analysis holds.
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $gated
        [$buffer findITerm VDD] connect [$block findNet VDD]
        [$buffer findITerm VSS] connect [$block findNet VSS]
        $buffer setLocation {*}[[lindex $order end] getLocation]
        $buffer setPlacementStatus PLACED
        set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
        }
        [$buffer findITerm X] connect $port_net
        $scan_out connect $port_net
        $buffer setDoNotTouch 1
        lappend report "chain $chain $port [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    }
}

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing [join $report \n]
close $listing
puts [join $report \n]

source [file join [file dirname [info script]] reset_tree.tcl]
