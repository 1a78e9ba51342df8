# Clock trees
source flow/setup.tcl
source flow/corners.tcl

# Balance the tree in functional mode, where the ADC side runs on adc_clk
read_db $build_dir/3_place.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Lift the unit fences. They shaped global placement, and every clock, repair and hold buffer from here on would
# otherwise have to join the fence that it lands in before each legalization.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Find the root in the channel between the west macros and the packet macros, level with the middle of the core
set core [$block getCoreArea]
set west_edge 0
set east_edge [$core xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match *.u_pkt_* [$inst getName]]} {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    } else {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    }
}
set root_x [expr {($west_edge + $east_edge) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
puts [format "cts: root at (%.2f, %.2f) um" [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# Put the five clock gates and the ADC clock mux side by side at the root
set root_cells {}
foreach name {u_core.u_cg_array.u_cell u_core.u_cg_metric.u_cell u_core.u_cg_replay.u_cell u_core.u_cg_regs.u_cell
        u_core.u_cg_capture.u_cell u_core.u_mux_adc.u_cell} {
    lappend root_cells [$block findInst $name]
}
set step [expr {round(12.0 * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set x [expr {$root_x - 3 * $step}]
foreach inst $root_cells {
    $inst setLocation $x [expr {$root_y - $row}]
    $inst setPlacementStatus PLACED
    incr x $step
}
detailed_placement
foreach inst $root_cells {
    $inst setPlacementStatus FIRM
}

# Build the trees. IHP's fanout limit of 8 holds on clock nets too.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -distance_between_buffers 250 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -apply_ndr none

# Split any tree net that the builder left over the fanout limit, by position, under one buffer a group
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            lappend loads [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
        set group [lrange $loads $first [expr {$first + $size - 1}]]
        set x [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]]) / [llength $group] / $dbu}]
        set y [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group] / $dbu}]
        insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins [lmap load $group {lindex $load 2}] \
            -buffer_name clk_split_$split -net_name clk_split_${split}_net -location [list $x $y]
        incr split
    }
}
puts "cts: $split buffers split tree nets over a fanout of 8"

# Drive the trunk from a buffer beside the pad, and each root cell's branch from a buffer beside it, so that
# neither the pad nor a gate drives a long wire
proc buffer_beside {inst pin name} {
    set net [[$inst findITerm $pin] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [[$inst findITerm $pin] getAvgXY] - x y
    insert_buffer -buffer_cell sg13g2_buf_16 -net [$net getName] -load_pins $loads \
        -buffer_name $name -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set pad [$block findInst u_pad_s_core_clk]
buffer_beside $pad p2c clk_trunk_drive
foreach inst $root_cells branch {array metric replay regs capture adc} {
    buffer_beside $inst [expr {$branch eq "adc" ? "X" : "GCLK"}] clk_${branch}_drive
}

# Move the ADC clock mux and its buffer to the west edge beside the adc_clk pad. The ADC bus then needs little
# hold delay in functional mode, which capture mode would otherwise pay for in setup, and only the test modes
# carry the long wire from the root.
set mux [$block findInst u_core.u_mux_adc.u_cell]
lassign [[[$block findInst u_pad_w_adc_clk] findITerm p2c] getAvgXY] - - pad_y
set x [expr {[$core xMin] + round(10.0 * $dbu)}]
set drive [[lindex [[[$mux findITerm X] getNet] getITerms] 0] getInst]
foreach iterm [[[$mux findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set drive [$iterm getInst]
    }
}
foreach inst [list $mux $drive] {
    $inst setPlacementStatus PLACED
    $inst setLocation $x $pad_y
    $inst setPlacementStatus PLACED
    incr x $step
}
repair_clock_nets -max_wire_length 300
detailed_placement
$mux setPlacementStatus FIRM

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest rising core_clk arrival at a clock pin at the slow corner
proc arrival {pin} {
    set latest 0.0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
            set latest [expr {max($latest, [$path arrival])}]
        }
    }
    $paths finish
    return [expr {$latest * 1e9}]
}

# Collect the sinks of core_clk, flops and SRAM clock pins alike
sta::worst_slack_cmd max
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    if {[arrival $pin] > 0.0} {
        dict set sinks [sta::sta_to_db_pin $pin] $pin
    }
}

# Sinks below a net, and the tree cells that it drives with their clock input
proc below {net} {
    global sinks
    set found {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $sinks $iterm]} {
            lappend found [dict get $sinks $iterm]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd\d|slgcp|mux2)_\d+$} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend cells [list $iterm [$output getNet]]
                }
            }
        }
    }
    return [list $found $cells]
}

proc cone {net} {
    lassign [below $net] found cells
    foreach cell $cells {
        lappend found {*}[cone [lindex $cell 1]]
    }
    return $found
}

proc spread {pins} {
    set times [lmap pin $pins {arrival $pin}]
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Delay one tree cell and all below it by delay cells ahead of its clock input, each driving only the next
proc delay_cell {input pins} {
    global target window inserted
    set inst [$input getInst]
    set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
    lassign [$inst getLocation] x y
    set dbu [[ord::get_db_block] getDefUnits]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    while {1} {
        lassign [spread $pins] earliest latest
        set gap [expr {$target - $window / 2 - $latest}]
        if {$gap < 0.06} {
            break
        }
        set cell [expr {$gap > 0.4 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_1"}]
        set name clk_delay_[incr inserted]
        insert_buffer -buffer_cell $cell -net [[$input getNet] getName] -load_pins [list $pin] -buffer_name $name \
            -net_name ${name}_net -location $location
        sta::worst_slack_cmd max
    }
}

proc balance {net} {
    global target window
    lassign [below $net] found cells
    foreach pin $found {
        if {$target - [arrival $pin] > $window} {
            delay_cell [sta::sta_to_db_pin $pin] [list $pin]
        }
    }
    foreach cell $cells {
        lassign $cell input output
        set pins [cone $output]
        if {![llength $pins]} {
            continue
        }
        lassign [spread $pins] earliest latest
        if {$target - $latest > $window} {
            delay_cell $input $pins
            lassign [spread $pins] earliest latest
        }
        if {$target - $earliest > $window} {
            balance $output
        }
    }
}

# Delay the early branches to the latest sink, starting from the trunk
set all [spread [dict values $sinks]]
set target [lindex $all 1]
set window 0.15
set inserted 0
puts [format "cts: %d sinks before balancing, %.3f to %.3f ns" [dict size $sinks] {*}$all]
balance [[$pad findITerm p2c] getNet]
puts [format "cts: %d delay cells, %.3f to %.3f ns" $inserted {*}[spread [dict values $sinks]]]
detailed_placement

lassign [spread [dict values $sinks]] earliest latest
puts [format "cts: after legalization, insertion %.3f ns, skew %.3f ns at the slow corner" \
    $latest [expr {$latest - $earliest}]]
write_db $build_dir/4_1_cts.odb
