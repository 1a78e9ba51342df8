# Pad slots of the eight-lane part

# Keep the slot tables of the six-lane part, whose order and edges this part takes
source flow/pad_slots.tcl

# Spread the slots evenly over each side, since this die is set by its core and is wider than the pad row
proc slot_pitch {} {
    global die_side pad_depth pad_slots pad_width io_gap
    set slots [expr {[tcl::mathfunc::max {*}[dict values [dict get $pad_slots w]]] + 1}]
    set pitch [expr {($die_side - 2 * $pad_depth) / $slots}]
    if {$pitch < $pad_width + $io_gap} {
        error [format "pad pitch %.2f um is below a pad and its gap" $pitch]
    }
    return $pitch
}

# Centers along one side on whole microns, as the I/O sites lie
proc pad_centers {side gap_center {report 0}} {
    global pad_slots pad_groups pad_depth pad_width
    set pitch [slot_pitch]
    set centers {}
    foreach {name slot} [dict get $pad_slots $side] {
        dict set centers u_pad_${side}_$name [expr {round($pad_depth + ($slot + 0.5) * $pitch)}]
    }
    if {[dict exists $pad_groups $side]} {
        foreach {name offset} [dict get $pad_groups $side] {
            dict set centers u_pad_${side}_$name [expr {round($gap_center + $offset * $pitch)}]
        }
    }

    # Fail on pads that would overlap, since nothing here moves a pad off its slot
    set previous_end 0
    foreach {inst center} [lsort -stride 2 -index 1 -real $centers] {
        if {[[ord::get_db_block] findInst $inst] eq "NULL"} {
            error "no pad $inst in the netlist"
        }
        if {$center - $pad_width / 2.0 < $previous_end} {
            error "pad $inst overlaps its neighbour"
        }
        set previous_end [expr {$center + $pad_width / 2.0}]
        if {$report} {
            puts [format "pads: %-24s center %7.1f um" $inst $center]
        }
    }
    return $centers
}
