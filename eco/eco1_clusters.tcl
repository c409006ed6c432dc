# lanes of ECO 1 on B0's database: the first DL zone renumbers clusters with no DL_PermBase offset, so every pin
# that read a lane's zone_rotation register reads 0 from a tie cell. the registers stay, in their chains.

set cluster_cells {}
set tied 0
for {set lane 0} {$lane < 8} {incr lane} {
    set pins {}
    for {set bit 0} {$bit < 6} {incr bit} {
        set rotation [pin_net [instance "g_lane\[$lane\].u_lane.zone_rotation\[$bit\]\$_DFF_PP0_"] Q]
        lappend touched $rotation
        foreach end [buffered_ends $rotation] {
            lassign $end iterm net
            if {[scan_pin $iterm]} continue
            lappend pins $iterm
        }
    }
    if {![llength $pins]} {
        error "eco: no pin of lane $lane reads its zone_rotation registers"
    }

    # pins in order of place, in groups within the fanout limit, one tie cell each
    set pins [lsort -command {apply {{a b} {
        expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
    }}} $pins]
    set groups [expr {([llength $pins] + $::fanout_limit - 1) / $::fanout_limit}]
    set size [expr {([llength $pins] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set name "g_lane\\\[$lane\\\].u_lane.eco1_rotation_zero$group"
        set tie [link_cell $name sg13g2_tielo]
        lappend cluster_cells $tie
        set zero [link_net "g_lane\[$lane\].u_lane.rotation_zero$group"]
        [$tie findITerm L_LO] connect $zero
        foreach iterm [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
            join_net $iterm $zero
            incr tied
        }
    }
}
note "clusters: $tied pins of the lanes' renumbering read 0 from [llength $cluster_cells] tie cells"

set cluster_windows {}
foreach inst $cluster_cells {
    dict set target $inst [joined_point $inst]
    lappend cluster_windows [dict get $target $inst]
}
take_tracks $cluster_windows
set body_clear 1
foreach inst $cluster_cells {
    dict set displacement $inst [legalize $inst]
}
set body_clear 0
