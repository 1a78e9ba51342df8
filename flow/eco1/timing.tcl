# Timing of the change with its fill
source flow/setup.tcl

# Load one corner, as the sign-off does
set corner $::env(CORNER)
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# Read the extraction with the trial fill grounded at the slow corner, and without it at the fast corner, ahead of
# the SDC, whose budgets take the register nearest the mean arrival as it times then
set mode $::env(MODE)
read_db $::env(FROM_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "eco1_timing: %s at the %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner \
    $setup $hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$setup < 0 || $hold < 0} {
    report_checks -path_delay min_max -format full_clock_expanded -digits 3
    puts "eco1_timing: FAIL, $mode misses timing at the $corner corner"
    exit 1
}
