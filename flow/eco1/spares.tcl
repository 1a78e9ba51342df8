# Placement of the change and the spare cells
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
source flow/eco1/place.tcl
set report [open $::env(REPORT) w]

proc center {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc is_placed {inst} {
    return [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
}

# Place the cells of the logic change beside the placed cells they drive, from the registers back along the cones,
# so that a cone sits by its register and only its inputs run long
set unplaced [lmap inst [$block getInsts] { expr {[is_placed $inst] ? [continue] : $inst} }]
puts "eco1_spares: [llength $unplaced] cells of the logic change to place"
set pairs {}
set singles {}
foreach inst $unplaced {
    if {[regexp {^(.*\.u_ver\d+)_(hi|lo)$} [$inst getName] - bit]} {
        dict lappend pairs $bit $inst
    } else {
        lappend singles $inst
    }
}
set groups [concat [dict values $pairs] [lmap inst $singles { list $inst }]]
while {[llength $groups] > 0} {
    set waiting {}
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach inst $group {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other isInputSignal] && [is_placed [$other getInst]] && [$other getInst] ni $group} {
                        lassign [center [$other getInst]] x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    }
                }
            }
        }
        if {$count == 0} {
            lappend waiting $group
            continue
        }
        lassign [place_group $group [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
        puts $report [format "change %-44s %8.2f %8.2f" [join [lmap inst $group { $inst getName }] +] $x $y]
    }
    if {[llength $waiting] == [llength $groups]} {
        error "eco1_spares: [llength $waiting] cells of the change drive no placed cell"
    }
    set groups $waiting
}

# Hook each input of the change to the nearest buffered copy of its net, since the synthesized netlist names only the
# net at its source, and a pad's net can run across the die
proc copies {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && $output ni $found} {
                    lappend found $output
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

proc net_distance {net x y skip} {
    set best 1e9
    foreach iterm [$net getITerms] {
        if {[is_placed [$iterm getInst]] && [$iterm getInst] ni $skip} {
            lassign [center [$iterm getInst]] pin_x pin_y
            set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
        }
    }
    return $best
}

set rehooked 0
foreach inst $unplaced {
    lassign [center $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set best $net
        set best_distance [net_distance $net $x $y $unplaced]
        foreach copy [copies $net] {
            set loads [llength [lmap load [$copy getITerms] { expr {[$load isInputSignal] ? 1 : [continue]} }]]
            if {$copy ne $net && $loads < 8 && [net_distance $copy $x $y $unplaced] < $best_distance - 20.0} {
                set best $copy
                set best_distance [net_distance $copy $x $y $unplaced]
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            puts $report [format "rehook %-32s %-24s from %s to %s" [$inst getName] [[$iterm getMTerm] getName] \
                [$net getName] [$best getName]]
            incr rehooked
        }
    }
}
puts "eco1_spares: $rehooked inputs of the change moved to a nearer buffered copy of their net"

# Sort the placed cells by unit, as the floorplan does
set unit_patterns {
    capture {^u_core\.u_capture\.}
    host {^u_core\.u_(spi|regs)\.}
    lanes_a {^u_core\.u_array\.(column\\?\[\d+\\?\]\.u_lane_a|u_seq)\.}
    lanes_b {^u_core\.u_array\.column\\?\[\d+\\?\]\.u_lane_b\.}
    metric {^u_core\.u_(metric|diversity|mbist)\.}
    tap {^u_core\.u_tap\.}
    replay {^u_core\.u_replay\.}
}
set control_units {capture host metric replay}
set kinds {
    nand {sg13g2_nand2_1 ^sg13g2_nand}
    nor {sg13g2_nor2_1 ^sg13g2_nor}
    inv {sg13g2_inv_1 ^sg13g2_inv}
    aoi {sg13g2_a21oi_1 ^sg13g2_a2}
    oai {sg13g2_o21ai_1 ^sg13g2_o21}
    xnor {sg13g2_xnor2_1 ^sg13g2_x}
    mux {sg13g2_mux2_1 ^sg13g2_mux}
    flop {sg13g2_sdfrbpq_1 ^sg13g2_s?dfr}
}
set cells {}
set logic_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isCore] || [regexp {^sg13g2_(fill|antenna|tie)} $master]} {
        continue
    }
    incr logic_count
    set unit other
    foreach {name pattern} $unit_patterns {
        if {[regexp $pattern [$inst getName]]} {
            set unit $name
            break
        }
    }
    set kind ""
    foreach {name entry} $kinds {
        if {[regexp [lindex $entry 1] $master]} {
            set kind $name
            break
        }
    }
    lappend cells [list {*}[center $inst] $unit $kind]
}
puts "eco1_spares: $logic_count standard cells besides fillers, ties and diodes"

# Choose cluster sites by greedy cover of the cells, on 10 um bins and a 20 um grid of sites
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 120.0}]
set control_reach [expr {[info exists ::env(SPARE_CONTROL_REACH)] ? $::env(SPARE_CONTROL_REACH) : 90.0}]
set bin 10.0
set grid 20.0

proc in_keepout_um {x y margin} {
    global dbu eco_keepouts
    foreach box $eco_keepouts {
        lassign [lmap value $box { expr {$value / double($dbu)} }] x0 y0 x1 y1
        if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
            return 1
        }
    }
    return 0
}

proc nearest_site {x y} {
    global sites
    set best 1e9
    foreach site $sites {
        lassign $site site_x site_y
        set best [expr {min($best, abs($site_x - $x) + abs($site_y - $y))}]
    }
    return $best
}

proc cover {units radius min_gain} {
    global cells sites bin grid core_x0 core_y0 core_x1 core_y1

    # Count the cells of the units in each bin, and the bins already within reach of a site
    set bins {}
    foreach cell $cells {
        lassign $cell x y unit
        if {$units eq "" || $unit in $units} {
            dict incr bins "[expr {int(($x - $core_x0) / $bin)}] [expr {int(($y - $core_y0) / $bin)}]"
        }
    }
    set reach_bins [expr {int($radius / $bin)}]
    foreach key [dict keys $bins] {
        lassign $key i j
        if {[nearest_site [expr {$core_x0 + ($i + 0.5) * $bin}] [expr {$core_y0 + ($j + 0.5) * $bin}]] <= $radius} {
            dict unset bins $key
        }
    }

    # Let each candidate site gather the bins within reach
    set candidates {}
    for {set y [expr {$core_y0 + $grid / 2}]} {$y < $core_y1} {set y [expr {$y + $grid}]} {
        for {set x [expr {$core_x0 + $grid / 2}]} {$x < $core_x1} {set x [expr {$x + $grid}]} {
            if {[in_keepout_um $x $y 5.0]} {
                continue
            }
            set ci [expr {int(($x - $core_x0) / $bin)}]
            set cj [expr {int(($y - $core_y0) / $bin)}]
            set covered {}
            for {set di -$reach_bins} {$di <= $reach_bins} {incr di} {
                set span [expr {$reach_bins - abs($di)}]
                for {set dj -$span} {$dj <= $span} {incr dj} {
                    set key "[expr {$ci + $di}] [expr {$cj + $dj}]"
                    if {[dict exists $bins $key]} {
                        lappend covered $key
                    }
                }
            }
            if {[llength $covered] > 0} {
                lappend candidates [list $x $y $covered]
            }
        }
    }

    # Take the site that covers most cells, with gains brought up to date lazily
    set queue {}
    foreach candidate $candidates {
        lassign $candidate x y covered
        set gain 0
        foreach key $covered {
            incr gain [dict get $bins $key]
        }
        lappend queue [list $gain $x $y $covered]
    }
    set queue [lsort -integer -decreasing -index 0 $queue]
    set added 0
    while {[dict size $bins] > 0 && [llength $queue] > 0} {
        lassign [lindex $queue 0] - x y covered
        set gain 0
        set left {}
        foreach key $covered {
            if {[dict exists $bins $key]} {
                incr gain [dict get $bins $key]
                lappend left $key
            }
        }
        set next [expr {[llength $queue] > 1 ? [lindex $queue 1 0] : 0}]
        if {$gain < $min_gain && $gain >= $next} {
            break
        }
        if {$gain >= $next && $gain > 0} {
            lappend sites [list $x $y]
            if {[info exists ::env(SPARE_DRY)]} {
                puts [format "site %7.1f %7.1f gain %d" $x $y $gain]
            }
            incr added
            foreach key $left {
                dict unset bins $key
            }
            set queue [lrange $queue 1 end]
        } elseif {$gain == 0} {
            set queue [lrange $queue 1 end]
        } else {
            set queue [lsort -integer -decreasing -index 0 [lreplace $queue 0 0 [list $gain $x $y $left]]]
        }
    }
    return $added
}

# Seed the sites on a lattice of diamonds of the reach, which tiles open rows without holes
set sites {}
for {set j 0} {$core_y0 + ($j + 0.5) * $reach < $core_y1} {incr j} {
    for {set i 0} {$core_x0 + ($i + 0.5 * ($j % 2) + 0.5) * 2 * $reach < $core_x1} {incr i} {
        set x [expr {$core_x0 + ($i + 0.5 * ($j % 2) + 0.5) * 2 * $reach}]
        set y [expr {$core_y0 + ($j + 0.5) * $reach}]
        if {![in_keepout_um $x $y 5.0]} {
            lappend sites [list $x $y]
        }
    }
}
set lattice [llength $sites]
set general [expr {$lattice + [cover {} $reach 1]}]
set control_gain [expr {[info exists ::env(SPARE_CONTROL_GAIN)] ? $::env(SPARE_CONTROL_GAIN) : 300}]
set control [cover $control_units $control_reach $control_gain]
puts "eco1_spares: [llength $sites] cluster sites, $general within $reach um of every cell, $control more within $control_reach um of the control units' cells"
if {[info exists ::env(SPARE_DRY)]} {
    exit
}

# Choose each cluster's mix from the cells of its unit within reach
set base_mix {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xnor2_1 sg13g2_mux2_1
    sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1 sg13g2_slgcp_1}
set extra_cells [expr {[info exists ::env(SPARE_EXTRA)] ? $::env(SPARE_EXTRA) : 1}]
proc cluster_mix {x y} {
    global cells kinds reach base_mix extra_cells
    set counts {}
    set units {}
    foreach cell $cells {
        lassign $cell cell_x cell_y unit kind
        if {abs($cell_x - $x) + abs($cell_y - $y) <= $reach} {
            dict incr units $unit
            if {$kind ne ""} {
                dict incr counts $kind
            }
        }
    }
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]

    # Share the extra cells by largest remainder over the kinds of logic nearby
    set mix $base_mix
    set shares {}
    dict for {kind count} $counts {
        lappend shares [list $kind [expr {double($count) * $extra_cells / max(1, $total)}]]
    }
    set given 0
    foreach share $shares {
        set whole [expr {int([lindex $share 1])}]
        for {set k 0} {$k < $whole} {incr k} {
            lappend mix [lindex [dict get $kinds [lindex $share 0]] 0]
        }
        incr given $whole
    }
    foreach share [lsort -real -decreasing -index 1 [lmap share $shares { list [lindex $share 0] [expr {[lindex $share 1] - int([lindex $share 1])}] }]] {
        if {$given >= $extra_cells} {
            break
        }
        lappend mix [lindex [dict get $kinds [lindex $share 0]] 0]
        incr given
    }
    return [list $unit $mix]
}

# Find the clock leaves of core_clk and the nets of the scan enable tree
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq ""} {
            return ""
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            return [$inst getName]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} $master]} {
            return ""
        }
        set input [expr {[string match sg13g2_slgcp* $master] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# Measure the clock arrival at every core_clk sink on the placed wires, to keep the spares within the tree's spread
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
lassign [::clock_arrival::measure core_clk] - sink_pins -
set sink_latency {}
dict for {pin corners} $sink_pins {
    dict set sink_latency [string map {\\ {}} [file dirname [sta::get_full_name $pin]]] [lindex [dict values $corners] 0]
}
set latencies [lsort -real [dict values $sink_latency]]
set latency_low [lindex $latencies [expr {int(0.05 * [llength $latencies])}]]
set latency_high [lindex $latencies [expr {int(0.95 * [llength $latencies])}]]
puts [format "eco1_spares: core_clk reaches %d sinks, 5%% to 95%% of them from %.3f to %.3f ns" \
    [llength $latencies] [expr {$latency_low * 1e9}] [expr {$latency_high * 1e9}]]

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set iterm [driver $net]] eq ""} {
        continue
    }
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        continue
    }
    # Take only leaves of flops and latches whose mean arrival lies in the middle of the spread, since a clock gate's
    # leaf lies near the root and a balancing chain's far from it
    set sinks 1
    set arrivals {}
    foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal]} {
            continue
        }
        if {![$master isSequential] || [string match sg13g2_slgcp* [$master getName]]
            || ![dict exists $sink_latency [string map {\\ {}} [[$load getInst] getName]]]} {
            set sinks 0
            break
        }
        lappend arrivals [dict get $sink_latency [string map {\\ {}} [[$load getInst] getName]]]
    }
    if {$sinks} {
        set latency [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set sinks [expr {$latency >= $latency_low && $latency <= $latency_high}]
    }
    if {$sinks && [string match *core_clk [clock_root $net]]} {
        set points [list [center [$iterm getInst]]]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend points [center [$load getInst]]
            }
        }
        dict set leaves [$net getName] [list $points [load_count $net]]
    }
}
set free 0
dict for {name entry} $leaves {
    incr free [expr {8 - [lindex $entry 1]}]
}
puts "eco1_spares: [dict size $leaves] leaves of the core_clk tree with room for $free more sinks"

# Note the nets that drive the leaf buffers, where a cluster far from a leaf with room gets a leaf of its own
set parents {}
dict for {name entry} $leaves {
    set net [[[driver [$block findNet $name]] getInst] findITerm A]
    set net [$net getNet]
    if {[dict exists $parents [$net getName]]} {
        continue
    }
    set points [list [center [[driver $net] getInst]]]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend points [center [$load getInst]]
        }
    }
    dict set parents [$net getName] [list $points [load_count $net]]
}
set leaf_reach 60.0
set new_leaves 0
set shared_clusters {}

set scan_root ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set net [[$inst findITerm SCE] getNet]
        while {[set iterm [driver $net]] ne "" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm A] getNet]
        }
        set scan_root $net
        break
    }
}
set scan_nets {}
set queue [list $scan_root]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set points [list [center [[driver $net] getInst]]]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend points [center [$load getInst]]
        }
    }
    dict set scan_nets [$net getName] [list $points [load_count $net]]
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm X] getNet]
        }
    }
}
puts "eco1_spares: scan enable [$scan_root getName] reaches [dict size $scan_nets] nets"

# Join no net across a macro, since its Metal5 straps leave no way over it in the other direction
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
}

proc crosses_macro {x0 y0 x1 y1} {
    global macro_boxes
    set left [expr {min($x0, $x1)}]
    set right [expr {max($x0, $x1)}]
    set bottom [expr {min($y0, $y1)}]
    set top [expr {max($y0, $y1)}]
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$left < $bx1 && $right > $bx0 && $bottom < $by1 && $top > $by0} {
            return 1
        }
    }
    return 0
}

# Give each net one cluster at most, so that no net grows long branches to several clusters
proc take_net {table_name x y loads} {
    upvar 1 $table_name table
    set best [nearest_net $table $x $y $loads]
    if {[lindex $best 1] >= 1e9} {
        error "eco1_spares: no net of the tree takes $loads more loads"
    }
    set name [lindex $best 0]
    dict set table $name [lreplace [dict get $table $name] 1 1 8]
    return $best
}

# The same table with each net's count of loads as it stands, spares and new leaves included
proc standing_loads {table} {
    set block [ord::get_db_block]
    dict for {name entry} $table {
        dict set table $name [lreplace $entry 1 1 [load_count [$block findNet $name]]]
    }
    return $table
}

proc nearest_net {table x y loads} {
    set best [list "" 1e9]
    dict for {name entry} $table {
        lassign $entry points count
        if {$count + $loads > 8} {
            continue
        }
        set distance 1e9
        foreach point $points {
            lassign $point net_x net_y
            if {![crosses_macro $x $y $net_x $net_y]} {
                set distance [expr {min($distance, abs($net_x - $x) + abs($net_y - $y))}]
            }
        }
        if {$distance < [lindex $best 1]} {
            set best [list $name $distance]
        }
    }
    return $best
}

# Build, place and hold each cluster
set tie_limit 8
set scan_reach 60.0
set scan_tied 0
set held_insts {}
set held_nets {}
set spare_count 0
set tie_count 0
set masters_added {}
puts $report [format "%-4s %8s %8s %-8s %3s %6s %-28s %6s %s" cluster x y unit n scan_um scan_enable clock_um clock]
set index 0
foreach site $sites {
    lassign $site site_x site_y
    set cluster [format c%02d [incr index]]
    lassign [cluster_mix $site_x $site_y] unit mix
    set insts {}
    set numbers {}
    foreach master [lsort -command {apply {{a b} {
            expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}}}} $mix] {
        dict incr masters_added $master
        dict incr numbers $master
        set name spare_${cluster}_[regsub {^sg13g2_} $master {}]_[dict get $numbers $master]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        lappend insts $inst
        place_group [list $inst] $site_x $site_y
        incr spare_count
    }

    # Clock the flops and the gate from the nearest leaf, and give the gate's test enable the scan enable
    set clock_pins {}
    set low_pins {}
    set high_pins {}
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {$pin eq "CLK"} {
                lappend clock_pins $iterm
            } elseif {$pin eq "SCE" && [string match sg13g2_slgcp* $master]} {
                set gate_enable $iterm
            } elseif {$pin eq "RESET_B"} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }
    set leaf_table leaves
    set parent_table parents
    set leaf_choice [nearest_net $leaves $site_x $site_y [llength $clock_pins]]
    set parent_choice [nearest_net $parents $site_x $site_y 1]

    # Share a net with an earlier cluster, within its fanout, where every net on this side of the macros is taken. A
    # cluster in a channel between two SRAMs can find every other net across one of them.
    if {[lindex $leaf_choice 1] >= 1e9 && [lindex $parent_choice 1] >= 1e9} {
        set shared_leaves [standing_loads $leaves]
        set shared_parents [standing_loads $parents]
        set leaf_table shared_leaves
        set parent_table shared_parents
        set leaf_choice [nearest_net $shared_leaves $site_x $site_y [llength $clock_pins]]
        set parent_choice [nearest_net $shared_parents $site_x $site_y 1]
        lappend shared_clusters $cluster
    }
    if {[lindex $leaf_choice 1] > $leaf_reach && [lindex $parent_choice 1] < [lindex $leaf_choice 1]} {
        lassign [take_net $parent_table $site_x $site_y 1] parent leaf_distance
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] spare_${cluster}_clock]
        place_group [list $buffer] $site_x $site_y
        set leaf spare_${cluster}_clock_net
        set net [odb::dbNet_create $block $leaf]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$block findNet $parent]
        [$buffer findITerm X] connect $net
        lappend held_insts $buffer
        dict incr masters_added sg13g2_buf_16
        incr new_leaves
        set leaf_note "new leaf from $parent"
    } else {
        lassign [take_net $leaf_table $site_x $site_y [llength $clock_pins]] leaf leaf_distance
        set leaf_note "leaf $leaf"
    }
    foreach iterm $clock_pins {
        $iterm connect [$block findNet $leaf]
    }
    # Join the gate's test enable to a scan enable net only nearby, since a long branch broke the antenna rule at a
    # buffer of the tree; a farther gate keeps it on a tie, and the report names the net for a later change
    lassign [nearest_net $scan_nets $site_x $site_y 1] scan_net scan_distance
    if {$scan_distance <= $scan_reach} {
        take_net scan_nets $site_x $site_y 1
        $gate_enable connect [$block findNet $scan_net]
        set scan_note $scan_net
    } else {
        lappend low_pins $gate_enable
        set scan_note "tied, nearest $scan_net"
        incr scan_tied
    }

    # Tie the other inputs, at most the fanout limit on each tie
    foreach {polarity master pin pins} [list lo sg13g2_tielo L_LO $low_pins hi sg13g2_tiehi L_HI $high_pins] {
        for {set start 0} {$start < [llength $pins]} {incr start $tie_limit} {
            set name spare_${cluster}_tie${polarity}_[expr {$start / $tie_limit}]
            set tie [odb::dbInst_create $block [$db findMaster $master] $name]
            place_group [list $tie] $site_x $site_y
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $pins $start [expr {$start + $tie_limit - 1}]] {
                $iterm connect $net
            }
            lappend held_nets $net
            lappend held_insts $tie
            dict incr masters_added $master
            incr tie_count
        }
    }
    lappend held_insts {*}$insts
    puts $report [format "%-4s %8.1f %8.1f %-8s %3d %6.1f %-28s %6.1f %s" $cluster $site_x $site_y $unit [llength $insts] \
        $scan_distance $scan_note $leaf_distance $leaf_note]
}
puts "eco1_spares: $spare_count spare cells and $tie_count ties in [llength $sites] clusters, $new_leaves new clock leaves, $scan_tied gate test enables on a tie"
if {[llength $shared_clusters] > 0} {
    puts "eco1_spares: [llength $shared_clusters] clusters share a clock net with an earlier cluster: [join $shared_clusters {, }]"
}

# Measure the reach from every cell to the nearest cluster
set distances [lsort -real [lmap cell $cells { nearest_site [lindex $cell 0] [lindex $cell 1] }]]
set within [llength [lmap distance $distances { expr {$distance <= $reach ? 1 : [continue]} }]]
set reach_line [format "eco1_spares: reach to the nearest cluster, median %.1f um, largest %.1f um, %.2f%% of %d cells within %.0f um" \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] \
    [expr {100.0 * $within / [llength $distances]}] [llength $distances] $reach]
puts $reach_line
puts $report $reach_line
set share_line [format "eco1_spares: %d spare cells are %.2f%% of %d standard cells" $spare_count \
    [expr {100.0 * $spare_count / $logic_count}] $logic_count]
puts $share_line
puts $report $share_line
foreach master [lsort [dict keys $masters_added]] {
    puts $report [format "added %-24s %5d" $master [dict get $masters_added $master]]
}
puts "eco1_spares: [llength $eco_displaced] fillers displaced, $eco_fill_count fillers added"
set displaced [open $::env(DISPLACED) w]
puts $displaced [join [lsort $eco_displaced] \n]
close $displaced

# Compare the spares' clock arrival with the tree's on the placed wires
estimate_parasitics -placement
lassign [::clock_arrival::measure core_clk] - sink_pins -
set spare_arrivals {}
set other_arrivals {}
dict for {pin corners} $sink_pins {
    if {[string match spare_* [sta::get_full_name $pin]]} {
        lappend spare_arrivals [lindex [dict values $corners] 0]
    } else {
        lappend other_arrivals [lindex [dict values $corners] 0]
    }
}
set spare_arrivals [lsort -real $spare_arrivals]
set other_arrivals [lsort -real $other_arrivals]
set arrival_line [format "eco1_spares: core_clk arrives at %d spare flops from %.3f to %.3f ns, at the other %d sinks from %.3f to %.3f ns (placement estimate)" \
    [llength $spare_arrivals] [expr {[lindex $spare_arrivals 0] * 1e9}] [expr {[lindex $spare_arrivals end] * 1e9}] \
    [llength $other_arrivals] [expr {[lindex $other_arrivals 0] * 1e9}] [expr {[lindex $other_arrivals end] * 1e9}]]
puts $arrival_line
puts $report $arrival_line
close $report

# Join the new cells to the supplies with the grid's rules, which the database does not keep, and check the rows
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Hold the spares, their ties and clock leaves, after the supplies, which a held cell would refuse
foreach object [concat $held_insts $held_nets] {
    $object setDoNotTouch 1
}
check_placement -verbose
write_db $::env(TO_DB)
