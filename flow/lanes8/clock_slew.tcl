# Clock-pin slew at the slow corner

# Take each buffer or inverter one size up while a clock pin that it drives is over the target on the placement
# estimate. Delay cells keep their size. The target stays below the 150 ps limit, since routing and fill add to it.

source flow/setup.tcl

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
source $platform_dir/setRC.tcl
scale_wire_rc $platform_dir $wire_cap_scale
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set target [expr {[info exists ::env(SLEW_TARGET)] ? $::env(SLEW_TARGET) : 0.120}]
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}

# Clock pins of the registers and SRAMs, each with the cell that drives its net
proc clock_loads {} {
    set loads {}
    foreach pin [sta::all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend loads [list $pin [$iterm getInst]]
            }
        }
    }
    return $loads
}

proc worst_clock_pin {} {
    set worst 0.0
    set name ""
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
            set name [get_full_name $pin]
        }
    }
    return [list $worst $name]
}

estimate_parasitics -placement
lassign [worst_clock_pin] worst name
puts [format "clock_slew: before, worst clock-pin slew %.4f ns at %s (slow corner, placement estimate)" $worst $name]

set resized {}
set stuck {}
for {set pass 1} {$pass <= 6} {incr pass} {
    set over {}
    foreach entry [clock_loads] {
        lassign $entry pin driver
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $target} {
            dict set over [$driver getName] $driver
        }
    }
    if {[dict size $over] == 0} {
        break
    }
    set changed 0
    dict for {name driver} $over {
        set master [[$driver getMaster] getName]
        set ladder [expr {[string match sg13g2_inv_* $master] ? $inverters : $sizes}]
        set index [lsearch -exact $ladder $master]
        # A balancing delay cell keeps its size, since its delay is its purpose
        if {[string match clk_delay_* $name] || $index < 0 || $index == [llength $ladder] - 1} {
            dict set stuck $name $master
            continue
        }
        replace_cell $name [lindex $ladder [expr {$index + 1}]]
        dict set resized $name [lindex $ladder [expr {$index + 1}]]
        incr changed
    }
    puts "clock_slew: pass $pass, [dict size $over] drivers over [format %.3f $target] ns, $changed taken one size up"
    if {$changed == 0} {
        break
    }
    estimate_parasitics -placement
}
foreach {name master} $stuck {
    puts "clock_slew: $name ($master) drives a clock pin over the target and has no larger size"
}

# Settle the resized cells on legal sites
detailed_placement
estimate_parasitics -placement
lassign [worst_clock_pin] worst name
set counts {}
dict for {name master} $resized {
    dict incr counts $master
}
puts [format "clock_slew: %d tree buffers resized (%s), worst clock-pin slew %.4f ns at %s" [dict size $resized] \
    [join [lmap {master count} [lsort -stride 2 $counts] {string cat "$count to $master"}] {, }] $worst $name]
write_db $::env(TO_DB)
