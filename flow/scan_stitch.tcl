# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Name each flop's clock branch after the cell that drives its clock net
set branch_order {u_core.u_mux_adc.u_cell free u_core.u_cg_capture.u_cell u_core.u_cg_regs.u_cell u_core.u_cg_array.u_cell
    u_core.u_cg_metric.u_cell u_core.u_cg_replay.u_cell}
set branch_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set driver free
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$driver ni $branch_order} {
        set driver free
    }
    dict lappend branch_flops $driver $inst
}

# Order each branch in rows of 40 um, alternating direction, and join the branches in a fixed order
set band [expr {40 * $dbu}]
set flops {}
foreach branch $branch_order {
    if {![dict exists $branch_flops $branch]} {
        continue
    }
    set keyed {}
    foreach inst [dict get $branch_flops $branch] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst $branch]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend flops [lrange $entry 2 3]
    }
}

proc first_stage {inst} {
    regexp {(\.meta_reg|u_rst_\w+\.stage\\?\[0\\?\]_reg)$} [$inst getName]
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

# Cut the order into chains whose lengths differ by at most one flop
set lockup_master [$db findMaster $lockup_cell]
set tie_master [$db findMaster [lindex $tie_high 0]]
set base [expr {[llength $flops] / $scan_chains}]
set extra [expr {[llength $flops] % $scan_chains}]
set first 0
set lockups 0
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %7s %8s  %-50s %s" chain length lockups first last]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set members [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # Move the last flop that is no synchronizer first stage to the end
    for {set last [expr {$length - 1}]} {[first_stage [lindex $members $last 0]]} {incr last -1} {}
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # Enter from the scan-in pad, which is ADC bit number chain
    set source [[[$block findInst u_pad_w_adc_data_$chain] findITerm p2c] getNet]
    set previous ""
    set chain_lockups 0
    foreach member $members {
        lassign $member inst branch

        # Hold the bit for half a cycle where the chain changes clock branch
        if {$previous ne "" && $branch ne $previous_branch} {
            set name scan_lockup_${chain}_$chain_lockups
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [new_net ${name}_high]
            [$tie findITerm [lindex $tie_high 1]] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set source [new_net ${name}_q]
            [$latch findITerm Q] connect $source
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$previous getLocation]
                $cell setPlacementStatus PLACED
            }
            incr chain_lockups
        }

        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
        if {$source eq "NULL"} {
            set source [new_net [$inst getName]_scan]
            [$inst findITerm Q] connect $source
        }
        set previous $inst
        set previous_branch $branch
    }

    # Leave through the scan-out buffer, dropping the tie cell that held it
    set input [[$block findInst u_core.u_scan_out_$chain] findITerm A]
    set held [$input getNet]
    $input disconnect
    $input connect $source
    if {$held ne "NULL" && [llength [$held getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$held getITerms] 0] getInst]
        odb::dbNet_destroy $held
    }

    incr lockups $chain_lockups
    puts $report [format "%-6d %7d %8d  %-50s %s" $chain $length $chain_lockups \
        [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report
puts "scan_stitch: [llength $flops] flops in $scan_chains chains with $lockups lockup latches"
puts [exec cat $report_dir/scan_chains.txt]
