# Supply pins of held cells

# global_connect leaves a held cell alone, and the spare placement's clock stage held the leaves that it added before
# their supplies were joined. Release every cell with an open supply pin, join the supplies and hold it again.
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]

proc open_supplies {block} {
    set open {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                dict lappend open [$inst getName] [[$iterm getMTerm] getName]
            }
        }
    }
    return $open
}

# Release, join and hold again
set open [open_supplies $block]
set held {}
foreach name [dict keys $open] {
    set inst [$block findInst $name]
    if {[$inst isDoNotTouch]} {
        lappend held $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
puts "supplies: [dict size $open] cells with an open supply pin ([join [dict keys $open] {, }]), [llength $held] of them held"

# Require every standard cell's supplies
set left [open_supplies $block]
if {[dict size $left] > 0} {
    error "supplies: [dict size $left] cells still have an open supply pin, first [lrange [dict keys $left] 0 4]"
}
puts "supplies: every standard cell's supply pins connected"
write_db $::env(TO_DB)
