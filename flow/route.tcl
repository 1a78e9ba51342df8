# Routing
source flow/setup.tcl
source flow/corners.tcl

read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put a diode beside every SRAM input that a gate drives. The SRAM abstracts state no gate area, so the antenna
# check cannot see these inputs, while a net of over 100 um reaches most of them.
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set step [expr {round(($macro_halo + 2.0) * $dbu)}]
        if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
            set y [expr {[$macro_box yMin] - $step}]
        } else {
            set y [expr {[$macro_box yMax] + $step}]
        }
        set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] "sram_diode_$diodes"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        incr diodes
    }
}
global_connect
detailed_placement
check_placement
puts "route: $diodes diodes beside SRAM inputs"

# Keep Metal2 and Metal3 free for pin access, since crowding them slows detailed routing
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_signal_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally and check that nothing overflows
global_route -congestion_report_file $report_dir/5_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: global route, worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# Repair hold on the global routes and route the moved cells again. Setup reads about 0.6 ns worse here than
# once the wires are extracted, and its repair took over 20 minutes on one thread, so it is left to the tree stage.
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "route: global route repaired, worst setup slack %.3f ns, worst hold slack %.3f ns" $setup_slack $hold_slack]

# Stop before detailed routing where timing is far from met, since routing will not mend it. Setup here reads
# 0.2 to 0.3 ns worse than on the sign-off extraction of the routed layout, whose ECO repairs the rest.
if {$setup_slack < -1.5 || $hold_slack < -0.1} {
    error "route: timing is missed at global route, so detailed routing is not started"
}

# Protect long gate nets with diodes, with a margin so that detailed routing does not push them over
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
check_placement
write_db $build_dir/5_1_grt.odb

# Route in detail on the layers set above, with pin access on Metal1
detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 40 -verbose 1

# Mend what detailed routing leaves over the antenna rules, each round routing the changed nets again
set round 0
while {[set broken [check_antennas]] > 0 && $round < 3} {
    puts "route: $broken nets break the antenna rules after detailed routing, repair round [incr round]"
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter 40 -verbose 1
}
puts "route: [check_antennas] nets break the antenna rules after detailed routing"

# Fill the gaps in the rows with plain fill cells, since decap cells break M1.b here
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build_dir/5_route.odb
