# Reset tree of the TAP held through the ECO rounds
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]

# Hold the buffers, inverters and the reset gate between the rst_n pad and the units' reset logic, the TAP's reset
# pins among them, with their nets.
# The repair can't rebuffer these nets (RSZ-0075), and after a round has resized and swapped pins on them it stops
# the next round on their global routes (RSZ-0074).
set start [[[$block findInst u_pad_s_rst_n] findITerm p2c] getNet]
set waiting [list $start]
set held_nets {}
set held_cells {}
while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    if {[dict exists $held_nets [$net getName]]} {
        continue
    }
    dict set held_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|nand2|and2)_} [[$inst getMaster] getName]]
                || [regexp {^u_core\.u_} [$inst getName]]} {
            continue
        }
        dict set held_cells [$inst getName] $inst
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend waiting [$output getNet]
            }
        }
    }
}
dict for {name net} $held_nets {
    $net setDoNotTouch 1
}
dict for {name inst} $held_cells {
    $inst setDoNotTouch 1
}
puts "eco_reset_hold: [dict size $held_nets] nets and [dict size $held_cells] cells held from rst_n: [lsort [dict keys $held_cells]]"
if {![dict size $held_cells]} {
    error "eco_reset_hold: no buffer, inverter or gate found after the rst_n pad"
}
write_db $::env(TO_DB)
