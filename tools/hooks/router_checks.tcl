# laypnr's own check of the wiring by metal alone: opens, dead ends, rings and joints
proc wiring_faults {} {
    check_wiring
}

# detailed routing whose antenna cure bridges in metal alone, as a metal-only change needs
proc route_metal_only {args} {
    detailed_route {*}$args -bridge_antennas
}
