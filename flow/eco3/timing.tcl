# Timing of the metal change in one mode at one corner
source flow/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(FROM_DB)

# Estimate the changed nets from placement before their wires exist. The extraction, read after, annotates every
# other net and leaves the estimate on the nets that it lacks.
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
    scale_wire_rc $platform_dir $wire_cap_scale
    estimate_parasitics -placement
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "eco3_timing: %s at the %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner \
    $setup $hold]

# Slack through the changed nets
set stream [open $::env(CHANGED)]
foreach line [split [read $stream] \n] {
    set name [lindex [split $line \t] 0]
    if {$name eq ""} continue
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $net]} {
        puts "eco3_timing: FAIL, changed net $name is not in the design"
        exit 1
    }
    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $pins]} continue
    foreach {kind type} {setup max hold min} {
        set paths [find_timing_paths -through $pins -path_delay $type]
        set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "untimed"}]
        puts "eco3_timing: $mode at the $corner corner, $kind slack through $name $slack ns"
    }
}
close $stream

report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$setup < 0 || $hold < 0} {
    report_checks -path_delay min_max -format full_clock_expanded -digits 3
    puts "eco3_timing: FAIL, $mode misses timing at the $corner corner"
    exit 1
}
