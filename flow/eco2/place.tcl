# Placement in filler space, with the names of this change

source flow/eco1/place.tcl

# Number new fillers on from those of earlier sessions
set eco_fill_count 0
foreach inst [$eco_block getInsts] {
    if {[regexp {^eco2_fill_(\d+)$} [$inst getName] - number]} {
        set eco_fill_count [expr {max($eco_fill_count, $number)}]
    }
}

proc fill_gap {key x0 x1} {
    global eco_block eco_site eco_fill_masters eco_fill_count eco_rows
    lassign $key y x_min
    set orient [lindex [dict get $eco_rows $y $x_min] 1]
    set added {}
    while {$x0 < $x1} {
        set sites [expr {($x1 - $x0) / $eco_site}]
        foreach {master width} $eco_fill_masters {
            if {$width <= $sites} {
                break
            }
        }
        set inst [odb::dbInst_create $eco_block [[ord::get_db] findMaster $master] eco2_fill_[incr eco_fill_count]]
        $inst setOrient $orient
        $inst setLocation $x0 $y
        $inst setPlacementStatus PLACED
        lappend added [list $x0 [expr {$x0 + $width * $eco_site}] [$inst getName]]
        set x0 [expr {$x0 + $width * $eco_site}]
    }
    return $added
}
