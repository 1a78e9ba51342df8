# Scan-enable timing in test mode
source flow/setup.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set layout [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build_dir/6_final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : \
    "build/signoff/[file tail $build_dir]/parasitics/CORNER.spef"}]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

proc fail {message} {
    global corner
    puts "scan_enable_check: $corner corner FAIL, $message"
    exit 1
}

if {![dict exists $corner_names $corner]} {
    fail "no corner named $corner"
}
if {![file exists $layout]} {
    fail "no database $layout"
}

# Read the kit at one corner and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $layout
puts "scan_enable_check: $layout read at the $corner corner"

# Refuse a layout without a clock tree, whose clock arrivals mean nothing. The kit's fanout limit of 8 holds on a
# built tree.
set root_loads [llength [get_pins -quiet -filter "direction == input" \
    -of_objects [get_nets -of_objects [get_pins u_pad_s_core_clk/p2c]]]]
if {$root_loads > 8} {
    fail "core_clk has no clock tree, $root_loads loads on the net of its pad"
}

# Read the shift mode and lift its case on scan_en alone. The shift and capture modes hold scan_en by case analysis,
# so neither times its change. Shift mode sets the TAP in SCAN and takes adc_frame 10 ns to 20 ns after the rising
# core_clk edge at the pin, with 40 ns to the next edge, as the scan procedure does. Every SE and TE pin then gets a
# setup check at the next edge and a hold check at the same edge. This is a check, not an exception, and the
# sign-off's modes keep their case.
read_sdc constraints/shift.sdc
unset_case_analysis $scan_enable_pin
set_propagated_clock [all_clocks]

# Annotate the sign-off extraction, or estimate the wires of a placed database
if {$parasitics eq "placement"} {
    source $platform_dir/setRC.tcl
    scale_wire_rc $platform_dir $wire_cap_scale
    estimate_parasitics -placement
    set source "placement parasitics"
} else {
    set spef ""
    foreach pattern $parasitics {
        set candidate [string map [list CORNER [dict get $corner_names $corner]] $pattern]
        if {[file exists $candidate]} {
            set spef $candidate
            break
        }
    }
    if {$spef eq ""} {
        fail "no SPEF for this corner in $parasitics"
    }
    if {[file mtime $spef] < [file mtime $layout]} {
        fail "$spef is older than $layout"
    }
    read_spef $spef
    set source "SPEF $spef"
}
puts "scan_enable_check: $source"

# Sort the SE pins of the scan flops and the TE pins of the clock gates (SCE on both kinds)
set expected {}
set flops 0
set gates {}
set tied 0
foreach pin [get_pins -quiet */SCE] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "[get_full_name $pin] is not connected"
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        incr tied
        continue
    }
    dict set expected [get_full_name $pin] $pin
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        lappend gates [$inst getName]
    } else {
        incr flops
    }
}
set roots [lsearch -all -inline -regexp $gates {^u_core\.u_cg_(array|metric|replay|regs|capture)\.}]
puts "scan_enable_check: [dict size $expected] SCE pins on scan_en ($flops scan flops, [llength $gates] clock gates,\
    [llength $roots] of them at the root), $tied tied off"
if {$flops < 100 || [llength $roots] != 5} {
    fail "expected the scan flops and five root clock gates on scan_en"
}

# Time adc_frame to every SCE pin, setup against the next edge and hold against the same one
set pins [dict values $expected]
set worst {}
set drivers {}
foreach delay {max min} {
    set ends [find_timing_paths -from [get_ports adc_frame] -to $pins -path_delay $delay \
        -group_path_count [expr {[llength $pins] + 10}] -endpoint_path_count 1]
    set reached {}
    set least ""
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        if {![dict exists $expected $name] || [dict exists $reached $name]} {
            continue
        }
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "unconstrained path from adc_frame to $name"
        }
        dict set reached $name $slack
        if {$least eq "" || $slack < [lindex $least 0]} {
            set least [list $slack $name $end [get_property $end endpoint]]
        }
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
                dict set drivers [get_full_name $pin] 1
            }
        }
    }
    set missing [expr {[dict size $expected] - [dict size $reached]}]
    if {$missing} {
        set unreached {}
        foreach name [dict keys $expected] {
            if {![dict exists $reached $name]} {
                lappend unreached $name
            }
        }
        fail "$missing SCE pins without a $delay path from adc_frame, first [join [lrange $unreached 0 4] {, }]"
    }
    lassign $least slack name end endpoint
    set points [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    set required [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]
    dict set worst $delay [list $slack $name $arrival $required]
    puts [format "scan_enable_check: %s worst %s margin %.3f ns at %s, arrival %.3f ns, required %.3f ns" $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] $slack $name $arrival $required]
    report_checks -from [get_ports adc_frame] -to $endpoint -path_delay $delay -fields {slew cap fanout} \
        -digits 3
}

# Refuse a tree whose wires the extraction left out
if {$parasitics ne "placement"} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [split [sta::redirect_string_end] \n]
    set counted 0
    set bare {}
    foreach line $report {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
            incr counted
        } elseif {[regexp {^ (\S+)$} $line -> name] && [dict exists $drivers $name]} {
            lappend bare $name
        }
    }
    if {$counted != 2} {
        fail "the annotation report has no count of unannotated drivers"
    }
    if {[llength $bare]} {
        fail "drivers on the scan_en tree without parasitics ([llength $bare]), first [join [lrange $bare 0 4] {, }]"
    }
    puts "scan_enable_check: all [dict size $drivers] drivers on the scan_en paths annotated"
}

# Judge both margins
lassign [dict get $worst max] setup setup_pin
lassign [dict get $worst min] hold hold_pin
puts [format "scan_enable_check: %s corner, %s, %d SCE pins, setup margin %.3f ns at %s, hold margin %.3f ns at %s" \
    $corner $source [dict size $expected] $setup $setup_pin $hold $hold_pin]
if {$setup < 0 || $hold < 0} {
    fail [format "adc_frame misses the scan window, setup margin %.3f ns, hold margin %.3f ns" $setup $hold]
}
puts "scan_enable_check: $corner corner PASS"
