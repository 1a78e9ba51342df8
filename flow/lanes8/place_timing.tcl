# Placed timing by mode
source flow/setup.tcl
source flow/libraries.tcl

read_db $build_dir/3_place.odb
set mode $::env(MODE)
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
scale_wire_rc $platform_dir $wire_cap_scale
set_routing_layers -signal $min_signal_layer-$max_routing_layer
estimate_parasitics -placement

# Worst path of each clock, then of the paths that the eight-lane placements of the frozen RTL missed on
proc worst {label args} {
    global mode
    set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        puts [format "place_timing: %-7s %-28s no path" $mode $label]
        return
    }
    set path [lindex $paths 0]
    puts [format "place_timing: %-7s %-28s %7.3f ns  %s -> %s" $mode $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    worst $clock -path_group $clock
}
worst metric_to_diversity -from [get_cells u_core.u_metric.*] -to [get_cells u_core.u_diversity.*]
worst replay_busy -from [get_cells u_core.u_replay.*] -to [get_cells u_core.u_diversity.*]
worst diversity_weights -to [get_pins {u_core.u_diversity.result_w_b*/D}]
worst diversity_strong -to [get_pins {u_core.u_diversity.strong_m*/D}]
worst diversity_weak -to [get_pins {u_core.u_diversity.weak_m*/D}]

# The last lane column, one for every two lanes (column 3 of eight lanes)
set last_column [expr {$lanes / 2 - 1}]
worst coefficient_column_$last_column -to [get_pins "u_core.u_array.column?$last_column?.*/D"]
worst lane_column_$last_column -from [get_cells "u_core.u_array.column?$last_column?.*"]
report_checks -path_delay max -group_path_count 3 -format end
