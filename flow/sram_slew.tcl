# SRAM-input slew rule of the hold, drive and final SRAM drive stages
#
# A stage that routes nets again after an SRAM input was judged can lengthen that input's wire and move the metal
# fill beside it: on the eight-lane part, the second drive stage's detailed routing moved SRAM inputs that it did not
# touch by up to 0.081 ns of slew at the slow corner (13.6% of the 0.5952 ns limit). So the rule takes every SRAM input
# whose slew reaches 80% of its own Liberty limit, read on an extraction with the metal fill of the GDS grounded.

# Fraction of its limit at which an SRAM input is given a strong buffer
set sram_slew_fraction 0.8

# Each SRAM input's max_transition from the slow Liberty of its master, as a dict of master -> pin -> limit. A bus
# gives its limit to each bit.
proc sram_slew_limits {} {
    global sram_masters sram_dir sram_corner
    set limits {}
    foreach master $sram_masters {
        set path $sram_dir/lib/${master}_$sram_corner(slow).lib
        set stream [open $path]
        set name ""
        set count 0
        while {[gets $stream line] >= 0} {
            if {[regexp {^\s*(pin|bus)\s*\(\s*([A-Za-z0-9_]+)(\[[0-9]+\])?\s*\)} $line -> kind base bit]} {
                set name $base
            } elseif {[regexp {^\s*max_transition\s*:\s*"?([0-9.]+)"?\s*;} $line -> limit] && $name ne ""} {
                dict set limits $master $name $limit
                incr count
            }
        }
        close $stream
        if {$count == 0} {
            error "sram_slew: no max_transition read from $path"
        }
    }
    return $limits
}

# The SRAM inputs at or over the fraction of their limit on the timing as loaded, grouped by net and SRAM: a list of
# {net_name sram_name driver_iterm {load_iterm ...} worst_slew worst_limit}. Every SRAM input that reaches the fraction
# joins its group with the other inputs of the same SRAM on that net.
proc sram_slew_groups {fraction} {
    set limits [sram_slew_limits]
    set block [ord::get_db_block]
    set groups {}
    set judged 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![dict exists $limits $master]} {
            error "sram_slew: no Liberty limits for $master"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set port [[$iterm getMTerm] getName]
            regsub {\[[0-9]+\]$} $port {} base
            if {![dict exists $limits $master $base]} {
                error "sram_slew: no Liberty limit for $master/$port"
            }
            set limit [dict get $limits $master $base]
            set pin [get_pins [$inst getName]/$port]
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            incr judged
            if {$slew < $fraction * $limit} {
                continue
            }
            set net [$iterm getNet]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver $other
                }
            }
            if {$driver eq "" || ![[[$driver getInst] getMaster] isCore]} {
                continue
            }
            set key [list [$net getName] [$inst getName]]
            if {![dict exists $groups $key]} {
                set loads {}
                foreach other [$net getITerms] {
                    if {[$other isInputSignal] && [$other getInst] eq $inst} {
                        lappend loads $other
                    }
                }
                dict set groups $key [list [$net getName] [$inst getName] $driver $loads $slew $limit]
            } elseif {$slew / $limit > [lindex [dict get $groups $key] 4] / [lindex [dict get $groups $key] 5]} {
                dict set groups $key [lreplace [dict get $groups $key] 4 5 $slew $limit]
            }
        }
    }
    if {$judged == 0} {
        error "sram_slew: no SRAM input judged"
    }
    puts "sram_slew: $judged SRAM inputs judged, [dict size $groups] nets of an SRAM at or over\
        [format %.0f [expr {100 * $fraction}]]% of their slew limit"
    return [dict values $groups]
}

# Put an sg13g2_buf_8 halfway between the driver and the SRAM inputs of each group, taking those inputs, so that the
# driver and the buffer each drive half of the wire. Inputs named in the dict skip (full pin names), which an edit
# of the same stage has moved to another net, are left out. Returns the number of buffers.
proc sram_slew_buffer {groups prefix {skip {}}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    foreach group $groups {
        lassign $group net_name sram driver all_loads slew limit
        set loads {}
        foreach load $all_loads {
            if {![dict exists $skip $sram/[[$load getMTerm] getName]]} {
                lappend loads $load
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        lassign [$driver getAvgXY] - dx dy
        set sx 0
        set sy 0
        set pins {}
        foreach load $loads {
            lassign [$load getAvgXY] - x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
        set n [llength $loads]
        set x [expr {($dx + $sx / double($n)) / 2.0 / $dbu}]
        set y [expr {($dy + $sy / double($n)) / 2.0 / $dbu}]
        set buffer ${prefix}_[incr count]
        set options [list -buffer_cell sg13g2_buf_8 -load_pins $pins -buffer_name $buffer -net_name ${buffer}_net \
            -location [list $x $y]]
        if {$n > 1} {
            lappend options -net $net_name
        }
        insert_buffer {*}$options
        # insert_buffer makes the name unique by a serial, so log the name of the cell that now drives the inputs
        set placed ""
        foreach other [[[lindex $loads 0] getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set placed [[$other getInst] getName]
            }
        }
        puts [format "sram_slew: %s drives %d inputs of %s at %.3f ns (limit %.4f); %s asked at (%.1f, %.1f)" \
            [[$driver getInst] getName] $n $sram $slew $limit $placed $x $y]
    }
    return $count
}
