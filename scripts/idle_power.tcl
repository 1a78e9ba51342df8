# Idle and full-load power
source flow/setup.tcl

set database $::env(POWER_DB)
set scope $::env(POWER_SCOPE)
set limit_pct $::env(POWER_LIMIT_PCT)

# Read the typical corner and the routed database
foreach lib [corner_libs typ] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed < 1000} {
    puts "idle_power: FAIL, $database has $routed routed nets, so there is nothing to extract"
    exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
puts "idle_power: $database, parasitics extracted on $routed routed nets"

# Name a clock-tree cell's branch after the gate, multiplexer or clock pad above it
proc clock_branch {name} {
    set inst [$::block findInst $name]
    for {set depth 0} {$depth < 40 && $inst ne "NULL"} {incr depth} {
        set name [$inst getName]
        if {[regexp {^u_core\.u_(cg|mux)_(\w+)\.} $name -> kind branch]} {
            return $branch
        }
        if {[regexp {^u_pad_\w_(\w+)$} $name -> pad]} {
            return $pad
        }
        set driver NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set driver [[$iterm getNet] getFirstOutput]
                break
            }
        }
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
    return unknown
}

# Sort every cell into a report group by its name
proc group_of {name} {
    if {[regexp {^(u_core\.[^.]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(clkbuf|clkload|clk_delay)} $name]} {
        return "clock tree, [clock_branch $name]"
    }
    if {[regexp {^hold} $name]} {
        return "hold buffers"
    }
    if {[regexp {^(fanout|wire|load_slew|rebuffer|max_length)} $name]} {
        return "repair buffers"
    }
    if {[regexp {^u_core\.} $name]} {
        return "u_core"
    }
    return "other"
}

set cells {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(RM_|sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|sg13g2_fill_|bondpad)} $master]} {
        continue
    }
    lappend cells [list $inst [group_of [get_full_name $inst]]]
}
puts "idle_power: [llength $cells] standard cells outside the SRAMs and pads"
set pins [llength [get_pins -hierarchical *]]

# Read one window's activity and total its power
proc measure {run vcd} {
    global scope cells pins
    puts "idle_power: reading the $run activity from $vcd"
    sta::redirect_string_begin
    read_vcd -scope $scope $vcd
    set log [sta::redirect_string_end]
    if {![regexp {Annotated (\d+) pin activities} $log -> annotated]} {
        puts "idle_power: FAIL, read_vcd gave no count for $vcd"
        exit 1
    }
    if {$annotated < 0.99 * $pins} {
        puts "idle_power: FAIL, $vcd annotates $annotated of $pins pins, so its scope does not match $scope"
        exit 1
    }
    set scene [sta::cmd_scene]
    set powers [sta::design_power $scene]
    lassign [lmap index {3 7 11 15 19 23} { expr {[lindex $powers $index] * 1e3} }] \
        total sequential combinational clock macro pad
    set standard [expr {$sequential + $combinational + $clock}]
    puts [format "idle_power: %-4s %d pins annotated, standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), SRAMs %.3f mW, pads %.3f mW" \
        $run $annotated $standard $sequential $combinational $clock $macro $pad]
    set groups [dict create]
    foreach entry $cells {
        lassign $entry inst group
        set power [expr {[lindex [sta::instance_power $inst $scene] 3] * 1e3}]
        if {[dict exists $groups $group]} {
            set power [expr {$power + [dict get $groups $group]}]
        }
        dict set groups $group $power
    }
    return [list $standard $groups]
}

lassign [measure load $::env(LOAD_VCD)] load_power load_groups
lassign [measure idle $::env(IDLE_VCD)] idle_power idle_groups

# Rank the idle consumers
puts [format "idle_power: %-24s %10s %10s %8s" group "idle mW" "load mW" "idle %"]
set ranked [lsort -real -decreasing -stride 2 -index 1 $idle_groups]
foreach {group power} $ranked {
    set load [dict get $load_groups $group]
    puts [format "idle_power: %-24s %10.3f %10.3f %8.1f" $group $power $load \
        [expr {$load > 0 ? 100.0 * $power / $load : 0.0}]]
}

# Judge the ratio
if {$load_power <= 0.0} {
    puts "idle_power: FAIL, no full-load power"
    exit 1
}
set ratio [expr {100.0 * $idle_power / $load_power}]
puts [format "idle_power: full load %.3f mW, idle %.3f mW, ratio %.1f%% (limit %s%%)" \
    $load_power $idle_power $ratio $limit_pct]
if {$ratio > $limit_pct} {
    puts "idle_power: FAIL"
    exit 1
}
puts "idle_power: PASS"
