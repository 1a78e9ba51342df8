# Hold ECO on the driven database, in capture mode, whose SRAM paths are those of func mode and whose reset
# runs from the pin
source flow/setup.tcl
source flow/corners.tcl
source flow/sram_slew.tcl

read_db $build_dir/5_drive.odb
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the sign-off extraction of this database at both corners
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef

# Find the SRAM inputs that miss hold, where the drive buffers sharpened the edge and so moved the arrival earlier
set late {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set late [get_full_name $pin] $iterm
    }
}
puts "eco_hold: [dict size $late] SRAM inputs miss hold"

# Find the drivers over a load limit on nets that a mode holds constant, by lifting the test cases
unset_case_analysis $test_mode_pin
unset_case_analysis $scan_enable_pin
set violators $build_dir/reports/5_hold_violators.rpt
sta::redirect_file_begin $violators
report_check_types -max_capacitance -violators -digits 3
sta::redirect_file_end
set_case_analysis 1 $test_mode_pin
set_case_analysis 0 $scan_enable_pin
set stream [open $violators]
set report [read $stream]
close $stream
set drivers {}
set parsed 0
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        incr parsed
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isCore]} {
            dict set drivers $name $iterm
        }
    }
}
if {[regexp -all {VIOLATED} $report] != $parsed} {
    error "eco_hold: some violators in $violators were not read"
}
puts "eco_hold: [dict size $drivers] drivers over a load limit"

# The SRAM inputs at or over 80% of their slew limit, judged with the test pins free
unset_case_analysis $test_mode_pin
set sram_groups [sram_slew_groups $sram_slew_fraction]
set_case_analysis 1 $test_mode_pin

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

# Delay each late SRAM input ahead of the buffer that drives it, so that the pin keeps a sharp edge
set count 0
set delayed {}
dict for {name iterm} $late {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver ne "" && [string match drive_* [$driver getName]]} {
        set load [get_pins [$driver getName]/A]
    } else {
        set load [get_pins $name]
    }
    if {[dict exists $delayed [get_full_name $load]]} {
        continue
    }
    dict set delayed [get_full_name $load] 1
    set target [sta::sta_to_db_pin $load]
    lassign [$target getAvgXY] - x y
    set cell hold_late_[incr count]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $load] -buffer_name $cell -net_name ${cell}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Put a strong buffer halfway along each SRAM input net of the rule, leaving out the inputs just delayed, which the
# delay cells at their pins drive, then one after each driver over a load limit
incr count [sram_slew_buffer $sram_groups sram_hold $delayed]
dict for {name iterm} $drivers {
    set net [$iterm getNet]
    set loads {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
    }
    lassign [$iterm getAvgXY] - x y
    set buffer load_drive_[incr count]
    set options [list -buffer_cell sg13g2_buf_8 -load_pins $loads -buffer_name $buffer -net_name ${buffer}_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    if {[llength $loads] > 1} {
        lappend options -net [$net getName]
    }
    insert_buffer {*}$options
}

# Repair the reset's recovery from the pin and any setup path that the edits slowed
repair_timing -setup -setup_margin 0.05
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
puts "eco_hold: $count buffers, $touched nets routed again"

# Route the touched nets globally and in detail
global_route -end_incremental
detailed_route -output_drc $report_dir/5_hold_drc.rpt -droute_end_iter 40 -verbose 1

# Mend antenna breaks that the new wires bring
set round 0
while {[set broken [check_antennas]] > 0 && $round < 3} {
    puts "eco_hold: $broken nets break the antenna rules, repair round [incr round]"
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $report_dir/5_hold_drc.rpt -droute_end_iter 40 -verbose 1
}
puts "eco_hold: [check_antennas] nets break the antenna rules"

# Fill the rows again and join the new cells to the supplies
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build_dir/5_hold.odb
