read_db $::env(DLMAP_ODB)
set block [ord::get_db_block]

proc is_fill {master} {
    expr {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]}
}

proc count_masters {block} {
    set counts [dict create]
    foreach inst [$block getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    return $counts
}

proc report_fill {title counts} {
    puts $title
    foreach master [lsort [dict keys $counts]] {
        if {[is_fill $master]} {
            puts [format "  %-16s %7d" $master [dict get $counts $master]]
        }
    }
}

set before [count_masters $block]
report_fill "fill as routed" $before

# refill
remove_fillers
filler_placement $::env(DLMAP_FILL_CELLS)
check_placement

# other masters keep their counts
set after [count_masters $block]
report_fill "fill of the trial" $after
dict for {master count} $before {
    if {[is_fill $master]} {
        continue
    }
    if {![dict exists $after $master] || [dict get $after $master] != $count} {
        error "refill changed the count of $master"
    }
}

write_def $::env(DLMAP_DEF)
