# MISO output path
source flow/setup.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set layout [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build_dir/6_final.odb"}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : \
    "build/signoff/[file tail $build_dir]/parasitics/CORNER.spef"}]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set pad u_pad_n_spi_miso

proc fail {message} {
    global corner
    puts "miso_path_check: $corner corner FAIL, $message"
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
puts "miso_path_check: $layout read at the $corner corner"

# Refuse a layout without a clock tree, whose clock arrivals mean nothing. The kit's fanout limit of 8 holds on a
# built tree.
set root_loads [llength [get_pins -quiet -filter "direction == input" \
    -of_objects [get_nets -of_objects [get_pins u_pad_s_core_clk/p2c]]]]
if {$root_loads > 8} {
    fail "core_clk has no clock tree, $root_loads loads on the net of its pad"
}

# Read the functional mode, whose board load of 5 pF sits on spi_miso
set ::clock_tree_built 1
read_sdc constraints/func.sdc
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
puts "miso_path_check: $source"

# Find the latest path from a register through the pad's data input. The output enable takes its own path, and the
# two-cycle exception of the host pins changes only the required time, so the arrival is read, not the slack.
set data_pin [get_pins -quiet $pad/c2p]
if {![llength $data_pin]} {
    fail "no pin $pad/c2p"
}
set ends [find_timing_paths -through $data_pin -to [get_ports spi_miso] -path_delay max -group_path_count 20 \
    -endpoint_path_count 20]
set latest ""
foreach end $ends {
    set points [get_property $end points]
    set arrival [get_property [lindex $points end] arrival]
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival $end]
    }
}
if {$latest eq ""} {
    fail "no timed path through $pad/c2p to spi_miso"
}
lassign $latest arrival end
set points [get_property $end points]
set output [get_property [lindex $points 0] pin]
set clock_pin ""
foreach pin [get_pins -of_objects [$output instance]] {
    if {[get_property $pin is_register_clock]} {
        set clock_pin $pin
    }
}
if {$clock_pin eq ""} {
    fail "the latest path to spi_miso starts at [get_full_name $output], not at a register"
}
set register [get_full_name [$output instance]]

# Take the latest rising core_clk arrival at the register
set clock_arrival ""
set paths [[lindex [$clock_pin vertices] 0] path_iterator rise max]
while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} {
        set time [sta::time_sta_ui [$path arrival]]
        set clock_arrival [expr {$clock_arrival eq "" ? $time : max($clock_arrival, $time)}]
    }
}
$paths finish
if {$clock_arrival eq ""} {
    fail "no propagated core_clk arrival at [get_full_name $clock_pin]"
}

# Split the path at the register output and at the pad input
set output_arrival [get_property [lindex $points 0] arrival]
set pad_arrival ""
foreach point $points {
    if {[get_full_name [get_property $point pin]] eq "$pad/c2p"} {
        set pad_arrival [get_property $point arrival]
    }
}
if {$pad_arrival eq ""} {
    fail "the path from $register does not pass $pad/c2p"
}

# Refuse a path whose wires the extraction left out
if {$parasitics ne "placement"} {
    set drivers {}
    foreach point $points {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[get_property $pin direction] eq "output" && ![llength [get_ports -quiet $name]]} {
            lappend drivers $name
        }
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [split [sta::redirect_string_end] \n]
    set counted 0
    set bare {}
    foreach line $report {
        if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
            incr counted
        } elseif {[regexp {^ (\S+)$} $line -> name] && $name in $drivers} {
            lappend bare $name
        }
    }
    if {$counted != 2} {
        fail "the annotation report has no count of unannotated drivers"
    }
    if {[llength $bare]} {
        fail "drivers on the MISO path without parasitics: [join $bare {, }]"
    }
    puts "miso_path_check: all [llength $drivers] drivers on the MISO path annotated"
}

# Count from the mean clock arrival at the registers, from which the interface's MISO timing is derived
set mean [mean_clock_arrival core_clk]
if {$mean <= 0.0} {
    fail "no propagated core_clk arrival at the registers"
}
set delay [expr {$arrival - $mean}]

# Allow the 6.7 ns that the interface's 35 ns from a falling SCLK edge leaves after the two synchronizer stages and
# the MISO register's own edge
set limit 6.7
report_checks -through $data_pin -to [get_ports spi_miso] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
puts [format "miso_path_check: %s clock %.3f ns (mean %.3f ns), clock to output %.3f ns, wire and gates %.3f ns,\
    pad into the board load %.3f ns" $register $clock_arrival $mean [expr {$output_arrival - $clock_arrival}] \
    [expr {$pad_arrival - $output_arrival}] [expr {$arrival - $pad_arrival}]]
puts [format "miso_path_check: %s corner, %s, MISO path %.3f ns from the mean clock arrival (limit %.2f ns), register\
    %s at %+.3f ns" $corner $source $delay $limit $register [expr {$clock_arrival - $mean}]]
if {$delay > $limit} {
    fail [format "the MISO path takes %.3f ns, over %.2f ns" $delay $limit]
}
puts "miso_path_check: $corner corner PASS"
