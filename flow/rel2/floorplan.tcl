# Floorplan of release 2.0

# Hold the revision ties through the tie repairs of the six-lane floorplan, which would replace each loaded tie by one
# renamed tie a load, where the spare stages look for them by name. Release them before the grid's global_connect,
# which skips held cells without a warning.
rename repair_tie_fanout ::floorplan_repair_tie_fanout
proc repair_tie_fanout {args} {
    set ties {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_core.u_tap.u_rev.u_ver* [$inst getName]]} {
            lappend ties $inst
        }
    }
    if {[llength $ties] != 8} {
        error "expected 8 revision tie cells, found [llength $ties]"
    }
    foreach inst $ties {
        $inst setDoNotTouch 1
    }
    ::floorplan_repair_tie_fanout {*}$args
    foreach inst $ties {
        $inst setDoNotTouch 0
    }
}

source flow/floorplan.tcl
