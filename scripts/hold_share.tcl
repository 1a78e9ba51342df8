# Hold buffer share of cell area
source flow/setup.tcl

set layout [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build_dir/6_final.odb"}]
set share_limit 8.0

read_db $layout
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the logic cells, leaving out fill and diodes, and the buffers that hold repair named hold<N> and that the
# eco2 repair named eco2_hold_<mode>_<N>
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(hold\d+|eco2_hold_\w+_\d+)$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
}

if {$cell_area == 0.0} {
    puts "hold_share: FAIL, no cells in $layout"
    exit 1
}
dict for {master count} $hold_masters {
    puts [format "hold_share: %5d x %s" $count $master]
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_share: %s, %d hold buffers, %.0f of %.0f um2, %.2f%% of cell area (limit %.1f%%)" \
    $layout $hold_count $hold_area $cell_area $share $share_limit]
if {$share >= $share_limit} {
    puts "hold_share: FAIL"
    exit 1
}
puts "hold_share: PASS"
