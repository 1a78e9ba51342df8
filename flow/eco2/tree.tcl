# Clock tree cell by cell
source flow/setup.tcl

set corner $::env(CORNER)
source flow/eco2/load.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/eco2/clock_net.tcl

# Write each cell's size, load, gate above, slew and sink arrivals
sta::worst_slack_cmd max
tree_walk
set out [open $::env(TREE_OUT) w]
puts $out [join {cell master role gate depth parent children sinks sram_sinks pin_cap_ff wire_cap_ff slew_ns
    sink_min_ns sink_mean_ns sink_max_ns sink_slew_ns} \t]
foreach inst $tree_cells {
    set name [$inst getName]
    lassign [sink_times $inst] count earliest mean latest slew
    lassign [net_caps [tree_output $inst]] pin_cap wire_cap
    puts $out [join [list $name [[$inst getMaster] getName] [dict get $tree_role $name] [dict get $tree_gate $name] \
        [dict get $tree_depth $name] [dict get $tree_parent $name] [llength [dict get $tree_children $name]] \
        [dict get $tree_sinks $name] [dict get $tree_sram $name] \
        [format %.2f $pin_cap] [format %.2f $wire_cap] [format %.4f [output_slew $inst]] \
        [format %.4f $earliest] [format %.4f $mean] [format %.4f $latest] [format %.4f $slew]] \t]
}
close $out
lassign [all_sink_times] count earliest mean latest
puts [format "eco2_tree: %s corner, %d tree cells, %d sinks, arrival %.4f to %.4f ns, mean %.4f ns, skew %.4f ns" \
    $corner [llength $tree_cells] $count $earliest $latest $mean [expr {$latest - $earliest}]]
