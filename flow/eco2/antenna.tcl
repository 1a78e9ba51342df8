# Antenna repair of the resized nets
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]

# Lift dont_touch while routing, since a pin of such a cell or net cannot be joined again
set held_insts [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
set held_nets [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach name $held_nets {
    [$block findNet $name] setDoNotTouch 0
}
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Mend antenna breaks with a diode beside each broken gate, in filler space, since jumpers mended none of those seen
# here and the repair's own diodes need room that the frozen rows do not have
check_antennas -verbose -report_file $report_dir/7_antenna_before.rpt
set broken {}
set net_name ""
set pin_name ""
foreach line [split [exec cat $report_dir/7_antenna_before.rpt] \n] {
    if {[regexp {^\s*Net:\s+(\S+)} $line - net_name]} {
        continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line - pin_name]} {
        continue
    }
    if {[string match *VIOLATED* $line]} {
        dict set broken "$net_name $pin_name" 1
    }
}
puts "eco2_antenna: [dict size $broken] gate pins break the antenna rules after routing"
if {[dict size $broken] > 0} {
    source flow/eco2/place.tcl
    global_route -start_incremental
    set diodes 0
    foreach inst [$block getInsts] {
        if {[regexp {^eco2_diode_(\d+)$} [$inst getName] - number]} {
            set diodes [expr {max($diodes, $number)}]
        }
    }
    dict for {key -} $broken {
        # Split the key as text, since a list would drop the backslashes of bracketed names
        lassign [split $key " "] net_name pin_name
        set gate [$block findInst [file dirname $pin_name]]
        set box [$gate getBBox]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] eco2_diode_[incr diodes]]
        lassign [place_group [list $diode] [expr {([$box xMin] + [$box xMax]) / 2.0 / $eco_dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $eco_dbu}]] x y
        puts [format "eco2_antenna: diode %s at %.2f %.2f on %s for %s" [$diode getName] $x $y $net_name $pin_name]

        # Make the net again with the diode, inside the incremental window
        set net [$block findNet $net_name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterms [$net getITerms]
        set type [$net getSigType]
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $net_name]
        $net setSigType $type
        foreach iterm [concat $iterms [list [$diode findITerm A]]] {
            $iterm connect $net
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/7_antenna_drc.rpt -droute_end_iter 40 -verbose 1
}
puts "eco2_antenna: [check_antennas -verbose -report_file $report_dir/7_antenna_after.rpt] nets break the antenna rules"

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
