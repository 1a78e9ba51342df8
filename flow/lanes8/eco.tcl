# ECO round of the one-pass flow

# The round reads a routed database, so repair_timing builds its rebuffer trees from global routes, but the global
# router of the round holds none, since global_route -start_incremental loads no stored routes. A net with one load
# in its driver's routing cell and others outside it then stops the repair (RSZ-0074). Report the design as unrouted
# to the repairs, which then skip such a rebuffer with a warning (RSZ-0075), as every earlier round did in effect.
proc ::design_is_routed {args} {
    return 0
}

# The reset budgets take the register nearest the mean clock arrival as it times when the constraints are read, and
# the round reads them before the extraction, which put the reset bound into the TAP 0.1 ns too tight. Read them
# again once both corners' parasitics are in, as the sign-off does.
rename read_spef ::round_read_spef
proc read_spef {args} {
    ::round_read_spef {*}$args
    if {[lsearch -exact $args fast] >= 0} {
        read_sdc constraints/$::env(MODE).sdc
        set_propagated_clock [all_clocks]
    }
}

source flow/eco.tcl
