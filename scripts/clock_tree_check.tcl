# Core clock insertion and skew, and the slew at the clock pins. CORNER names the corner (slow unless set); where
# SLEW_LIMIT is set, in ns, a clock pin over it fails the check.
source flow/setup.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

set layout [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build_dir/6_final.odb"}]
set insertion_limit 3.5
set skew_limit 0.6
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : ""}]

read_db $layout
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires, or estimate them from placement before routing
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    puts "clock_tree_check: $layout, extracted parasitics"
} else {
    estimate_parasitics -placement
    puts "clock_tree_check: $layout, placement parasitics"
}

# Latest rising core_clk arrival at each clock pin, in ns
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

# Name each sink's branch after the clock gate above it
proc gate_of {iterm} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return free
        }
        set inst [$driver getInst]
        if {[regexp {^u_core\.u_cg_(\w+)\.} [$inst getName] -> gate]} {
            return $gate
        }
        set iterm ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] ne "POWER"} {
                set iterm $input
                break
            }
        }
        if {$iterm eq ""} {
            return free
        }
    }
    return free
}

sta::worst_slack_cmd max
set times {}
set slews {}
set ranked {}
foreach pin [sta::all_registers -clock_pins] {
    set time [arrival $pin]
    if {$time eq ""} {
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set branch [gate_of $iterm]
    dict lappend times $branch $time
    dict lappend times all $time
    lappend ranked [list $time [get_full_name $pin]]
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
set slews [lsort -real -index 0 $slews]

# Report each branch and judge the tree as a whole
if {![dict exists $times all] || [llength [dict get $times all]] < 100} {
    puts "clock_tree_check: FAIL, core_clk reaches no clock pins in $layout"
    exit 1
}
puts [format "%-8s %6s %9s %9s %9s" branch sinks earliest mean latest]
dict for {branch values} $times {
    puts [format "%-8s %6d %9.3f %9.3f %9.3f" $branch [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
set all [dict get $times all]
set ranked [lsort -real -index 0 $ranked]
foreach entry [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
    puts [format "clock_tree_check: %.3f ns at %s" {*}$entry]
}
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
lassign [lindex $slews end] worst_slew worst_pin
puts [format "clock_tree_check: %d sinks, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), clock pin slew up to %.3f ns" \
    [llength $all] $insertion $insertion_limit $skew $skew_limit $worst_slew]
puts [format "clock_tree_check: %s corner, worst clock-pin slew %.4f ns at %s%s" $corner $worst_slew $worst_pin \
    [expr {$slew_limit eq "" ? "" : [format " (limit %.3f)" $slew_limit]}]]
set failed 0
if {$insertion > $insertion_limit || $skew > $skew_limit} {
    puts "clock_tree_check: FAIL, insertion or skew over its limit"
    set failed 1
}
if {$slew_limit ne "" && $worst_slew > $slew_limit} {
    set over 0
    foreach entry $slews {
        if {[lindex $entry 0] > $slew_limit} {
            incr over
        }
    }
    puts [format "clock_tree_check: FAIL, %d clock pins over %.3f ns at the %s corner, worst %.4f ns at %s" $over \
        $slew_limit $corner $worst_slew $worst_pin]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "clock_tree_check: PASS"
