# Clock leaves of the spare registers

# The spare placement takes any buffer-driven net of register clock pins as a leaf with room for eight sinks, so it
# can hang spares on the tree's delay cells. Move each spare to a leaf of the tree proper whose slew and load at the
# slow corner allow it, or give its cluster a leaf of its own.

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
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set target [expr {[info exists ::env(SLEW_TARGET)] ? $::env(SLEW_TARGET) : 0.120}]
set load_limit [expr {[info exists ::env(LOAD_LIMIT)] ? $::env(LOAD_LIMIT) : 80.0}]
set reach 150.0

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

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            return $iterm
        }
    }
    return ""
}

proc sta_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A leaf of the tree proper: a buffer of the tree builder, its split buffers or a spare cluster's own leaf, whose net
# holds only register clock pins
proc proper_leaf {net} {
    set iterm [driver $net]
    if {$iterm eq ""} {
        return 0
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        ![regexp {^(clkbuf_|clk_split_|spare_c\d+_clock$|spare_c\d+_leaf$)} [$inst getName]]} {
        return 0
    }
    foreach load [loads $net] {
        set master [[$load getInst] getMaster]
        if {![$master isSequential] || [[$load getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return 1
}

# A leaf with room: the slew at each of its pins under the target, and its load at most the load limit (fF)
proc net_fits {net} {
    global target load_limit
    foreach load [loads $net] {
        set slew [get_property [sta_pin $load] slew_max]
        if {$slew ne "" && $slew > $target} {
            return 0
        }
    }
    return [expr {[net_load $net] <= $load_limit}]
}

# Total capacitance of a net at the slow corner, in fF, from the net report
proc net_load {net} {
    sta::redirect_string_begin
    report_net -digits 4 [$net getName]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+([0-9.]+)-?([0-9.]*)} $text - low high]} {
        error "spares_clock: no total capacitance in the report of [$net getName]"
    }
    return [expr {$high eq "" ? $low : $high}]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Worst slew at any register clock pin, for the report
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
puts [format "spares_clock: before, worst clock-pin slew %.4f ns at %s (slow corner, placement estimate)" $worst $name]

# The spare registers and clock gates, and the leaves that they hang on
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
        set iterm [clock_pin $inst]
        if {$iterm ne "" && [$iterm getNet] ne "NULL"} {
            lappend spares $iterm
        }
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [proper_leaf $net]} {
        lappend leaves $net
    }
}

# Take a spare off its leaf where that leaf is no leaf of the tree proper or is over its slew
set moves {}
foreach iterm $spares {
    set net [$iterm getNet]
    set reason ""
    if {![proper_leaf $net]} {
        set reason "[[[driver $net] getInst] getName] ([[[[driver $net] getInst] getMaster] getName]) is no tree leaf"
    } elseif {![net_fits $net]} {
        set reason "leaf [[[driver $net] getInst] getName] is over [format %.3f $target] ns"
    }
    if {$reason ne ""} {
        lappend moves [list $iterm $reason]
    }
}
puts "spares_clock: [llength $spares] spare registers and gates, [llength $leaves] tree leaves,\
    [llength $moves] spares to move"

set moved 0
set failed {}
foreach move $moves {
    lassign $move iterm reason
    set inst [$iterm getInst]
    set old [$iterm getNet]
    # The spare placement holds its cells and their nets; release them for the move and hold them again after it
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
    lassign [center $inst] x y
    # Nearest leaves first, each tried with the spare on it and the estimate read again
    set candidates {}
    foreach net $leaves {
        if {[llength [loads $net]] >= 8} {
            continue
        }
        lassign [center [[driver $net] getInst]] leaf_x leaf_y
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$distance <= $reach} {
            lappend candidates [list $distance $net]
        }
    }
    set placed ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
        lassign $candidate distance net
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
        estimate_parasitics -placement
        if {[net_fits $net]} {
            set placed [format "%s at %.1f um" [[[driver $net] getInst] getName] $distance]
            break
        }
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $net_held
    }
    if {$placed eq ""} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm connect $old
        $old setDoNotTouch $old_held
        lappend failed [$inst getName]
        puts "spares_clock: [$inst getName] finds no leaf within $reach um with room ($reason)"
    } else {
        incr moved
        puts "spares_clock: [$inst getName] from [[[driver $old] getInst] getName] to $placed ($reason)"
    }
    $inst setDoNotTouch $held
}

# A cluster whose spares found no leaf with room gets a buf_8 leaf of its own beside it, driven from the nearest net
# of the tree above the leaves that keeps its slew and load, as the spare placement does for a cluster far from any
# leaf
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
set uppers {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [upper_net $net]} {
        lappend uppers $net
    }
}
set clusters {}
foreach name $failed {
    regexp {^spare_(c\d+)_} $name - cluster
    dict lappend clusters $cluster [$block findInst $name]
}
set new_leaves 0
set leaf_master [$db findMaster sg13g2_buf_8]
dict for {cluster insts} $clusters {
    set points [lmap inst $insts {center $inst}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set candidates {}
    foreach net $uppers {
        set best 1e30
        foreach iterm [$net getITerms] {
            lassign [center [$iterm getInst]] px py
            set best [expr {min($best, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
        }
        lappend candidates [list $best $net]
    }
    set leaf [odb::dbInst_create $block $leaf_master spare_${cluster}_leaf]
    $leaf setLocation [expr {round($x)}] [expr {round($y)}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block spare_${cluster}_leaf_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm X] connect $leaf_net
    foreach inst $insts {
        set iterm [clock_pin $inst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set old [$iterm getNet]
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        $iterm connect $leaf_net
        $inst setDoNotTouch $held
    }
    set placed ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
        lassign $candidate distance net
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$leaf findITerm A] connect $net
        estimate_parasitics -placement
        if {[net_fits $net] && [net_fits $leaf_net]} {
            set placed [format "%s at %.1f um" [[[driver $net] getInst] getName] $distance]
            $net setDoNotTouch $net_held
            break
        }
        [$leaf findITerm A] disconnect
        $net setDoNotTouch $net_held
    }
    if {$placed eq ""} {
        error "spares_clock: no tree net near cluster $cluster keeps its slew with a leaf for [llength $insts] spares"
    }
    $leaf setDoNotTouch 1
    incr new_leaves
    puts "spares_clock: cluster $cluster gets leaf spare_${cluster}_leaf from $placed for [llength $insts] spares"
}
if {$new_leaves > 0} {
    global_connect
    detailed_placement
    check_placement
}
estimate_parasitics -placement

# The slew at every clock pin with the spares hung
set over 0
foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.150} {
        incr over
    }
}
set on_delay 0
foreach iterm $spares {
    if {![proper_leaf [$iterm getNet]]} {
        incr on_delay
    }
}
lassign [worst_clock_pin] worst name
puts [format "spares_clock: %d spares moved, %d new leaves, %d left off a tree leaf; worst clock-pin slew %.4f ns at %s, %d pins over\
    0.150 ns (slow corner, placement estimate)" $moved $new_leaves $on_delay $worst $name $over]
write_db $::env(TO_DB)
