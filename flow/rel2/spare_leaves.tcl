# Spare leaves off the delay cells and into the logic's clock range

# A spare cluster far from any leaf with room gets a buf_16 leaf of its own on a net above the leaves, and that net
# can be the output of a balancing delay cell. The delay cell, a buf_1 sized for one leaf, then drives the buf_16
# and the wire to it, and the subtree under it arrives up to 0.2 ns late.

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
source flow/eco2/clock_net.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set target [expr {[info exists ::env(SLEW_TARGET)] ? $::env(SLEW_TARGET) : 0.120}]
set load_limit [expr {[info exists ::env(LOAD_LIMIT)] ? $::env(LOAD_LIMIT) : 80.0}]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Total capacitance of a net at the slow corner, in fF, from the net report
proc net_load {net} {
    sta::redirect_string_begin
    report_net -digits 4 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+([0-9.]+)-?([0-9.]*)} $text - low high]} {
        error "spare_leaves: no total capacitance in the report of [$net getName]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# The slew at each load of a net under the target, and its load at most the load limit (fF)
proc net_fits {net} {
    global target load_limit
    foreach load [loads $net] {
        set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
        if {$slew ne "" && $slew > $target} {
            return 0
        }
    }
    return [expr {[net_load $net] <= $load_limit}]
}

# A net above the leaves: driven by a buffer of the tree builder, with room, and only tree buffers or spare leaves on it
proc upper_net {net} {
    set iterm [driver $net]
    if {$iterm eq "" || ![regexp {^(clkbuf_|clk_split_)} [[$iterm getInst] getName]]} {
        return 0
    }
    set loads [loads $net]
    if {[llength $loads] == 0 || [llength $loads] >= 8} {
        return 0
    }
    foreach load $loads {
        if {![regexp {^(clkbuf_|clk_split_|spare_c\d+_clock$|spare_c\d+_leaf$)} [[$load getInst] getName]]} {
            return 0
        }
    }
    return 1
}

proc tree_figures {} {
    lassign [all_sink_times] count earliest mean latest
    set slew 0.0
    foreach pin [sta::all_registers -clock_pins] {
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew ne ""} {
            set slew [expr {max($slew, $pin_slew)}]
        }
    }
    return [format "%d sinks, mean arrival %.4f ns, insertion %.4f ns, skew %.4f ns, worst clock-pin slew %.4f ns" $count \
        $mean $latest [expr {$latest - $earliest}] $slew]
}

estimate_parasitics -placement
puts "spare_leaves: before, [tree_figures] (slow corner, placement estimate)"

# Find the spare leaves under a delay cell
set stuck {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_(clock|leaf)$} [$inst getName]]} {
        continue
    }
    set iterm [driver [[$inst findITerm A] getNet]]
    if {$iterm ne "" && [string match clk_delay_* [[$iterm getInst] getName]]} {
        lappend stuck $inst
    }
}
set uppers {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [upper_net $net]} {
        lappend uppers $net
    }
}
puts "spare_leaves: [llength $stuck] spare leaves under a delay cell, [llength $uppers] nets above the leaves with room"

# Latest core_clk arrival at the outputs of the tree buffers on a net, in ns
proc subtree_arrival {net} {
    estimate_parasitics -placement
    sta::find_timing_cmd 0
    set latest 0.0
    foreach load [loads $net] {
        set inst [$load getInst]
        if {![regexp {^(clkbuf_|clk_split_)} [$inst getName]]} {
            continue
        }
        set time [arrival [get_pins [$inst getName]/X]]
        if {$time ne ""} {
            set latest [expr {max($latest, $time)}]
        }
    }
    return $latest
}

# Move each to the net above the leaves, among the eight nearest, on which its output arrives closest to that of the
# leaf under the delay cell without it, within 0.15 ns and the slew and load limits. Where none serves, take the
# spare leaf down to the smallest buffer that keeps its pins and the delay cell's under the slew target.
set window 0.15
set moved 0
set resized 0
set kept {}
foreach leaf $stuck {
    set pin [$leaf findITerm A]
    set old [$pin getNet]
    set leaf_net [[$leaf findITerm X] getNet]
    set delay_cell [[driver $old] getInst]
    set held [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    $pin disconnect
    set reference [subtree_arrival $old]

    lassign [center $leaf] x y
    set candidates {}
    foreach net $uppers {
        if {[llength [loads $net]] >= 8} {
            continue
        }
        set best 1e30
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] px py
            set best [expr {min($best, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
        }
        lappend candidates [list $best $net]
    }
    set chosen ""
    set chosen_gap $window
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
        lassign $candidate distance net
        $pin connect $net
        estimate_parasitics -placement
        sta::find_timing_cmd 0

        # Skip a net of another clock's tree, where core_clk has no arrival
        set time [arrival [get_pins [$leaf getName]/X]]
        if {$time eq ""} {
            $pin disconnect
            continue
        }
        set gap [expr {abs($time - $reference)}]
        if {$gap < $chosen_gap && [net_fits $net] && [net_fits $leaf_net]} {
            set chosen [list $net $distance]
            set chosen_gap $gap
        }
        $pin disconnect
    }
    if {$chosen ne ""} {
        lassign $chosen net distance
        $pin connect $net
        incr moved
        puts [format "spare_leaves: %s from %s to %s at %.1f um, %.3f ns from the leaf under the delay cell" \
            [$leaf getName] [$delay_cell getName] [[[driver $net] getInst] getName] $distance $chosen_gap]
        $leaf setDoNotTouch $held
        continue
    }

    $pin connect $old
    set master [[$leaf getMaster] getName]
    set fitted ""
    foreach size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
        replace_cell [$leaf getName] $size
        estimate_parasitics -placement
        if {[net_fits $leaf_net] && [net_fits $old]} {
            set fitted $size
            break
        }
    }
    if {$fitted eq ""} {
        replace_cell [$leaf getName] $master
        lappend kept [$leaf getName]
        puts "spare_leaves: [$leaf getName] stays under [$delay_cell getName] as $master, neither a net nearby nor a size serves"
    } else {
        incr resized
        puts "spare_leaves: [$leaf getName] stays under [$delay_cell getName], from $master to $fitted"
    }
    $leaf setDoNotTouch $held
}
estimate_parasitics -placement
puts "spare_leaves: $moved moved and $resized taken down of [llength $stuck], [llength $kept] left as they were; after, [tree_figures]"

# Latest core_clk arrival at the clock pins on a net, in ns, or an empty string
proc pins_arrival {net} {
    set latest ""
    foreach load [loads $net] {
        set time [arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
        if {$time ne ""} {
            set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
        }
    }
    return $latest
}

# Range and mean of the arrival at the clock pins of the logic, spare cells aside
sta::find_timing_cmd 0
set logic_times {}
foreach pin [sta::all_registers -clock_pins] {
    if {[string match spare_c* [get_full_name $pin]]} {
        continue
    }
    set time [arrival $pin]
    if {$time ne ""} {
        lappend logic_times $time
    }
}
set earliest [tcl::mathfunc::min {*}$logic_times]
set latest [tcl::mathfunc::max {*}$logic_times]
set mean [expr {[tcl::mathop::+ {*}$logic_times] / [llength $logic_times]}]
puts [format "spare_leaves: the logic's clock pins from %.4f to %.4f ns, mean %.4f ns" $earliest $latest $mean]

# A spare leaf whose cells the clock reaches outside that range widens the skew for no path, since its cells drive
# nothing yet. Move it to the net above the leaves, among the eight nearest, that brings its cells nearest the range,
# and among those inside it nearest the mean, within the slew and load limits.
proc outside {time} {
    global earliest latest
    expr {max(0.0, $earliest - $time, $time - $latest)}
}
set outliers {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c\d+_(clock|leaf)$} [$inst getName]]} {
        continue
    }
    set time [pins_arrival [[$inst findITerm X] getNet]]
    if {$time ne "" && ($time < $earliest || $time > $latest)} {
        lappend outliers $inst
    }
}
puts "spare_leaves: [llength $outliers] spare leaves whose cells the clock reaches outside that range"
set placed 0
set left {}
foreach leaf $outliers {
    set pin [$leaf findITerm A]
    set old [$pin getNet]
    set leaf_net [[$leaf findITerm X] getNet]
    set held [$leaf isDoNotTouch]
    set before [pins_arrival $leaf_net]
    $leaf setDoNotTouch 0
    $pin disconnect

    lassign [center $leaf] x y
    set candidates {}
    foreach net $uppers {
        if {$net eq $old || [llength [loads $net]] >= 8} {
            continue
        }
        set best 1e30
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] px py
            set best [expr {min($best, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
        }
        lappend candidates [list $best $net]
    }
    set chosen ""
    set chosen_score [list [outside $before] 1e30]
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
        lassign $candidate distance net
        $pin connect $net
        estimate_parasitics -placement
        sta::find_timing_cmd 0
        set time [pins_arrival $leaf_net]
        set fits [expr {$time ne "" && [net_fits $net] && [net_fits $leaf_net]}]
        $pin disconnect
        if {!$fits} {
            continue
        }
        set score [list [outside $time] [expr {abs($time - $mean)}]]
        if {[lindex $score 0] < [lindex $chosen_score 0] - 1e-6 || ([lindex $score 0] < 1e-6 &&
                [lindex $chosen_score 0] < 1e-6 && [lindex $score 1] < [lindex $chosen_score 1])} {
            set chosen [list $net $distance $time]
            set chosen_score $score
        }
    }
    if {$chosen eq ""} {
        $pin connect $old
        lappend left [$leaf getName]
        puts [format "spare_leaves: %s stays on %s, its cells at %.3f ns, no net nearby brings them nearer the range" \
            [$leaf getName] [$old getName] $before]
    } else {
        lassign $chosen net distance time
        $pin connect $net
        incr placed
        puts [format "spare_leaves: %s from %s to %s at %.1f um, its cells from %.3f to %.3f ns" [$leaf getName] \
            [$old getName] [$net getName] $distance $before $time]
    }
    $leaf setDoNotTouch $held
}
estimate_parasitics -placement
puts "spare_leaves: $placed of [llength $outliers] moved nearer the range, [llength $left] left; after, [tree_figures]"
write_db $::env(TO_DB)
