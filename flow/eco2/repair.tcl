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

# Grow a cell in place to a larger master over the fillers to its right, keeping its left edge, or tell whether it
# would fit
proc grow {inst master {try 0}} {
    global eco_fillers eco_block
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [expr {$x0 + [[[ord::get_db] findMaster $master] getWidth]}]
    set key [row_key $x0 [$box yMin]]
    if {$key eq "" || ![dict exists $eco_fillers $key]} {
        return 0
    }
    set end [$box xMax]
    set covered {}
    foreach filler [dict get $eco_fillers $key] {
        if {$end < $x1 && [lindex $filler 0] == $end} {
            lappend covered $filler
            set end [lindex $filler 1]
        }
    }
    if {$end < $x1 || $try} {
        return [expr {$end >= $x1}]
    }
    set kept [lmap filler [dict get $eco_fillers $key] { expr {$filler in $covered ? [continue] : $filler} }]
    foreach filler $covered {
        odb::dbInst_destroy [$eco_block findInst [lindex $filler 2]]
    }
    if {$end > $x1} {
        lappend kept {*}[fill_gap $key $x1 $end]
    }
    dict set eco_fillers $key [lsort -integer -index 0 $kept]
    replace_cell [get_cells [$inst getName]] $master
    $inst setLocation $x0 [$box yMin]
    return 1
}

proc bigger {master} {
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master - base drive]} {
        return ""
    }
    set next ${base}_[expr {$drive * 2}]
    return [expr {[[ord::get_db] findMaster $next] ne "NULL" ? $next : ""}]
}

proc endpoint_slack {pin} {
    sta::find_timing_cmd 0
    return [get_property $pin slack_max]
}

# Setup: on each failing path, give the downsized gates their release 1.1 size back, then grow the gate whose next
# size gains most, over the fillers beside it, until the path meets or no gate gains
set held_names {^(clkbuf_|clkload|clk_|wire|max_length|spare_|u_pad_)}
set held_masters {^sg13g2_(sdfrbp|sdfbbp|dfrbp|dllr|dlhr|dlhq|tie|slgcp|lgcp|antenna|fill|decap)}
set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
set reverted 0
set grown 0
foreach path $paths {
    set endpoint [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm ne "" && $iterm ne "NULL" && [$iterm isOutputSignal]} {
            lappend cells [$iterm getInst]
        }
    }
    foreach inst $cells {
        set name [$inst getName]
        if {[dict exists $resized $name] && [[$inst getMaster] getName] ne [dict get $resized $name] &&
                [grow $inst [dict get $resized $name]]} {
            touch $inst
            incr reverted
        }
    }
    for {set step 0} {$step < 6 && [endpoint_slack $endpoint] < 0} {incr step} {
        set start [endpoint_slack $endpoint]
        set best ""
        set best_slack $start
        foreach inst $cells {
            set master [[$inst getMaster] getName]
            set next [bigger $master]
            if {$next eq "" || [regexp $held_names [$inst getName]] || [regexp $held_masters $master] ||
                    ![grow $inst $next 1]} {
                continue
            }
            replace_cell [get_cells [$inst getName]] $next
            set slack [endpoint_slack $endpoint]
            replace_cell [get_cells [$inst getName]] $master
            if {$slack > $best_slack} {
                set best $inst
                set best_slack $slack
            }
        }
        if {$best eq ""} {
            break
        }
        grow $best [bigger [[$best getMaster] getName]]
        touch $best
        incr grown
        puts [format "eco2_repair: %s up to %s, %s from %.3f to %.3f ns" [$best getName] [[$best getMaster] getName] \
            [get_full_name $endpoint] $start $best_slack]
    }
}
puts "eco2_repair: $mode at the $corner corner, [llength $paths] setup paths under 0, $reverted gates back to their\
    size, $grown grown"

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
