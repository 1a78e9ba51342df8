# Placement in filler space

# New cells go only where fillers stand, so that no start cell moves. A filler that a new cell covers in part is
# replaced by smaller fillers over the rest of its width, and every covered filler is listed as displaced.

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
set eco_site [expr {round($site_width * $eco_dbu)}]
set eco_fill_masters {sg13g2_fill_8 8 sg13g2_fill_4 4 sg13g2_fill_2 2 sg13g2_fill_1 1}
set eco_fill_count 0
set eco_displaced {}

# Index the rows by height and the fillers by row
set eco_rows {}
foreach row [$eco_block getRows] {
    set box [$row getBBox]
    dict set eco_rows [$box yMin] [$box xMin] [list [$box xMax] [$row getOrient]]
}
set eco_row_height [expr {round($row_height * $eco_dbu)}]

proc row_key {x y} {
    global eco_rows
    if {![dict exists $eco_rows $y]} {
        return ""
    }
    dict for {x_min entry} [dict get $eco_rows $y] {
        if {$x >= $x_min && $x < [lindex $entry 0]} {
            return "$y $x_min"
        }
    }
    return ""
}

set eco_fillers {}
foreach inst [$eco_block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set key [row_key [$box xMin] [$box yMin]]
        if {$key ne ""} {
            dict lappend eco_fillers $key [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
}
dict for {key list} $eco_fillers {
    dict set eco_fillers $key [lsort -integer -index 0 $list]
}

# Keep out of the macro halos
set eco_keepouts {}
foreach inst [$eco_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $eco_dbu)}]
        lappend eco_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc in_keepout {x0 y0 x1 y1} {
    global eco_keepouts
    foreach box $eco_keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# Runs of abutting fillers in one row, as start and end
proc filler_runs {key} {
    global eco_fillers
    set runs {}
    set start ""
    set end ""
    foreach filler [dict get $eco_fillers $key] {
        lassign $filler x0 x1
        if {$start ne "" && $x0 == $end} {
            set end $x1
        } else {
            if {$start ne ""} {
                lappend runs [list $start $end]
            }
            set start $x0
            set end $x1
        }
    }
    if {$start ne ""} {
        lappend runs [list $start $end]
    }
    return $runs
}

# Fill a gap with filler cells, widest first
proc fill_gap {key x0 x1} {
    global eco_block eco_site eco_fill_masters eco_fill_count eco_fillers eco_rows
    lassign $key y x_min
    set orient [lindex [dict get $eco_rows $y $x_min] 1]
    set db [ord::get_db]
    set added {}
    while {$x0 < $x1} {
        set sites [expr {($x1 - $x0) / $eco_site}]
        foreach {master width} $eco_fill_masters {
            if {$width <= $sites} {
                break
            }
        }
        set inst [odb::dbInst_create $eco_block [$db findMaster $master] eco1_fill_[incr eco_fill_count]]
        $inst setOrient $orient
        $inst setLocation $x0 $y
        $inst setPlacementStatus PLACED
        lappend added [list $x0 [expr {$x0 + $width * $eco_site}] [$inst getName]]
        set x0 [expr {$x0 + $width * $eco_site}]
    }
    return $added
}

# Place cells side by side in the filler run nearest a point, in microns
proc place_group {insts x y} {
    global eco_block eco_dbu eco_site eco_rows eco_row_height eco_fillers eco_displaced
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    set target_x [expr {round($x * $eco_dbu)}]
    set target_y [expr {round($y * $eco_dbu)}]

    # Search rows ever farther from the point until a run takes the group
    set best ""
    for {set window [expr {40 * $eco_dbu}]} {$best eq "" && $window < 4000 * $eco_dbu} {set window [expr {$window * 2}]} {
        set best_cost ""
        dict for {key -} $eco_fillers {
            lassign $key row_y x_min
            if {abs($row_y + $eco_row_height / 2 - $target_y) > $window} {
                continue
            }
            foreach run [filler_runs $key] {
                lassign $run run_x0 run_x1
                if {$run_x1 - $run_x0 < $width} {
                    continue
                }
                set cell_x [expr {$x_min + round(double($target_x - $width / 2 - $x_min) / $eco_site) * $eco_site}]
                set cell_x [expr {max($run_x0, min($run_x1 - $width, $cell_x))}]
                if {[in_keepout $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $eco_row_height}]]} {
                    continue
                }
                set cost [expr {abs($cell_x + $width / 2 - $target_x) + abs($row_y + $eco_row_height / 2 - $target_y)}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $key $cell_x]
                }
            }
        }
    }
    if {$best eq ""} {
        error "place_group: no filler run takes [llength $insts] cells near $x $y"
    }

    # Take out the fillers under the group and fill what is left of their width
    lassign $best key cell_x
    lassign $key row_y x_min
    set group_x1 [expr {$cell_x + $width}]
    set kept {}
    foreach filler [dict get $eco_fillers $key] {
        lassign $filler x0 x1 name
        if {$x0 >= $group_x1 || $x1 <= $cell_x} {
            lappend kept $filler
            continue
        }
        lappend eco_displaced $name
        odb::dbInst_destroy [$eco_block findInst $name]
        if {$x0 < $cell_x} {
            lappend kept {*}[fill_gap $key $x0 $cell_x]
        }
        if {$x1 > $group_x1} {
            lappend kept {*}[fill_gap $key $group_x1 $x1]
        }
    }
    dict set eco_fillers $key [lsort -integer -index 0 $kept]

    # Put the cells down in the row's orientation
    set orient [lindex [dict get $eco_rows $row_y $x_min] 1]
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus PLACED
        incr cell_x [[$inst getMaster] getWidth]
    }
    return [list [expr {double($cell_x) / $eco_dbu}] [expr {double($row_y) / $eco_dbu}]]
}
