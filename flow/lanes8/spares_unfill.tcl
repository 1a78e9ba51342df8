# Free sites after the spare clusters
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Check that each revision pair abuts in one row
set pairs {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_core\.u_tap\.u_rev\.u_ver\d+)_hi$} [$inst getName] - bit]} {
        continue
    }
    set partner [$block findInst ${bit}_lo]
    if {$partner eq "NULL"} {
        error "spares_unfill: $bit has no tie-low cell"
    }
    set left [$inst getBBox]
    set right [$partner getBBox]
    if {[$left yMin] != [$right yMin] || ([$left xMax] != [$right xMin] && [$right xMax] != [$left xMin])} {
        error "spares_unfill: the ties of $bit are not side by side"
    }
    puts [format "spares_unfill: %-28s pair at %9.2f %9.2f" $bit [expr {double([$left xMin]) / $dbu}] \
        [expr {double([$left yMin]) / $dbu}]]
    lappend pairs $inst $partner
}
if {[llength $pairs] == 0} {
    error "spares_unfill: no revision tie pair in the database"
}

# Take the fillers out again for routing, antenna repair and the later repairs
remove_fillers
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fillers
    }
}
if {$fillers > 0} {
    error "spares_unfill: $fillers fillers left after remove_fillers"
}

# Check the supplies of every cell after the grid's rules run again with the spares held, as routing runs them
global_connect
set unpowered {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unpowered] > 0} {
    error "spares_unfill: [llength $unpowered] supply pins unconnected, first [lrange $unpowered 0 4]"
}
puts "spares_unfill: every standard cell's supply pins connected"

# Hold the revision pairs, now that their supplies are in
foreach inst $pairs {
    $inst setDoNotTouch 1
}

# Legalize as routing will, and require that no held cell moves
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        dict set before [$inst getName] [$inst getLocation]
    }
}
check_placement -verbose
detailed_placement
check_placement -verbose
set moved 0
set held_moved {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
        incr moved
        if {[$inst isDoNotTouch] || [string match u_core.u_tap.u_rev.* [$inst getName]]} {
            lappend held_moved [$inst getName]
        }
    }
}
puts "spares_unfill: detailed placement moved $moved cells, [llength $held_moved] of them spares or revision ties"
if {[llength $held_moved] > 0} {
    error "spares_unfill: detailed placement moved [lrange $held_moved 0 4]"
}

write_db $::env(TO_DB)
