# Timing ECO on the routed database, one mode a round
source flow/setup.tcl
source flow/corners.tcl

set mode $::env(MODE)
read_db $::env(FROM_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the sign-off extraction of this database at both corners
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef

proc report_slack {when} {
    global mode
    puts [format "eco: %s %s, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $when \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
report_slack "before repair"

# Pass a clean mode on unchanged. The functional round always runs, since it also mends slew and load.
if {$mode ne "func" && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
    puts "eco: $mode meets timing, nothing changed"
    write_db $::env(TO_DB)
    exit
}

# Note each cell's master and place, and each net's pins, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Open the routes for incremental repair, on the layers and adjustments of the routing stage
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Buffer each SRAM output beside its pin where a load lies farther away, since the pins drive at most 64 fF
# and repair leaves macro outputs alone
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] - x y
        set far 0
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] - load_x load_y
                if {abs($load_x - $x) + abs($load_y - $y) > 30 * $dbu &&
                    ![string match sram_out_* [[$load getInst] getName]]} {
                    set far 1
                }
                lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        if {$far} {
            set name sram_out_[file rootname [file tail $::env(FROM_DB)]]_[incr sram_buffers]
            set options [list -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name $name -net_name ${name}_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
            if {[llength $loads] > 1} {
                lappend options -net [$net getName]
            }
            insert_buffer {*}$options
        }
    }
}
puts "eco: $sram_buffers SRAM outputs buffered at the pin"

# Repair slew and load, then setup, then hold, with small margins, and slew again where a hold delay cell
# now drives a long net
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05
repair_design
detailed_placement
check_placement
report_slack "after repair"

# Clear the wires of every net whose cells changed or moved, or whose pins changed
set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] ||
                              [dict get $pins_before [$net getName]] ne [net_pins $net])} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"

# Route the touched nets globally and in detail
global_route -end_incremental
detailed_route -output_drc $report_dir/5_eco_${mode}_drc.rpt -droute_end_iter 40 -verbose 1

# Mend antenna breaks that the new wires bring
set round 0
while {[set broken [check_antennas]] > 0 && $round < 3} {
    puts "eco: $broken nets break the antenna rules, repair round [incr round]"
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $report_dir/5_eco_${mode}_drc.rpt -droute_end_iter 40 -verbose 1
}
puts "eco: [check_antennas] nets break the antenna rules"

# Fill the rows again and join the new cells to the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::env(TO_DB)
