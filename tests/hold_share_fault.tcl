# Hold share check fault: too many hold buffers
source flow/setup.tcl

read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]

# Add unconnected delay cells under hold buffer names until they exceed a tenth of the cell area
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    }
}
set count [expr {int(0.1 * $cell_area / ([$master getWidth] * [$master getHeight] / double($dbu) / $dbu)) + 1}]
for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master hold[expr {900000 + $index}]
}
puts "hold_share_fault: added $count delay cells named as hold buffers"
set fault_db [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/layout/hold_share_fault.odb"}]
write_db $fault_db
