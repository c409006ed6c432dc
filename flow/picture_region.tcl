foreach lef $::env(DLMAP_LEFS) {
    read_lef $lef
}
read_def $::env(DLMAP_DEF)

# the cells named in DLMAP_CELLS, lit among the cells around them, with the wires left out
set channel [open $::env(DLMAP_CELLS)]
set names [lmap line [split [read $channel] \n] { expr {$line eq "" ? [continue] : [lindex $line 0]} }]
close $channel
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set box {}
foreach name $names {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "picture: no instance $name"
    }
    if {[string match *fill* [[$inst getMaster] getName]]} continue
    set bbox [$inst getBBox]
    if {![llength $box]} {
        set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    select -type Inst -name [$inst getName] -highlight 0
}
set margin [expr {20 * $units}]

# an error leaves the window open, so the script leaves on its own
lassign $box x0 y0 x1 y1
if {[catch {save_image -width 1400 -area [list [expr {($x0 - $margin) / double($units)}] [expr {($y0 - $margin) / double($units)}] \
        [expr {($x1 + $margin) / double($units)}] [expr {($y1 + $margin) / double($units)}]] \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(DLMAP_IMAGE)} message]} {
    puts "picture: $message"
    exit 1
}
exit
