# The core_clk tree as a graph of cells, for tree.tcl and resize.tcl. Needs the design timed with propagated clocks.

set clock_masters {^sg13g2_(buf|inv|dlygate4sd\d|slgcp|lgcp|mux2)_\d+$}

# Latest rising core_clk arrival at a pin, in ns, or "" where core_clk does not reach it
proc arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
            set time [expr {[$path arrival] * 1e9}]
            set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
        }
    }
    $paths finish
    return $latest
}

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Role of a tree cell, from the names that the tree, drive and ECO stages give
proc tree_role {inst children sram} {
    set name [$inst getName]
    if {$sram > 0} {
        return sram_leaf
    }
    switch -glob -- $name {
        clk_trunk_drive* { return trunk }
        clk_*_drive* { return root_drive }
        u_core.u_cg_* { return gate }
        u_core.u_mux_* { return mux }
        clk_split_* { return split }
        clk_delay_* { return delay }
        spare_*_clock { return spare_leaf }
        wire* - max_length* { return repeater }
    }
    if {[string match clkbuf_* $name]} {
        return [expr {$children == 0 ? "leaf" : "upper"}]
    }
    return other
}

# Walk from the core_clk pad through every buffer, gate and mux that passes the clock on
proc tree_walk {} {
    global clock_masters tree_cells tree_role tree_gate tree_depth tree_parent tree_children tree_sinks tree_sram \
        tree_sink_pins
    set block [ord::get_db_block]
    set tree_cells {}
    foreach var {tree_role tree_gate tree_depth tree_parent tree_children tree_sinks tree_sram tree_sink_pins} {
        set $var {}
    }
    set registers {}
    foreach pin [sta::all_registers -clock_pins] {
        dict set registers [sta::sta_to_db_pin $pin] $pin
    }
    set queue [list [list [[[$block findInst u_pad_s_core_clk] findITerm p2c] getNet] pad free 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net parent gate depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $registers $iterm]} {
                set pin [dict get $registers $iterm]
                if {[arrival $pin] ne "" && $parent ne "pad"} {
                    dict lappend tree_sink_pins $parent $pin
                    dict incr tree_sinks $parent
                    if {[[$inst getMaster] isBlock]} {
                        dict incr tree_sram $parent
                    }
                }
                continue
            }
            if {![regexp $clock_masters [[$inst getMaster] getName]]} {
                continue
            }
            # A gate's enable or a mux's select is not the clock path
            set mterm [[$iterm getMTerm] getName]
            if {$mterm in {GATE SCE S}} {
                continue
            }
            set name [$inst getName]
            if {[dict exists $tree_depth $name]} {
                continue
            }
            set out [tree_output $inst]
            if {$out eq "NULL"} {
                continue
            }
            lappend tree_cells $inst
            dict set tree_depth $name [expr {$depth + 1}]
            dict set tree_parent $name $parent
            dict set tree_children $name {}
            dict set tree_sinks $name 0
            dict set tree_sram $name 0
            dict set tree_sink_pins $name {}
            if {$parent ne "pad"} {
                dict lappend tree_children $parent $name
            }
            set child_gate [expr {[regexp {^u_core\.u_cg_(\w+)\.} $name -> g] ? $g : $gate}]
            dict set tree_gate $name $child_gate
            lappend queue [list $out $name $child_gate [expr {$depth + 1}]]
        }
    }
    foreach inst $tree_cells {
        set name [$inst getName]
        dict set tree_role $name [tree_role $inst [llength [dict get $tree_children $name]] [dict get $tree_sram $name]]
    }
}

# Arrivals and worst slew at the sinks that a tree cell drives directly
proc sink_times {inst} {
    global tree_sink_pins
    sta::find_timing_cmd 0
    set pins [dict get $tree_sink_pins [$inst getName]]
    if {![llength $pins]} {
        return {0 0 0 0 0}
    }
    set times [lmap pin $pins {arrival $pin}]
    set slews [lmap pin $pins {expr {[get_property $pin slew_max] * 1.0}}]
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times] \
        [tcl::mathfunc::max {*}$slews]]
}

proc all_sink_times {} {
    sta::find_timing_cmd 0
    set times {}
    foreach pin [sta::all_registers -clock_pins] {
        set time [arrival $pin]
        if {$time ne ""} {
            lappend times $time
        }
    }
    return [list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

proc output_slew {inst} {
    set out [tree_output $inst]
    foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
        }
    }
    return 0
}

# Pin and wire capacitance of a net in fF, the larger of rise and fall, as the timer reports them
proc net_caps {net} {
    set file [file join [pwd] [string cat $::build_dir /eco2_report_net.txt]]
    sta::redirect_file_begin $file
    report_net -digits 5 [$net getName]
    sta::redirect_file_end
    set report [exec cat $file]
    file delete $file
    set number {[0-9.]+(?:e[-+]?\d+)?}
    foreach kind {Pin Wire} {
        if {![regexp "$kind capacitance:\\s+($number)(?:-($number))?" $report - low high]} {
            error "net_caps: no $kind capacitance for [$net getName] in '$report'"
        }
        set [string tolower $kind] [expr {$high eq "" ? $low : $high}]
    }
    return [list [expr {$pin * 1000.0}] [expr {$wire * 1000.0}]]
}
