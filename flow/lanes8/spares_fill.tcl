# Filler space for the spare clusters
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check the starting database
set fillers 0
set unplaced {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$inst getName]
    }
}
if {$fillers > 0 || [llength $unplaced] > 0} {
    error "spares_fill: the database holds $fillers fillers and [llength $unplaced] unplaced cells\
        ([lrange $unplaced 0 4]), expected none"
}
puts "spares_fill: [llength [$block getGroups]] fence groups left after the clock tree"

# Find the revision tie pairs
set bits {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_tap\.u_rev\.u_ver(\d+)_(hi|lo)$} [$inst getName] - bit half]} {
        dict set bits $bit $half $inst
    }
}
if {[dict size $bits] == 0} {
    error "spares_fill: no revision tie u_core.u_tap.u_rev.u_ver<N>_hi or _lo in the database"
}
dict for {bit halves} $bits {
    if {[dict size $halves] != 2} {
        error "spares_fill: version bit $bit has only its [dict keys $halves] tie"
    }
}

# Release the pairs, which the spare placement puts back side by side beside their loads. Their dont_touch is
# cleared too, since global_connect skips a held cell without a warning and a tie held since the floorplan can
# have no supply. The pairs are held again once the fillers are out.
dict for {bit halves} $bits {
    dict for {half inst} $halves {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        lassign [$inst getLocation] x y
        puts [format "spares_fill: %-32s at %9.2f %9.2f, %d loads, dont_touch %d, group %s" [$inst getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $loads [$inst isDoNotTouch] \
            [expr {[$inst getGroup] eq "NULL" ? "none" : [[$inst getGroup] getName]}]]
        $inst setDoNotTouch 0
        $inst setPlacementStatus UNPLACED
    }
}
puts "spares_fill: [dict size $bits] revision tie pairs released"

# Fill every free site with the fill cells of routing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
puts "spares_fill: $fillers fillers placed"

write_db $::env(TO_DB)
