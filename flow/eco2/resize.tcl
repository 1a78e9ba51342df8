# Power recovery by resizing in place
source flow/setup.tcl

# Time the slow corner on release 1.1's extraction with its fill grounded, as the reset bounds are judged
set corner slow
source flow/eco2/load.tcl

# Size the clock in functional mode, where the adc_clk side runs on its own clock, and the logic in capture mode,
# where the ADC side runs on core_clk
set step $::env(STEP)
read_sdc constraints/[expr {$step eq "clock" ? "func" : "capture"}].sdc
set_propagated_clock [all_clocks]
source flow/eco2/clock_net.tcl
set block [ord::get_db_block]
set report [open $::env(REPORT) [expr {$step eq "clock" ? "w" : "a"}]]
if {$step eq "clock"} {
    puts $report [join {step instance from to} \t]
}

sta::worst_slack_cmd max
tree_walk
lassign [all_sink_times] count earliest mean_before latest
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "eco2_resize: %s mode, %d core_clk sinks, mean arrival %.4f ns, skew %.4f ns, worst setup slack %.3f ns" \
    [expr {$step eq "clock" ? "func" : "capture"}] $count $mean_before [expr {$latest - $earliest}] $setup_before]

if {$step eq "clock"} {

# Clock leaves
# Every leaf first takes a buf_8, which unloads its parent and hastens its siblings as much as its own stage slows.
# A leaf whose sinks then arrive later than at the start goes back up, and the rest go down further, one leaf at a
# time, as long as their sinks' latest arrival stays at or before the start's and their slew within the limit.
# Parents keep their size. Leaves of the spare cells and of the SRAM clock nets keep their size, as do the adc_clk
# leaves, which core_clk does not reach in this mode.
set leaf_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set slew_limit [expr {[info exists ::env(LEAF_SLEW_LIMIT)] ? $::env(LEAF_SLEW_LIMIT) : 0.15}]
set tolerance [expr {[info exists ::env(LEAF_TOLERANCE)] ? $::env(LEAF_TOLERANCE) : 0.0}]
set leaf_insts {}
foreach inst $tree_cells {
    set name [$inst getName]
    if {[dict get $tree_role $name] eq "leaf" && [dict get $tree_sinks $name] > 0} {
        lappend leaf_insts $inst
    }
}

proc size_of {inst} {
    return [[$inst getMaster] getName]
}

proc resize {inst step} {
    global leaf_sizes
    set index [expr {[lsearch $leaf_sizes [size_of $inst]] + $step}]
    replace_cell [get_cells [$inst getName]] [lindex $leaf_sizes $index]
}

# Lateness of a leaf's sinks against the start, or 1 ns over the slew limit
proc lateness {inst} {
    global start tolerance
    lassign [dict get $start [$inst getName]] - start_latest limit
    lassign [sink_times $inst] - - - latest slew
    return [expr {$slew > $limit ? 1.0 : $latest - $start_latest - $tolerance}]
}

set start {}
foreach inst $leaf_insts {
    lassign [sink_times $inst] - - - latest slew
    dict set start [$inst getName] [list [size_of $inst] $latest [expr {max($slew_limit, $slew)}]]
}
foreach inst $leaf_insts {
    if {[size_of $inst] eq "sg13g2_buf_16"} {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_8
    }
}
for {set pass 1} {$pass <= 4} {incr pass} {
    set late 0
    foreach inst $leaf_insts {
        if {[lateness $inst] > 0 && [size_of $inst] ne [lindex [dict get $start [$inst getName]] 0]} {
            resize $inst 1
            incr late
        }
    }
    set smaller 0
    foreach inst $leaf_insts {
        while {[size_of $inst] ne [lindex $leaf_sizes 0]} {
            resize $inst -1
            if {[lateness $inst] > 0} {
                resize $inst 1
                break
            }
            incr smaller
        }
    }
    puts "eco2_resize: leaf pass $pass, $late leaves up a size, $smaller steps down"
    if {$late == 0 && $smaller == 0} {
        break
    }
}
set leaves 0
set resized 0
set by_size {}
foreach inst $leaf_insts {
    set name [$inst getName]
    set master [lindex [dict get $start $name] 0]
    incr leaves
    if {[size_of $inst] ne $master} {
        incr resized
        puts $report [join [list leaf $name $master [size_of $inst]] \t]
    }
    dict incr by_size [size_of $inst]
}
lassign [all_sink_times] count earliest mean latest
puts [format "eco2_resize: %d of %d leaves resized (%s), mean arrival %.4f ns (%+.4f), skew %.4f ns" $resized \
    $leaves [join [lmap {size number} $by_size {string cat "$number $size"}] ", "] $mean [expr {$mean - $mean_before}] \
    [expr {$latest - $earliest}]]

# Dummy loads
# The tree builder hung buffers and inverters with open outputs on early branches to slow them. Their input load is
# what balances the tree, and their internal power is spent for nothing, so each goes to the smallest cell of its
# kind. Their branches then arrive a little earlier, which the mean arrival allows.
set dummies 0
set dummy_sizes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkload* [$inst getName]] || ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master - base drive]} {
        continue
    }
    if {$drive > 1} {
        replace_cell [get_cells [$inst getName]] ${base}_1
        puts $report [join [list dummy [$inst getName] $master ${base}_1] \t]
        incr dummies
        dict incr dummy_sizes $master
    }
}
lassign [all_sink_times] count earliest mean latest
puts [format "eco2_resize: %d dummy loads down to drive 1 (%s), mean arrival %.4f ns (%+.4f), skew %.4f ns" $dummies \
    [join [lmap {size number} $dummy_sizes {string cat "$number $size"}] ", "] $mean [expr {$mean - $mean_before}] \
    [expr {$latest - $earliest}]]

} else {

# Logic
# A gate with setup slack to spare goes down one drive strength at a time while every path through its output keeps
# the margin, its load stays within 90% of its capacitance limit and its loads' slew within 90% of theirs. Held as
# they are: the clock network, registers, latches, ties, spares, the buffers that the drive, hold and ECO stages added
# (drive, load-drive, clock-drive, hold and SRAM output buffers, and the repair buffers of the ECO rounds), which are
# sized for slew, and every gate on a net into or out of a macro pin. Those nets keep their routes, since the diodes
# beside their gates were placed for them.
set margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0.3}]
set held_names {^(drive_|load_drive_|clk_drive_|hold|sram_out_|load_slew|max_cap|rebuffer|split|spare_|eco1_|clkbuf_|clkload|clk_|wire|max_length|u_pad_)}
set held_masters {^sg13g2_(sdfrbp|sdfbbp|dfrbp|dllr|dlhr|dlhq|dlygate|tie|slgcp|lgcp|antenna|fill|decap|ebufn|einvn)}
set max_cap {}
set lib [open $cell_lib(slow)]
set cell ""
while {[gets $lib line] >= 0} {
    if {[regexp {^\s*cell \((\w+)\)} $line - cell]} {
        continue
    }
    if {$cell ne "" && ![dict exists $max_cap $cell] && [regexp {max_capacitance : ([0-9.]+)} $line - cap]} {
        dict set max_cap $cell [expr {$cap * 1000.0}]
    }
}
close $lib
set slew_cap [expr {0.9 * 2.5074}]

proc smaller {master} {
    global max_cap
    if {![regexp {^(sg13g2_\w+)_(\d+)$} $master - base drive]} {
        return ""
    }
    for {set next [expr {$drive / 2}]} {$next >= 1} {set next [expr {$next / 2}]} {
        if {[dict exists $max_cap ${base}_$next]} {
            return ${base}_$next
        }
    }
    return ""
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# Whether a downsized gate keeps the margin and the electrical limits
proc fits {inst} {
    global margin max_cap slew_cap
    set output [output_pin $inst]
    set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
    sta::find_timing_cmd 0
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack == "INF"} {
        return 0
    }
    if {$slack < $margin} {
        return 0
    }
    lassign [net_caps [$output getNet]] pin_cap wire_cap
    if {$pin_cap + $wire_cap > 0.9 * [dict get $max_cap [[$inst getMaster] getName]]} {
        return 0
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
            if {$slew > $slew_cap} {
                return 0
            }
        }
    }
    return 1
}

set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp $held_names $name] || [regexp $held_masters $master] || [smaller $master] eq ""} {
        continue
    }
    set output [output_pin $inst]
    if {$output eq "" || [dict exists $tree_depth $name]} {
        continue
    }
    set on_macro 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                set on_macro 1
            }
        }
    }
    if {$on_macro} {
        continue
    }
    set slack [get_property [get_pins $name/[[$output getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack != "INF" && $slack >= $margin} {
        lappend candidates [list $slack $inst]
    }
}
puts "eco2_resize: [llength $candidates] candidate gates, slack of the first [lindex [lsort -real -index 0 $candidates] 0 0] ns"
set logic 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $entry 1]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set current $master
    while {[set next [smaller $current]] ne ""} {
        replace_cell [get_cells $name] $next
        if {![fits $inst]} {
            replace_cell [get_cells $name] $current
            break
        }
        set current $next
    }
    if {$current ne $master} {
        incr logic
        puts $report [join [list logic $name $master $current] \t]
    }
}
puts [format "eco2_resize: %d of %d candidate gates downsized with a %.2f ns setup margin" $logic [llength $candidates] \
    $margin]

# Revision
# Version bit 0 moves from its tie-low cell to the tie-high cell beside it
set tap_rev u_core.u_tap.u_rev
set low [[$block findInst $tap_rev.u_ver0_lo] findITerm L_LO]
set high [[$block findInst $tap_rev.u_ver0_hi] findITerm L_HI]
set net [$low getNet]
if {$net eq "NULL" || [$high getNet] ne "NULL"} {
    puts "eco2_resize: FAIL, version bit 0 is not on its tie-low cell"
    exit 1
}
set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
$low disconnect
$high connect $net
puts "eco2_resize: version bit 0 moved to $tap_rev.u_ver0_hi, [llength $loads] loads"
puts $report [join [list revision [$net getName] $tap_rev.u_ver0_lo $tap_rev.u_ver0_hi] \t]

lassign [all_sink_times] count earliest mean latest
puts [format "eco2_resize: mean arrival %.4f ns (%+.4f), skew %.4f ns" $mean [expr {$mean - $mean_before}] \
    [expr {$latest - $earliest}]]
}
close $report
write_db $::env(TO_DB)
