# Placed wires of the tree
source flow/setup.tcl

# Load the slow corner alone, as the leaf sizing reads it
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [corner_libs slow] {
    read_liberty $lib
}

read_db $::env(FROM_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Scale the signal wires as the repair rounds do. The clock wires keep the platform's values in every stage.
source $platform_dir/setRC.tcl
scale_wire_rc $platform_dir $wire_cap_scale
set_propagated_clock [all_clocks]
source flow/eco2/clock_net.tcl

# Estimate, and write the estimate as SPEF where one is asked for
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef eq ""} {
    estimate_parasitics -placement
} else {
    file delete $spef
    estimate_parasitics -placement -spef_file $spef
    if {![file exists $spef] || [file size $spef] == 0} {
        puts "cts_estimate: FAIL, no SPEF written to $spef"
        exit 1
    }
    set nets 0
    set stream [open $spef]
    while {[gets $stream line] >= 0} {
        if {[string match "*D_NET *" $line]} {
            incr nets
        }
    }
    close $stream
    puts [format "cts_estimate: %d nets written to %s (%.1f MB)" $nets $spef [expr {[file size $spef] / 1e6}]]
}

# Read the constraints again before reporting. Their budgets take the register nearest the mean arrival as it
# times when they are read, and the first reading had no wires, which moved the reset bounds by up to 0.1 ns.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Report the tree and the worst paths
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
lassign [all_sink_times] count earliest mean latest
set slew 0.0
foreach pin [sta::all_registers -clock_pins] {
    if {[arrival $pin] ne ""} {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
}
set buffers {}
set dummies {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkload* [$inst getName]]} {
        dict incr dummies $master
    } elseif {[string match clkbuf_* [$inst getName]]} {
        dict incr buffers $master
    }
}
puts [format "cts_estimate: %s, func mode at the slow corner, %d core_clk sinks, mean arrival %.4f ns, insertion %.4f ns,\
    skew %.4f ns, worst clock-pin slew %.4f ns" [file tail $::env(FROM_DB)] $count $mean $latest [expr {$latest - $earliest}] \
    $slew]
puts [format "cts_estimate: %s, worst setup slack %.3f ns, worst hold slack %.3f ns" [file tail $::env(FROM_DB)] $setup $hold]
foreach {kind sizes} [list "clkbuf cells" $buffers "dummy loads" $dummies] {
    puts "cts_estimate: [file tail $::env(FROM_DB)], $kind [join [lmap {size number} [lsort -stride 2 $sizes] {string cat "$number $size"}] {, }]"
}
