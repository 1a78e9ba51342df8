# Setup and hold repair of the routed change in one mode at one corner
source flow/setup.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
source flow/eco2/load.tcl
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/eco2/place.tcl

set resized {}
set stream [open $::env(RESIZED)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line \t] step name from to
    if {$step eq "logic"} {
        dict set resized $name $from
    }
}
close $stream

# Open the routes on the layers and adjustments of the routing stage
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
set held_insts [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
set nets {}
proc touch {inst} {
    global nets
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set nets [[$iterm getNet] getName] 1
        }
    }
}

# Setup: give each downsized gate on a failing path its release 1.1 size back, in the width that it left to fillers
set reverted 0
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
foreach path $paths {
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "" || $iterm eq "NULL" || ![dict exists $resized [[$iterm getInst] getName]]} {
            continue
        }
        set inst [$iterm getInst]
        set master [dict get $resized [$inst getName]]
        if {[[$inst getMaster] getName] eq $master} {
            continue
        }
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] + [[[ord::get_db] findMaster $master] getWidth]}]
        foreach filler [$block getInsts] {
            set fill_box [$filler getBBox]
            if {[string match eco2_fill_* [$filler getName]] && [$fill_box yMin] == [$box yMin] &&
                    [$fill_box xMin] >= [$box xMax] && [$fill_box xMax] <= $x1} {
                odb::dbInst_destroy $filler
            }
        }
        replace_cell [get_cells [$inst getName]] $master
        touch $inst
        incr reverted
    }
}
puts "eco2_repair: $mode at the $corner corner, [llength $paths] setup paths under 0, $reverted gates back to their size"

# Hold: delay each failing endpoint by a delay cell in the filler space nearest its pin
set inserted 0
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
foreach path $paths {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "" || $iterm eq "NULL"} {
        puts "eco2_repair: [get_full_name $pin] is a port, left to the next timing"
        continue
    }
    lassign [$iterm getAvgXY] - x y
    set name eco2_hold_${mode}_[incr inserted]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] -buffer_name $name -net_name ${name}_net

    # Find the cell by the pin that it now drives, since the command may append a number to the name
    set cell [[[$iterm getNet] getFirstOutput] getInst]
    place_group [list $cell] [expr {double($x) / $eco_dbu}] [expr {double($y) / $eco_dbu}]
    touch $cell
}
puts "eco2_repair: $mode at the $corner corner, $inserted hold endpoints under 0 delayed"

# Route what changed, as the routing stage does
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getBTerms]] == 0} {
        set iterms [$net getITerms]
        set type [$net getSigType]
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        foreach iterm $iterms {
            $iterm connect $net
        }
    }
}
global_route -end_incremental
if {[dict size $nets]} {
    detailed_route -output_drc $report_dir/7_repair_drc.rpt -droute_end_iter 40 -verbose 1
}
puts "eco2_repair: [dict size $nets] nets routed again"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held_insts {
    $inst setDoNotTouch 1
}
write_db $::env(TO_DB)
