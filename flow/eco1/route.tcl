# Incremental routing of the change
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]

# Note each net's pins in the start database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
set start_pins {}
foreach net [[[$start_db getChip] getBlock] getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
odb::dbDatabase_destroy $start_db

# Take out the metal fill, which the finishing stage draws again over the new wires
set fills 0
foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr fills
}
puts "eco1_route: $fills metal fill shapes taken out"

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

# Clear the wires of every net whose pins changed. A net that kept only its driver, the output of a gate that the
# change left without load, is taken off the gate, since the router stops on a pin that no guide reaches.
set touched 0
set new_nets 0
set dead_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $start_pins [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
        && [llength [dict get $start_pins [$net getName]]] > 1} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [lindex [$net getITerms] 0] disconnect
        odb::dbNet_destroy $net
        incr dead_nets
        continue
    }
    if {![dict exists $start_pins [$net getName]]} {
        incr new_nets
    } elseif {[dict get $start_pins [$net getName]] eq [net_pins $net]} {
        continue
    }
    incr touched
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }

    # Make the net again inside the incremental window, since global routing takes up only the nets created or
    # changed in it, and joining a pin again does not count
    if {[llength [$net getBTerms]] == 0} {
        set name [$net getName]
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
puts "eco1_route: $touched nets to route, $new_nets of them new, $dead_nets nets of unloaded gates taken off"

# Route them globally and in detail
global_route -end_incremental
detailed_route -output_drc $report_dir/7_route_drc.rpt -droute_end_iter 40 -verbose 1

# Report antenna breaks for the next step, which mends them in a session of its own, since a second detailed route
# after new cells in one session crashed in pin access
puts "eco1_route: [check_antennas -verbose -report_file $report_dir/7_route_antenna.rpt] nets break the antenna rules"

# Join new cells to the supplies with the grid's rules, which the database does not keep
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Hold the spares again
foreach inst $held_insts {
    $inst setDoNotTouch 1
}
foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 1
}
write_db $::env(TO_DB)
