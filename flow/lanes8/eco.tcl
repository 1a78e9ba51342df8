# ECO round of the eight-lane part

# The round reads a routed database, so repair_timing builds its rebuffer trees from global routes, but the global
# router of the round holds none, since global_route -start_incremental loads no stored routes. A net with one load
# in its driver's routing cell and others outside it then stops the repair (RSZ-0074). Report the design as unrouted
# to the repairs, which then skip such a rebuffer with a warning (RSZ-0075), as every earlier round did in effect.
proc ::design_is_routed {args} {
    return 0
}

source flow/eco.tcl
