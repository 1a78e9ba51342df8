# TAP reset tree

# The placement repairs build this tree as a chain of fanout buffers four or five deep, too slow for the reset bound
# into the TAP. Rebuild it as two levels: the reset gate and its inverter, copied so that no pin drives more than
# eight loads, and one buf_8 for each group of up to eight sinks, the groups cut by position.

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
set dbu [$block getDbUnitsPerMicron]

set root_net [$block findNet u_core.tap_pin_rst_n]
if {$root_net eq "NULL"} {
    error "reset_tree: no net u_core.tap_pin_rst_n"
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "reset_tree: net [$net getName] has no driver"
}
set gate [[driver $root_net] getInst]
if {![string match sg13g2_inv_* [[$gate getMaster] getName]]} {
    error "reset_tree: [$gate getName] drives u_core.tap_pin_rst_n with [[$gate getMaster] getName], expected an inverter"
}

# Walk the buffers below the gate to the sinks
set buffers {}
set sinks {}
set queue [list $root_net]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
            lappend queue [[$inst findITerm X] getNet]
        } else {
            lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
}

# Worst slack from rst_n into the tree's sinks on the placement estimate
proc tree_slack {} {
    global sinks
    estimate_parasitics -placement
    set worst ""
    foreach sink $sinks {
        set slack [get_property [get_pins [join $sink /]] slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}
set before [tree_slack]
puts [format "reset_tree: %s (%s) drives %d sinks through %d buffers, worst slack %.3f ns (slow corner, estimate)" \
    [$gate getName] [[$gate getMaster] getName] [llength $sinks] [llength $buffers] $before]

if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
}
set root_net [[$gate findITerm Y] getNet]

# Cut the sinks into groups of at most eight by position, halving along the longer side of each set
proc sink_xy {sink} {
    set iterm [[[ord::get_db_block] findInst [lindex $sink 0]] findITerm [lindex $sink 1]]
    lassign [$iterm getAvgXY] - x y
    return [list $x $y]
}
proc cut {sinks groups} {
    if {$groups <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex [sink_xy $sink] 0}]
    set ys [lmap sink $sinks {lindex [sink_xy $sink] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex [sink_xy $a] $axis] - [lindex [sink_xy $b] $axis]}
    }} $axis] $sinks]
    set first_groups [expr {($groups + 1) / 2}]
    set first [expr {int(round(double([llength $sinks]) * $first_groups / $groups))}]
    return [concat [cut [lrange $sorted 0 [expr {$first - 1}]] $first_groups] \
        [cut [lrange $sorted $first end] [expr {$groups - $first_groups}]]]
}
set group_count [expr {([llength $sinks] + 7) / 8}]
set gate_count [expr {($group_count + 7) / 8}]
set groups [cut $sinks $group_count]

proc centroid {points} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {double([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]) / [llength $points] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]) / [llength $points] / $dbu}]
    return [list $x $y]
}

# One buf_8 a group at the group's middle
set index 0
set group_buffers {}
foreach group $groups {
    set name reset_tap_buf_[incr index]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$root_net getName] \
        -load_pins [lmap sink $group {get_pins [join $sink /]}] -buffer_name $name -net_name ${name}_net \
        -location [centroid [lmap sink $group {sink_xy $sink}]]
    # The buffer's name may carry a number that insert_buffer appends, so find it as the driver of a group's sink
    set sink [lindex $group 0]
    set buffer [[driver [[[$block findInst [lindex $sink 0]] findITerm [lindex $sink 1]] getNet]] getInst]
    lappend group_buffers [list $buffer [centroid [lmap sink $group {sink_xy $sink}]]]
}

# The gate's inverter and its clones, each driving consecutive groups, which the cut keeps side by side
replace_cell [$gate getName] sg13g2_inv_8
set input_net [[$gate findITerm A] getNet]
set nand [[driver $input_net] getInst]
set per_gate [expr {($group_count + $gate_count - 1) / $gate_count}]
for {set g 0} {$g < $gate_count} {incr g} {
    set share [lrange $group_buffers [expr {$g * $per_gate}] [expr {($g + 1) * $per_gate - 1}]]
    if {$g == 0} {
        set inst $gate
    } else {
        # A copy of the reset gate for each inverter, since the gate's largest size is slow into two inverters
        set copy [odb::dbInst_create $block [$nand getMaster] reset_tap_nand_$g]
        foreach iterm [$nand getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set copy_net [odb::dbNet_create $block reset_tap_nand_${g}_net]
        [$copy findITerm Y] connect $copy_net
        lassign [$nand getLocation] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set inst [odb::dbInst_create $block [$gate getMaster] reset_tap_inv_$g]
        [$inst findITerm A] connect $copy_net
        set net [odb::dbNet_create $block reset_tap_inv_${g}_net]
        [$inst findITerm Y] connect $net
        foreach entry $share {
            set pin [[lindex $entry 0] findITerm A]
            $pin disconnect
            $pin connect $net
        }
    }
    # Beside the reset gate, so that the gate drives a short net and each inverter the wires to its buffers
    lassign [$nand getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement

set after [tree_slack]
puts [format "reset_tree: %d buffers taken out; %d groups of at most 8 sinks under %d inverters; worst slack %.3f ns\
    (before %.3f ns)" [llength $buffers] $group_count $gate_count $after $before]
write_db $::env(TO_DB)
