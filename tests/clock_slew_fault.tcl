# Clock tree check fault for the clock-pin slew: one clock leaf of eight sinks taken down to buf_1
source flow/setup.tcl
source flow/libraries.tcl

read_db $build_dir/4_cts.odb
set block [ord::get_db_block]

# The first tree leaf, in name order, that drives eight register clock pins
set leaf ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set sinks 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            incr sinks
        }
    }
    if {$sinks == 8} {
        set leaf $inst
        break
    }
}
if {$leaf eq ""} {
    error "clock_slew_fault: no tree leaf of eight sinks in $build_dir/4_cts.odb"
}
puts "clock_slew_fault: [$leaf getName] taken from [[$leaf getMaster] getName] to sg13g2_buf_1"
$leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
set fault_db [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/layout/clock_slew_fault.odb"}]
write_db $fault_db
