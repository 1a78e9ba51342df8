# Full-load power estimate of a resized database
source flow/setup.tcl

# Read the typical corner with the start's extraction and the workload activity of its sign-off
set corner typ
source flow/eco2/load.tcl
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PORTS_SDC)
namespace eval ::so {}
source $::env(ACTIVITY)

# Write each instance's power as the sign-off's power step does, and the total
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    set total [expr {$total + [lindex $power 3]}]
}
close $table
puts [format "eco2_power: %.3f mW at full load, typical corner, on %s (estimate)" [expr {$total * 1e3}] $::env(FROM_DB)]
