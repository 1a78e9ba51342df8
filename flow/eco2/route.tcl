# Incremental routing of the resized cells
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note where each cell stood in the start database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start_boxes {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
    set box [$inst getBBox]
    dict set start_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
}
odb::dbDatabase_destroy $start_db

# Take out the metal fill, which the finishing stage draws again over the new wires
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "eco2_route: $fills metal fill shapes taken out"

# Fill the width that each smaller cell left free, beside it in its row
source flow/eco2/place.tcl

set resized {}
set stream [open $::env(RESIZED)]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line \t] step name from to
    if {$step in {leaf dummy logic}} {
        dict set resized $name $to
    }
}
close $stream
set shifted 0
foreach name [dict keys $resized] {
    set inst [$block findInst $name]
    lassign [dict get $start_boxes $name] x0 y0 x1 y1 orient
    set box [$inst getBBox]
    if {[$box xMin] != $x0 || [$box yMin] != $y0} {
        $inst setLocation $x0 $y0
        incr shifted
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x1 || [$inst getOrient] ne $orient} {
        puts "eco2_route: FAIL, $name grew or turned"
        exit 1
    }
    if {[$box xMax] < $x1} {
        set key [row_key $x0 $y0]
        if {$key eq ""} {
            puts "eco2_route: FAIL, $name stands in no row"
            exit 1
        }
        fill_gap $key [$box xMax] $x1
    }
}
puts "eco2_route: [dict size $resized] resized cells kept their left edge ($shifted set back), $eco_fill_count fillers added"

# Open the routes on the layers and adjustments of the routing stage
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Lift dont_touch while routing, since a pin of such a cell or net cannot be joined again
set held_insts [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 0
}

# Clear and make again every net on a pin of a resized cell and the revision net, since global routing takes up
# only the nets created or changed in its incremental window
set nets {}
foreach name [dict keys $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] 1
        }
    }
}
set stream [open $::env(RESIZED)]
while {[gets $stream line] >= 0} {
    lassign [split $line \t] step name
    if {$step eq "revision"} {
        dict set nets $name 1
    }
}
close $stream
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getBTerms]] == 0} {
        set iterms [$net getITerms]
        set type [$net getSigType]
        set rule [$net getNonDefaultRule]
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        if {$rule ne "NULL"} {
            $net setNonDefaultRule $rule
        }
        foreach iterm $iterms {
            $iterm connect $net
        }
    }
}
puts "eco2_route: [dict size $nets] nets to route"

# Route them globally and in detail
global_route -end_incremental
detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter 40 -verbose 1
puts "eco2_route: [check_antennas -verbose -report_file $report_dir/7_route_antenna.rpt] nets break the antenna rules"

# Join new cells to the supplies and hold the spares again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach inst $held_insts {
    $inst setDoNotTouch 1
}
foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 1
}
write_db $::env(TO_DB)
