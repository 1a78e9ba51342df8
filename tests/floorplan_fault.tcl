# Moved macro fault

# Push u_pkt_a0 10 um north, so that it crosses the core's top edge as in the unfixed plan
read_db [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/pdet"}]/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_pkt_a0.u_mem [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 10 * [$block getDefUnits]}]
        $inst setPlacementStatus FIRM
        puts "floorplan_fault: moved [$inst getName] from y [expr {$y / 1000.0}] um to [expr {$y / 1000.0 + 10}] um"
    }
}
# Push one west pad of the eight-lane part 5 um off its slot as well
if {[info exists ::env(PART)] && $::env(PART) eq "lanes8"} {
    set pad [$block findInst u_pad_w_adc_data_3]
    lassign [$pad getLocation] x y
    $pad setPlacementStatus PLACED
    $pad setLocation $x [expr {$y + 5 * [$block getDefUnits]}]
    $pad setPlacementStatus FIRM
    puts "floorplan_fault: moved [$pad getName] 5 um north"
}
write_db [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/flow/floorplan_fault.odb"}]
