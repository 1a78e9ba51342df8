# Floorplan and scan rules
source flow/setup.tcl
source flow/libraries.tcl

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/3_place.odb"}]
puts "check_floorplan: reading $placed_db"
read_db $placed_db
read_sdc constraints/shift.sdc
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failed {}

proc verdict {name ok detail} {
    global failed
    puts "check_floorplan: [expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} {
        lappend failed $name
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc area_of {inst} {
    set master [$inst getMaster]
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Sort the instances
set core [$block getCoreArea]
set macros {}
set cells {}
set cell_area 0.0
set repair_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [lindex [split [$inst getName] .] end-1] $inst
        set macro_area [expr {$macro_area + [area_of $inst]}]
    } elseif {[$master isCore] && ![string match *fill* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [area_of $inst]}]
        if {[regexp {^(fanout|wire|load_slew|rebuffer|max_cap|split)[0-9]+$} [$inst getName]]} {
            set repair_area [expr {$repair_area + [area_of $inst]}]
        }
    }
}

# Utilization of the placed cells and macros over the core, counted before the repair buffers as the floorplan rule
# defines it
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area - $repair_area + $macro_area) / $core_area}]
puts [format "check_floorplan: utilization with repair buffers %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
verdict utilization [expr {abs($utilization - 100 * $core_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% of a %.1f x %.1f um core (%.0f%% planned, %.0f points allowed)" $utilization \
        [um [$core dx]] [um [$core dy]] [expr {100 * $core_utilization}] $utilization_tolerance]
verdict square [expr {abs([$core dx] - [$core dy]) <= round($row_height * $dbu)}] \
    [format "core sides differ by %.2f um" [um [expr {abs([$core dx] - [$core dy])}]]]

# SRAM orientation and side, inside the core
set planned {u_hist_b {MX west} u_hist_a {MX west} u_coef {R0 west} u_pkt_b0 {MX east} u_pkt_b1 {MX east} u_pkt_a1 {R0 east} u_pkt_a0 {R0 east}}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach {wrapper plan} $planned {
    lassign $plan orientation side
    if {![dict exists $macros $wrapper]} {
        verdict macro/$wrapper 0 "missing"
        continue
    }
    set inst [dict get $macros $wrapper]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set found_side [expr {([$box xMin] + [$box xMax]) / 2 < $middle ? "west" : "east"}]
    verdict macro/$wrapper [expr {$inside && [$inst getOrient] eq $orientation && $found_side eq $side}] \
        [format "%s at (%.2f, %.2f), %s half, %s the core" [$inst getOrient] [um [expr {[$box xMin] - [$core xMin]}]] \
            [um [expr {[$box yMin] - [$core yMin]}]] $found_side [expr {$inside ? "inside" : "outside"}]]
}

# Halos free of cells
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach wrapper [dict keys $macros] {
        set keep [[dict get $macros $wrapper] getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
                && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders "[$inst getName] near $wrapper"
        }
    }
}
verdict halos [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of an SRAM [lrange $intruders 0 2]"

# Pads on their sides, the bus clocks in the middle and core_clk on the trunk gap
set die [$block getDieArea]
set sides {w west e east n north s south}
set wrong {}
foreach inst [$block getInsts] {
    if {![regexp {^u_pad_([wens])_} [$inst getName] -> side]} {
        continue
    }
    set box [$inst getBBox]
    set distance [dict create w [expr {[$box xMin] - [$die xMin]}] e [expr {[$die xMax] - [$box xMax]}] \
        s [expr {[$box yMin] - [$die yMin]}] n [expr {[$die yMax] - [$box yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
    if {$nearest ne $side} {
        lappend wrong "[$inst getName] on the [dict get $sides $nearest] side"
    }
}
verdict pad_sides [expr {![llength $wrong]}] "[llength $wrong] pads off their side [lrange $wrong 0 2]"

proc pad_center {name axis} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}
set bus_ends [list [pad_center u_pad_w_adc_data_0 y] [pad_center u_pad_w_adc_data_11 y]]
set offset [expr {[pad_center u_pad_w_adc_clk y] - ([lindex $bus_ends 0] + [lindex $bus_ends 1]) / 2}]
verdict adc_clk_pad [expr {abs($offset) <= $pad_width * $dbu}] [format "%.1f um from the middle of the ADC bus" [um $offset]]
set bus_ends [list [pad_center u_pad_e_out_data_0 y] [pad_center u_pad_e_out_data_15 y]]
set offset [expr {[pad_center u_pad_e_out_clk y] - ([lindex $bus_ends 0] + [lindex $bus_ends 1]) / 2}]
verdict out_clk_pad [expr {abs($offset) <= $pad_width * $dbu}] [format "%.1f um from the middle of the output bus" [um $offset]]
set gap [expr {([[[dict get $macros u_coef] getBBox] xMax] + [[[dict get $macros u_pkt_a0] getBBox] xMin]) / 2}]
set offset [expr {[pad_center u_pad_s_core_clk x] - $gap}]
verdict core_clk_pad [expr {abs($offset) <= $pad_width * $dbu / 2}] [format "%.1f um from the middle of the trunk gap" [um $offset]]

# Core ring room on every side of the core
set ring_room [expr {$sealring_offset + $bondpad_size + $pad_height + $ring_clearance}]
set room [expr {min([um [expr {[$core xMin] - [$die xMin]}]], [um [expr {[$core yMin] - [$die yMin]}]], \
    [um [expr {[$die xMax] - [$core xMax]}]], [um [expr {[$die yMax] - [$core yMax]}]])}]
verdict ring_room [expr {$room >= $ring_room - 1e-6}] [format "%.2f um between core and die edge at the least, %.0f um needed" $room $ring_room]

# The eight-lane die is the smallest whole-micron square that keeps that room, with the slots spread evenly
if {[info exists ::env(PART)] && $::env(PART) eq "lanes8"} {
    set die_side [um [$die dx]]
    set core_side [um [$core dx]]
    set smaller [expr {$die_side - 1}]
    set smaller_x [expr {floor(($smaller - $core_side) / 2 / $site_width) * $site_width}]
    set smaller_y [expr {floor(($smaller - $core_side) / 2 / $row_height) * $row_height}]
    set smaller_room [expr {min($smaller_x, $smaller_y, $smaller - $smaller_x - $core_side, $smaller - $smaller_y - $core_side)}]
    verdict die_side [expr {$die_side == round($die_side) && $smaller_room < $ring_room}] \
        [format "%.2f um die, a die 1 um smaller would leave %.2f um" $die_side $smaller_room]
    set pitch [expr {($die_side - 2 * ($ring_room - $ring_clearance)) / 20}]
    set uneven {}
    foreach side {w e} axis {y y} {
        foreach inst [$block getInsts] {
            if {[regexp "^u_pad_${side}_" [$inst getName]]} {
                set center [um [pad_center [$inst getName] $axis]]
                set slot [expr {($center - ($ring_room - $ring_clearance)) / $pitch - 0.5}]
                if {abs($slot - round($slot)) * $pitch > 1.0} {
                    lappend uneven [format "%s at %.1f um" [$inst getName] $center]
                }
            }
        }
    }
    verdict pad_pitch [expr {![llength $uneven]}] [format "%d west and east pads off the %.2f um slot pitch %s" \
        [llength $uneven] $pitch [lrange $uneven 0 2]]
}

# Unit fences, their members inside and their density
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set members [[lindex [$region getGroups] 0] getInsts]
    set area 0.0
    set outside 0
    foreach inst $members {
        set area [expr {$area + [area_of $inst]}]
        lassign [$inst getLocation] x y
        if {$x < [$box xMin] || $y < [$box yMin] || $x >= [$box xMax] || $y >= [$box yMax]} {
            incr outside
        }
    }
    set density [expr {$area / ([um [$box getDX]] * [um [$box getDY]])}]
    verdict region/[$region getName] [expr {$density <= $place_density && !$outside && [llength $members]}] \
        [format "%d cells at density %.2f (at most %.2f), %d outside" [llength $members] $density $place_density $outside]
}
verdict regions [expr {[llength [$block getRegions]] == [llength $unit_regions]}] \
    "[llength [$block getRegions]] fences for the units [join $unit_regions {, }]"

# TopMetal2 lines over 5 um wide keep 5 um from any line beside them for over 50 um (TM2.bR)
set lines {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                lappend lines [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$net getName]]
            }
        }
    }
}
set wide [expr {round(5.0 * $dbu)}]
set run_limit [expr {round(50.0 * $dbu)}]
set close {}
set count [llength $lines]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $lines $i] ax1 ay1 ax2 ay2 anet
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $lines $j] bx1 by1 bx2 by2 bnet
        if {min($ax2 - $ax1, $ay2 - $ay1) <= $wide && min($bx2 - $bx1, $by2 - $by1) <= $wide} {
            continue
        }
        set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
        if {($run_x > $run_limit && $gap_y > 0 && $gap_y < $wide) || ($run_y > $run_limit && $gap_x > 0 && $gap_x < $wide)} {
            lappend close [format "%s and %s at (%.1f, %.1f)" $anet $bnet [um $ax1] [um $ay1]]
        }
    }
}
verdict tm2_spacing [expr {![llength $close]}] "[llength $close] pairs of $count TopMetal2 lines closer than 5 um [lrange $close 0 1]"

# Routing layers of the settings
verdict routing_layers [expr {$min_routing_layer eq "Metal1" && $max_routing_layer eq "Metal5"}] \
    "signals on $min_routing_layer to $max_routing_layer"

# Scan flops on core_clk and adc_clk, plain flops on tap_tck
set plain {}
set scan_flops {}
foreach cell [all_registers -clock [get_clocks core_clk] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    } else {
        lappend plain [$inst getName]
    }
}
verdict scan_flops [expr {![llength $plain] && [llength $scan_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops on core_clk [lrange $plain 0 2]"
set scanned {}
foreach cell [all_registers -clock [get_clocks tap_tck] -edge_triggered -cells] {
    if {[string match sg13g2_sdf* [[[sta::sta_to_db_inst $cell] getMaster] getName]]} {
        lappend scanned [get_full_name $cell]
    }
}
verdict tap_flops [expr {![llength $scanned]}] "[llength $scanned] scan flops on tap_tck"

# Follow each chain from its scan-in pad to its scan-out buffer
set lengths {}
set chained 0
set lockups 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[[$block findInst u_pad_w_adc_data_$chain] findITerm p2c] getNet]
    set length 0
    set last ""
    set last_clock ""
    while {1} {
        set next ""
        set nets [list $net]
        while {[llength $nets] && $next eq ""} {
            set nets [lassign $nets current]
            foreach iterm [$current getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$pin eq "SCD" || ($pin eq "D" && $master eq $lockup_cell)} {
                    set next $inst
                } elseif {$pin eq "A" && [$inst getName] eq "u_core.u_scan_out_$chain"} {
                    set next end
                } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
        if {$next eq "" || $next eq "end"} {
            break
        }
        if {[[$next getMaster] getName] eq $lockup_cell} {
            incr lockups
            set net [[$next findITerm Q] getNet]
            set last_clock ""
            continue
        }
        set clock [[[$next findITerm CLK] getNet] getName]
        if {$last_clock ne "" && $clock ne $last_clock} {
            lappend chain_faults "chain $chain changes clock at [$next getName] without a lockup latch"
        }
        set last_clock $clock
        set last $next
        incr length
        if {$length > [llength $scan_flops]} {
            lappend chain_faults "chain $chain loops"
            break
        }
        set net [[$next findITerm Q] getNet]
    }
    if {$next ne "end"} {
        lappend chain_faults "chain $chain does not reach u_core.u_scan_out_$chain"
    }
    if {$last ne "" && [regexp {(\.meta_reg|u_rst_\w+\.stage\\?\[0\\?\]_reg)$} [$last getName]]} {
        lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict scan_chains [expr {![llength $chain_faults] && $spread <= 1 && $chained == [llength $scan_flops]}] \
    "lengths $lengths hold $chained of [llength $scan_flops] scan flops with $lockups lockup latches [lrange $chain_faults 0 2]"

# No asynchronous clear or preset fed from a scan flop while test_mode is 1
set driven {}
foreach pin [concat [get_pins -quiet */RESET_B] [get_pins -quiet */SET_B]] {
    set waiting [$pin vertices]
    array unset seen
    while {[llength $waiting]} {
        set waiting [lassign $waiting vertex]
        if {[info exists seen($vertex)]} {
            continue
        }
        set seen($vertex) 1
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge sim_timing_sense] eq "none"} {
                continue
            }
            if {[$edge role] eq "Reg Clk to Q"} {
                set source [sta::sta_to_db_inst [[$edge from_pin] instance]]
                if {[string match sg13g2_sdf* [[$source getMaster] getName]]} {
                    lappend driven "[get_full_name $pin] from [$source getName]"
                }
            } elseif {[$edge role] in {wire combinational}} {
                lappend waiting [$edge from]
            }
        }
        $edges finish
    }
}
set driven [lsort -unique $driven]
verdict scan_resets [expr {![llength $driven]}] "[llength $driven] asynchronous pins fed from a scan flop in test mode [lrange $driven 0 1]"

if {[llength $failed]} {
    puts "check_floorplan: FAIL ([join $failed {, }])"
    exit 1
}
puts "check_floorplan: PASS"
