# Timing of the change in one mode at one corner
source flow/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
source flow/eco2/load.tcl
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
