foreach lef $::env(DLMAP_LEFS) {
    read_lef $lef
}
read_def $::env(DLMAP_DEF)

set abstract $::env(DLMAP_LEF).abstract
write_abstract_lef $abstract

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of a union of rectangles {x0 y0 x1 y1}, in database units squared
proc union_area {rects} {
    set xs {}
    foreach rect $rects {
        lappend xs [lindex $rect 0] [lindex $rect 2]
    }
    set xs [lsort -integer -unique $xs]
    set area 0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0
        set top {}
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$top eq {} || $low > $top} {
                incr covered [expr {$high - $low}]
                set top $high
            } elseif {$high > $top} {
                incr covered [expr {$high - $top}]
                set top $high
            }
        }
        incr area [expr {($right - $left) * $covered}]
    }
    return $area
}

proc box_rect {box {dx 0} {dy 0}} {
    list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
}

# largest entry of a list {value layer} ..., since a pin with several entries gives the area connected by each layer
proc pin_area {entries} {
    set area 0.0
    foreach entry $entries {
        set area [expr {max($area, [lindex $entry 0])}]
    }
    return $area
}

# antenna statements of every signal pin
set statements [dict create]
set layer_numbers [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set layer_numbers [$layer getName] [$layer getNumber]
}
proc bottom_up {layers} {
    upvar 1 layer_numbers numbers
    set entries [lmap layer $layers {list [dict get $numbers $layer] $layer}]
    lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]

    # gate and diffusion areas of the cell and SRAM pins
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm hasDefaultAntennaModel]} {
            set gate [expr {$gate + [pin_area [[$mterm getDefaultAntennaModel] getGateArea]]}]
        }
        set diffusion [expr {$diffusion + [pin_area [$mterm getDiffArea]]}]
    }

    # metal and cut shapes of the routing
    set metal [dict create]
    set cut [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                dict lappend metal [[$shape getTechLayer] getName] [box_rect [$shape getBox]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set outline [$via getBBox]
            set dx [expr {[[$shape getBox] xMin] - [$outline xMin]}]
            set dy [expr {[[$shape getBox] yMin] - [$outline yMin]}]
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict incr cut [$layer getName] [expr {[$box getDX] * [$box getDY]}]
                } else {
                    dict lappend metal [$layer getName] [box_rect $box $dx $dy]
                }
            }
        }
    }

    # the port shapes are in the abstract, so the top's checker counts them with its own wires
    set ports [dict create]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend ports [[$box getTechLayer] getName] [box_rect $box]
        }
    }
    set pin_layer [lindex [dict keys $ports] 0]

    set lines {}
    set top_layer $pin_layer
    foreach layer [bottom_up [dict keys $metal]] {
        set port_rects [expr {[dict exists $ports $layer] ? [dict get $ports $layer] : {}}]
        set area [expr {[union_area [concat [dict get $metal $layer] $port_rects]] - [union_area $port_rects]}]
        if {$area > 0} {
            lappend lines [format "ANTENNAPARTIALMETALAREA %.6f LAYER %s ;" [expr {double($area) / $dbu / $dbu}] $layer]
            set top_layer $layer
        }
    }
    foreach layer [bottom_up [dict keys $cut]] {
        lappend lines [format "ANTENNAPARTIALCUTAREA %.6f LAYER %s ;" [expr {double([dict get $cut $layer]) / $dbu / $dbu}] $layer]
    }

    # a pin that reaches nothing inside the block says so with no metal on its own layer
    if {$lines eq {} && [llength [$net getITerms]] == 0} {
        lappend lines [format "ANTENNAPARTIALMETALAREA %.6f LAYER %s ;" 0.0 $pin_layer]
    }

    # diffusion only from the block's top layer on the net and gates from the pin's own layer, which
    # errs on the safe side where the block climbs above the pin's layer to reach them
    if {$diffusion > 0} {
        lappend lines [format "ANTENNADIFFAREA %.6f LAYER %s ;" $diffusion $top_layer]
    }
    if {$gate > 0} {
        lappend lines "ANTENNAMODEL OXIDE1 ;" [format "ANTENNAGATEAREA %.6f LAYER %s ;" $gate $pin_layer]
    }
    dict set statements [$bterm getName] $lines
}

# splice into the abstract's pins in place of the writer's own area statements. its cumulative ratios
# of the block's gates are kept, since the chip's check adds them to its own, and they go after the gate area
set input [open $abstract r]
set output [open $::env(DLMAP_LEF).new w]
set pin {}
set ratios {}
set written [dict create]
while {[gets $input line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set pin $name
        set ratios {}
    } elseif {$pin ne {} && $line eq "  END $pin"} {
        set pin {}
    } elseif {$pin ne {} && [regexp {^    ANTENNAMAX(AREA|SIDEAREA|CUT)CAR } $line]} {
        lappend ratios $line
        continue
    } elseif {$pin ne {} && [regexp {^    ANTENNA} $line]} {
        continue
    } elseif {$pin ne {} && $line eq "    PORT" && [dict exists $statements $pin] && ![dict exists $written $pin]} {
        set lines [dict get $statements $pin]
        if {$ratios ne {} && [lsearch -glob $lines {ANTENNAGATEAREA *}] < 0} {
            error "pin $pin has cumulative ratios from the writer but no gate area"
        }
        foreach statement $lines {
            puts $output "    $statement"
        }
        foreach ratio $ratios {
            puts $output $ratio
        }
        dict set written $pin 1
    }
    puts $output $line
}
close $input
close $output

set missing {}
foreach name [dict keys $statements] {
    if {![dict exists $written $name]} {
        lappend missing $name
    }
}
if {$missing ne {}} {
    error "abstract has no PORT for signal pins: $missing"
}
file rename -force $::env(DLMAP_LEF).new $::env(DLMAP_LEF)
file delete $abstract
puts "antenna statements on [dict size $written] signal pins"
