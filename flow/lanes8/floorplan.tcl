# Floorplan of the eight-lane part
source flow/setup.tcl
source flow/libraries.tcl

# Read the netlist in the functional mode
read_verilog $build_dir/1_synth.v
link_design $design
read_sdc constraints/func.sdc

source flow/scan_replace.tcl

# Size the core from the cell area with scan flops and the macro area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set side [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]

# Round the side to the nearest common multiple of site width and row height, 30.24 um
set site_nm [expr {round($site_width * 1000)}]
set row_nm [expr {round($row_height * 1000)}]
set gcd_a $site_nm
set gcd_b $row_nm
while {$gcd_b != 0} {
    lassign [list $gcd_b [expr {$gcd_a % $gcd_b}]] gcd_a gcd_b
}
set square_pitch [expr {$site_nm / $gcd_a * $row_nm / 1000.0}]
set core_width [expr {round($side / $square_pitch) * $square_pitch}]
set core_height $core_width

# Grow the die a micron at a time until the core, centered and rounded down to the row and site grid, keeps the seal
# ring, bond pad, pad and core ring on every side. The six-lane rule of core plus twice that depth leaves the south
# and west sides short once the rounding takes a fraction of a micron.
set pad_depth [expr {$sealring_offset + $bondpad_size + $pad_height}]
set margin [expr {$pad_depth + $ring_clearance}]
set die_side [expr {ceil($core_width + 2 * $margin)}]
proc core_origin {die_side core_width} {
    global site_width row_height
    return [list [expr {floor(($die_side - $core_width) / 2 / $site_width) * $site_width}] \
        [expr {floor(($die_side - $core_width) / 2 / $row_height) * $row_height}]]
}
while 1 {
    lassign [core_origin $die_side $core_width] core_x core_y
    if {min($core_x, $core_y, $die_side - $core_x - $core_width, $die_side - $core_y - $core_width) >= $margin - 1e-6} {
        break
    }
    set die_side [expr {$die_side + 1}]
}

# Keep at least the full west and east pad rows
source flow/lanes8/pad_slots.tcl
set row_need [expr {ceil(2 * $pad_depth + 20 * $pad_width + $io_gap)}]
if {$row_need > $die_side} {
    set die_side $row_need
    lassign [core_origin $die_side $core_width] core_x core_y
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um at (%.2f, %.2f), die %.0f um, pad pitch %.2f um" \
    $cell_area $macro_area $core_width $core_height $core_x $core_y $die_side [slot_pitch]]

# Put Metal1 to Metal5 tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/macros.tcl
source flow/pads.tcl
source flow/regions.tcl

# Spread the tie cells over their loads, holding the revision ties, which the repair would replace by one renamed tie
# a load. Release them before the grid's global_connect, which skips held cells without a warning.
set revision_ties [lmap inst [$block getInsts] { expr {[string match u_core.u_tap.u_rev.u_ver* [$inst getName]] ? $inst : [continue]} }]
if {[llength $revision_ties] != 8} {
    error "expected 8 revision tie cells, found [llength $revision_ties]"
}
foreach inst $revision_ties {
    $inst setDoNotTouch 1
}
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie_low /]] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */[join $tie_high /]] 0]
foreach inst $revision_ties {
    $inst setDoNotTouch 0
}

source flow/pdn.tcl

write_db $build_dir/2_floorplan.odb
