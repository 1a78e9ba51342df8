# Metal-only patch of eco3 on spare cells
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]
set version $::env(VERSION)
set changed [dict create]

proc um {value} { return [expr {$value / 1000.0}] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        puts "eco3_patch: FAIL, $pattern matches [llength $found] cells, expected one"
        exit 1
    }
    return [lindex $found 0]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    puts "eco3_patch: FAIL, [$net getName] has no driver"
    exit 1
}

proc note_change {net what} {
    upvar #0 changed changed
    dict lappend changed [$net getName] $what
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$old ne "NULL"} {
        note_change $old "loses $pin"
        $iterm disconnect
    }
    $iterm connect $net
    note_change $net "gains $pin"
}

# Find go, bist_en and the write_go gate
set clr_reg [find_one u_core.u_mbist.clr_reg*]
set en_reg [find_one u_core.u_mbist.en_reg*]
set go_net [[$clr_reg findITerm D] getNet]
set en_net [[$en_reg findITerm Q] getNet]
puts "eco3_patch: go is [$go_net getName] (D of [$clr_reg getName]), bist_en is [$en_net getName]"

set sinks {}
set queue [list $en_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm X] getNet]
        } elseif {[string match u_core.u_array.u_seq.* [$inst getName]]} {
            lappend sinks $iterm
        }
    }
}
if {[llength $sinks] != 1} {
    puts "eco3_patch: FAIL, bist_en reaches [llength $sinks] pins in corr_seq, expected the write_go gate alone"
    exit 1
}
set sink [lindex $sinks 0]
set gate [$sink getInst]
puts "eco3_patch: write_go gate [$gate getName] ([[$gate getMaster] getName]) pin [[$sink getMTerm] getName] on\
    [[$sink getNet] getName]"

# go is inv(nand3(a, b, c)), and its own net arrives 1.2 ns after bist_en, which the write_go cone of corr_seq cannot
# spare. Build go | bist_en = o21ai(inv(a), nand2(b, c), nand2(bist_en, 1)) from the inputs of the nand3 instead.
set go_driver [driver $go_net]
set go_n_driver [driver [[$go_driver findITerm A] getNet]]
if {![regexp {^sg13g2_inv_\d+$} [[$go_driver getMaster] getName]] ||
        ![regexp {^sg13g2_nand3_\d+$} [[$go_n_driver getMaster] getName]]} {
    puts "eco3_patch: FAIL, go is not an inverted nand3"
    exit 1
}
lassign [lmap pin {A B C} {[$go_n_driver findITerm $pin] getNet}] go_a go_b go_c
puts "eco3_patch: go = [$go_n_driver getName]: [$go_a getName] and [$go_b getName] and [$go_c getName]"

# Take the nearest cluster with a free inv, two nand2, an o21ai and a buf_8
proc free_spare {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_c*_tie*_net [$net getName]])} { return 0 }
    }
    return 1
}

proc cluster_spare {cluster kind} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp "^spare_${cluster}_${kind}_\\d+\$" [$inst getName]] && [free_spare $inst]} { return $inst }
    }
    return ""
}

set anchor [list [expr {([lindex [centre $go_n_driver] 0] + [lindex [centre $en_reg] 0]) / 2}] \
    [expr {([lindex [centre $go_n_driver] 1] + [lindex [centre $en_reg] 1]) / 2}]]
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_o21ai_1_\d+$} [$inst getName]] || ![free_spare $inst]} continue
    regexp {^spare_(c\d+)_} [$inst getName] - cluster
    set inverter [cluster_spare $cluster inv_1]
    set nands {}
    foreach spare [$block getInsts] {
        if {[regexp "^spare_${cluster}_nand2_1_\\d+\$" [$spare getName]] && [free_spare $spare]} { lappend nands $spare }
    }
    set buffer [cluster_spare $cluster buf_8]
    if {$inverter eq "" || [llength $nands] < 2 || $buffer eq ""} continue
    set span [distance [centre $inst] $anchor]
    if {$best eq "" || $span < [lindex $best 0]} {
        set best [list $span $cluster $inverter [lindex $nands 0] [lindex $nands 1] $inst $buffer]
    }
}
if {$best eq ""} {
    puts "eco3_patch: FAIL, no cluster has a free inv_1, two nand2_1, an o21ai_1 and a buf_8"
    exit 1
}
lassign $best span cluster inverter nand nand_en gate_or buffer

# The cluster's tie-high with the fewest loads
set tiehi ""
foreach inst [$block getInsts] {
    if {![regexp "^spare_${cluster}_tiehi_\\d+\$" [$inst getName]]} continue
    set net [[$inst findITerm L_HI] getNet]
    if {$tiehi eq "" || [llength [$net getITerms]] < [llength [$tiehi getITerms]]} { set tiehi $net }
}
if {$tiehi eq "" || [llength [$tiehi getITerms]] > 8} {
    puts "eco3_patch: FAIL, cluster $cluster has no tie-high with a free load"
    exit 1
}

# Connect the spares, drive go | bist_en to the write_go gate by the spare buf_8, and take the gate's fastest input
set used [list $inverter $nand $nand_en $gate_or $buffer]
foreach inst [concat $used [list $gate]] { $inst setDoNotTouch 0 }
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
}
$tiehi setDoNotTouch 0
set a_n_net [odb::dbNet_create $block eco3_go_a_n]
set bc_n_net [odb::dbNet_create $block eco3_go_bc_n]
set en_n_net [odb::dbNet_create $block eco3_bist_en_n]
set hold_net [odb::dbNet_create $block eco3_write_hold]
set drive_net [odb::dbNet_create $block eco3_write_hold_drive]
move_pin [$inverter findITerm A] $go_a
move_pin [$inverter findITerm Y] $a_n_net
move_pin [$nand findITerm A] $go_b
move_pin [$nand findITerm B] $go_c
move_pin [$nand findITerm Y] $bc_n_net
move_pin [$nand_en findITerm A] $en_net
move_pin [$nand_en findITerm B] $tiehi
move_pin [$nand_en findITerm Y] $en_n_net
move_pin [$gate_or findITerm A1] $a_n_net
move_pin [$gate_or findITerm A2] $bc_n_net
move_pin [$gate_or findITerm B1] $en_n_net
move_pin [$gate_or findITerm Y] $hold_net
move_pin [$buffer findITerm A] $hold_net
move_pin [$buffer findITerm X] $drive_net
set fast [$gate findITerm $::env(GATE_PIN)]
if {$fast ne $sink} {
    set other [$fast getNet]
    [$sink getNet] setDoNotTouch 0
    $other setDoNotTouch 0
    move_pin $fast $drive_net
    move_pin $sink $other
    puts "eco3_patch: [$other getName] moved from [$gate getName]/[[$fast getMTerm] getName] to\
        [[$sink getMTerm] getName]"
} else {
    move_pin $sink $drive_net
}
foreach inst $used { $inst setDoNotTouch 1 }

set gate_at [centre $gate]
set spares {}
foreach {inst role} [list $inverter "not a of go" $nand "not (b and c) of go" $nand_en "not bist_en" \
        $gate_or "go | bist_en" \
        $buffer "drive to [$gate getName]"] {
    set at [centre $inst]
    puts [format "eco3_patch: spare %s (%s, cluster %s) at (%.1f, %.1f) um: %s, %.0f um from %s, %.0f um from %s,\
        %.0f um from the write_go gate" [$inst getName] [[$inst getMaster] getName] $cluster [um [lindex $at 0]] \
        [um [lindex $at 1]] $role [um [distance $at [centre $go_n_driver]]] [$go_n_driver getName] \
        [um [distance $at [centre $en_reg]]] [$en_reg getName] [um [distance $at $gate_at]]]
    lappend spares [list $cluster [[$inst getMaster] getName] [$inst getName] [um [lindex $at 0]] [um [lindex $at 1]] \
        [um [distance $at [centre $go_n_driver]]] [um [distance $at [centre $en_reg]]] [um [distance $at $gate_at]]]
}

# Revision: each version bit's net on the tie of its value, the other tie left open
for {set bit 0} {$bit < 4} {incr bit} {
    set high [[find_one u_core.u_tap.u_rev.u_ver${bit}_hi] findITerm L_HI]
    set low [[find_one u_core.u_tap.u_rev.u_ver${bit}_lo] findITerm L_LO]
    if {($version >> $bit) & 1} {
        set wrong $low
        set right $high
    } else {
        set wrong $high
        set right $low
    }
    set net [$wrong getNet]
    if {$net eq "NULL"} continue
    if {[$right getNet] ne "NULL"} {
        puts "eco3_patch: FAIL, both ties of version bit $bit are connected"
        exit 1
    }
    $net setDoNotTouch 0
    note_change $net "loses [[$wrong getInst] getName]/[[$wrong getMTerm] getName]"
    $wrong disconnect
    move_pin $right $net
    puts "eco3_patch: version bit $bit, [$net getName] moved to [[$right getInst] getName]"
}

# Write the database and the lists of changed nets and used spares
set report [open $::env(CHANGED) w]
dict for {name changes} $changed {
    puts $report "$name\t[join $changes {, }]"
}
close $report
set report [open $::env(SPARES) w]
puts $report "cluster\tcell\tinstance\tx_um\ty_um\tgo_um\ten_reg_um\tgate_um"
foreach row $spares { puts $report [join $row "\t"] }
close $report
puts "eco3_patch: [dict size $changed] nets changed, IDCODE version $version"
write_db $::env(TO_DB)
