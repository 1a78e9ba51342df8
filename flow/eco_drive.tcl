# Drive ECO on the repaired database
source flow/setup.tcl
source flow/corners.tcl
source flow/sram_slew.tcl

read_db $build_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the sign-off extraction of this database at both corners
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef

# Find the drivers of every pin over its slew or load limit. Repair sizes by a Steiner estimate, which misses the
# routed detours around the SRAMs, and leaves a hold delay cell driving a whole SRAM input net. An SRAM input over
# its limit is left to the SRAM-input slew rule below, which takes it with every other one near its limit.
set violators $build_dir/reports/5_drive_violators.rpt
sta::redirect_file_begin $violators
report_check_types -max_slew -max_capacitance -violators -digits 3
sta::redirect_file_end
set stream [open $violators]
set report [read $stream]
close $stream
set drivers {}
set read_pins 0
set outside 0
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    incr read_pins
    set iterm [sta::sta_to_db_pin $pin]
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    } else {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isCore]} {
        incr outside
        continue
    }
    dict set drivers [[$driver getInst] getName] $driver
}
puts "eco_drive: [dict size $drivers] drivers over a slew or load limit"
# Every violator line must name a pin of the design. Those that a pad or a macro drives (the output pads' own
# Liberty limits, which the I/O budgets replace) are counted and left alone.
set violated [regexp -all {VIOLATED} $report]
if {$read_pins != $violated} {
    error "eco_drive: [expr {$violated - $read_pins}] of $violated violators in $violators were not read"
}
puts "eco_drive: $outside pins over a limit driven by a pad or a macro, left to the I/O budgets"

# The SRAM inputs at or over 80% of their slew limit, judged with the test pins free
unset_case_analysis $test_mode_pin
set sram_groups [sram_slew_groups $sram_slew_fraction]
set_case_analysis 0 $test_mode_pin

# Find the flops whose clock edge arrives slower than 0.17 ns at the slow corner, on tree nets that the routed
# detours load more than the tree builder expected
set slow_clocks {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isCore] && [get_property $pin slew_max_rise] > 0.17} {
        lappend slow_clocks $pin
    }
}
puts "eco_drive: [llength $slow_clocks] flops with a slow clock edge"

# Note each net's pins, to find what the edits touch
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

# Open the routes for the edits, on the layers and adjustments of the routing stage
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Put a strong buffer halfway along each SRAM input net of the rule, then one beside each other driver, taking all
# of its loads
set count [sram_slew_buffer $sram_groups sram_drive]
dict for {name driver} $drivers {
    set net [$driver getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
    }
    lassign [$driver getAvgXY] - x y
    set buffer drive_[incr count]
    set options [list -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    if {[llength $loads] > 1} {
        lappend options -net [$net getName]
    }
    insert_buffer {*}$options
}

# Give each such flop its own clock buffer beside it
foreach pin $slow_clocks {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] - x y
    set buffer clk_drive_[incr count]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
detailed_placement
check_placement

# Clear the wires of every net whose pins changed
set touched 0
foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $pins_before [$net getName]] ||
                              [dict get $pins_before [$net getName]] ne [net_pins $net])} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
puts "eco_drive: $count buffers, $touched nets routed again"

# Route the touched nets globally and in detail
global_route -end_incremental
detailed_route -output_drc $report_dir/5_drive_drc.rpt -droute_end_iter 40 -verbose 1

# Mend antenna breaks that the new wires bring
set round 0
while {[set broken [check_antennas]] > 0 && $round < 3} {
    puts "eco_drive: $broken nets break the antenna rules, repair round [incr round]"
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $report_dir/5_drive_drc.rpt -droute_end_iter 40 -verbose 1
}
puts "eco_drive: [check_antennas] nets break the antenna rules"

# Fill the rows again and join the new cells to the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build_dir/5_drive.odb
