# Timing of the change in one mode at one corner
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

# Read the extraction ahead of the SDC, whose budgets take the register nearest the mean arrival as it times then
set mode $::env(MODE)
read_db $::env(FROM_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "eco2_timing: %s at the %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner \
    $setup $hold]

# Report the reset bounds to the TAP and ADC reset synchronizers, which lose what the mean clock arrival gains
foreach sync {u_core.u_rst_tap u_core.u_rst_adc} {
    set cells [get_cells -quiet $sync.stage*_reg]
    if {[llength $cells] && $corner eq "slow"} {
        set path [find_timing_paths -from [get_ports rst_n] -to $cells -path_delay max]
        if {[llength $path]} {
            puts [format "eco2_timing: %s at the %s corner, rst_n to %s setup slack %.3f ns" $mode $corner $sync \
                [expr {[get_property [lindex $path 0] slack] * 1.0}]]
        }
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$setup < 0 || $hold < 0} {
    report_checks -path_delay min_max -format full_clock_expanded -digits 3
    puts "eco2_timing: FAIL, $mode misses timing at the $corner corner"
    exit 1
}
