# Timing of the change with its fill
source flow/setup.tcl
source flow/corners.tcl

set mode $::env(MODE)
read_db $::env(FROM_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Read the extraction with the trial fill grounded at the slow corner, and without it at the fast corner
read_spef -corner slow $::env(SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SPEF_DIR)/fast_1p32V_m40C.spef

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "eco1_timing: %s, worst setup slack %.3f ns with the fill, worst hold slack %.3f ns" $mode $setup $hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$setup < 0 || $hold < 0} {
    report_checks -path_delay min_max -format full_clock_expanded -digits 3
    puts "eco1_timing: FAIL, $mode misses timing"
    exit 1
}
