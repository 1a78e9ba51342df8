# Final SRAM drive stage: the SRAM-input slew rule once more, after the last stage that routes nets again
#
# The finishing stage adds only the metal fill, and the extraction that this stage reads has that same fill grounded,
# so each SRAM input is judged here as the finished layout will have it. Only this stage's own routing can still
# move an input that it does not touch, which the rule's margin covers.
source flow/setup.tcl
source flow/corners.tcl
source flow/sram_slew.tcl

read_db $::env(FROM_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the sign-off extraction of this database at both corners, the slow one with the fill grounded
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef

# Judge the SRAM inputs with the test pins free, so that no input is held constant
unset_case_analysis $test_mode_pin
set groups [sram_slew_groups $sram_slew_fraction]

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

set count [sram_slew_buffer $groups sram_drive]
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
puts "sram_drive: $count buffers, $touched nets routed again"

# Route the touched nets globally and in detail
global_route -end_incremental
detailed_route -output_drc $report_dir/5_sram_drive_drc.rpt -droute_end_iter 40 -verbose 1

# Mend antenna breaks that the new wires bring
set round 0
while {[set broken [check_antennas]] > 0 && $round < 3} {
    puts "sram_drive: $broken nets break the antenna rules, repair round [incr round]"
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $report_dir/5_sram_drive_drc.rpt -droute_end_iter 40 -verbose 1
}
puts "sram_drive: [check_antennas] nets break the antenna rules"

# Fill the rows again and join the new cells to the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::env(TO_DB)
