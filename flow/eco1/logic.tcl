# Logic change of eco1
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Read the new netlist's cells and which net each pin is on
proc net_name {text} {
    set text [string trim $text]
    if {[regexp {^1'[hb]?([01])$} $text - value]} {
        return "const$value"
    }
    return [string map {" " ""} [string trimleft $text \\]]
}

set stream [open $::env(NEW_NETLIST)]
set cell ""
set cell_count 0
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\($} $line - master name]} {
        set cell [string trimleft $name \\]
        set cell_master($cell) $master
        set cell_pins($cell) {}
        incr cell_count
    } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line - pin net]} {
        if {[regexp {^\{(.*)\}$} [string trim $net] - bits]} {
            set bits [lreverse [split $bits ,]]
            for {set index 0} {$index < [llength $bits]} {incr index} {
                dict set cell_pins($cell) "$pin\[$index\]" [net_name [lindex $bits $index]]
            }
        } else {
            dict set cell_pins($cell) $pin [net_name $net]
        }
    } elseif {[regexp {^\s*\);} $line]} {
        set cell ""
    } elseif {[regexp {^\s*assign\s} $line]} {
        puts "eco1_logic: FAIL, assign statements are not read: $line"
        exit 1
    }
}
close $stream
puts "eco1_logic: read $cell_count cells from $::env(NEW_NETLIST)"

# Sort each master into gate, tie or cone end from its timing arcs
proc master_kind {name} {
    global master_kinds db
    if {[info exists master_kinds($name)]} {
        return $master_kinds($name)
    }
    set master [$db findMaster $name]
    set liberty [sta::find_liberty_cell $name]
    if {$master eq "NULL"} {
        puts "eco1_logic: FAIL, no view of $name"
        exit 1
    }
    set kind end
    if {[$master getType] eq "CORE" && $liberty ne "NULL"} {
        set roles [lsort -unique [lmap arcs [$liberty timing_arc_sets] { $arcs role }]]
        if {$roles eq "combinational"} {
            set kind gate
        } elseif {$roles eq "" && [llength [lsearch -all [lmap mterm [$master getMTerms] { $mterm getSigType }] SIGNAL]] == 1} {
            set kind tie
        }
    }
    set master_kinds($name) $kind
    return $kind
}

# Note the driver of every net in the new netlist
foreach cell [array names cell_master] {
    set master [$db findMaster $cell_master($cell)]
    if {$master eq "NULL"} {
        puts "eco1_logic: FAIL, no view of $cell_master($cell) for $cell"
        exit 1
    }
    dict for {pin net} $cell_pins($cell) {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            puts "eco1_logic: FAIL, $cell_master($cell) has no pin $pin"
            exit 1
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            set net_driver($net) [list $cell $pin]
        }
    }
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc public_name {name} {
    expr {![regexp {(^|\.)_\d+_$} $name]}
}

set added_cells {}
set added_nets 0
proc new_net {} {
    global block added_nets
    return [odb::dbNet_create $block eco1_net_[incr added_nets]]
}

proc new_cell {master name} {
    global block db added_cells
    if {$name eq ""} {
        set name eco1_[expr {[llength $added_cells] + 1}]
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend added_cells $inst
    return $inst
}

# Serve constant inputs from new tie cells, at most 8 loads each
set tie_fanout 8
proc tie_net {value} {
    global tie_cell tie_loads tie_fanout tie_high tie_low
    if {![info exists tie_loads($value)] || $tie_loads($value) >= $tie_fanout} {
        lassign [expr {$value ? $tie_high : $tie_low}] master pin
        set inst [new_cell $master ""]
        set net [new_net]
        [$inst findITerm $pin] connect $net
        set tie_cell($value) $net
        set tie_loads($value) 0
    }
    incr tie_loads($value)
    return $tie_cell($value)
}

# Return the database net for a net of the new netlist, copying its cone where it is combinational. A named cell
# that the database lacks keeps its name.
proc cone_net {net} {
    global cone_nets net_driver cell_master cell_pins block tie_high
    if {[info exists cone_nets($net)]} {
        return $cone_nets($net)
    }
    if {[regexp {^const([01])$} $net - value]} {
        return [list const $value]
    }
    if {![info exists net_driver($net)]} {
        set bterm [$block findBTerm [db_name $net]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            puts "eco1_logic: FAIL, net $net has no driver and no port"
            exit 1
        }
        return [set cone_nets($net) [$bterm getNet]]
    }
    lassign $net_driver($net) cell pin
    set master $cell_master($cell)
    set kind [master_kind $master]
    set named [expr {[public_name $cell] && [$block findInst [db_name $cell]] eq "NULL"}]

    if {$kind eq "tie" && !$named} {
        return [list const [expr {$master eq [lindex $tie_high 0]}]]
    }

    if {$kind eq "end"} {
        set inst [$block findInst [db_name $cell]]
        if {$inst eq "NULL"} {
            puts "eco1_logic: FAIL, cone end $cell is not in the database"
            exit 1
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] eq "NULL"} {
            $iterm connect [new_net]
        }
        return [set cone_nets($net) [$iterm getNet]]
    }

    set inst [new_cell $master [expr {$named ? [db_name $cell] : ""}]]
    set output [new_net]
    [$inst findITerm $pin] connect $output
    set cone_nets($net) $output
    dict for {input input_net} $cell_pins($cell) {
        if {$input eq $pin} {
            continue
        }
        set source [cone_net $input_net]
        if {[lindex $source 0] eq "const"} {
            set source [tie_net [lindex $source 1]]
        }
        [$inst findITerm $input] connect $source
    }
    return $output
}

# Move each changed register's D pin onto its new cone
set stream [open $::env(CHANGED)]
set registers [split [string trim [read $stream]] \n]
close $stream
if {[llength $registers] == 0} {
    puts "eco1_logic: FAIL, no register in $::env(CHANGED)"
    exit 1
}

set old_nets {}
foreach register $registers {
    set inst [$block findInst [db_name $register]]
    if {$inst eq "NULL" || ![info exists cell_pins($register)] || ![dict exists $cell_pins($register) D]} {
        puts "eco1_logic: FAIL, register $register is missing from the database or the new netlist"
        exit 1
    }
    set source [cone_net [dict get $cell_pins($register) D]]
    if {[lindex $source 0] eq "const"} {
        set source [tie_net [lindex $source 1]]
    }
    set pin [$inst findITerm D]
    set old [$pin getNet]
    $pin disconnect
    $pin connect $source
    lappend old_nets $old
    puts "eco1_logic: $register D moved from [$old getName] to [$source getName]"
}

# Copy the named cells of the new netlist that drive nothing and that the database lacks, such as the unused half
# of each revision tie pair, so that a later metal change finds both cells
foreach cell [lsort [array names cell_master]] {
    if {[public_name $cell] && [master_kind $cell_master($cell)] eq "tie" &&
        [$block findInst [db_name $cell]] eq "NULL"} {
        new_cell $cell_master($cell) [db_name $cell]
        puts "eco1_logic: $cell added without load"
    }
}

# Find the start cells that lost their last load
set dead {}
foreach net $old_nets {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""} {
        lappend dead $driver
    }
}
set dead [lsort -unique $dead]

# Report
set masters {}
foreach inst $added_cells {
    dict incr masters [[$inst getMaster] getName]
}
puts "eco1_logic: [llength $registers] registers moved, [llength $added_cells] cells and $added_nets nets added, [llength $dead] start cells left without load"

set report [open $::env(REPORT) w]
puts $report "eco1 logic change on $::env(FROM_DB)"
puts $report ""
puts $report "changed registers ([llength $registers])"
foreach register $registers {
    puts $report "  $register"
}
puts $report ""
puts $report "cells added by master ([llength $added_cells])"
foreach master [lsort [dict keys $masters]] {
    puts $report [format "  %-20s %d" $master [dict get $masters $master]]
}
puts $report ""
puts $report "nets added: $added_nets"
puts $report ""
puts $report "start cells left without load ([llength $dead])"
foreach cell $dead {
    puts $report "  $cell"
}
close $report

write_db $::env(TO_DB)
puts "eco1_logic: wrote $::env(TO_DB)"
