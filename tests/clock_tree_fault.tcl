# Clock tree check fault: one SRAM clocked late
source flow/setup.tcl
source flow/libraries.tcl

read_db $build_dir/4_cts.odb
read_sdc constraints/func.sdc

# Put four delay cells ahead of both clock pins of the coefficient SRAM
set sram [[ord::get_db_block] findInst u_core.u_array.u_coef.u_mem]
set loads [list [get_pins u_core.u_array.u_coef.u_mem/A_CLK] [get_pins u_core.u_array.u_coef.u_mem/A_BIST_CLK]]
lassign [$sram getLocation] x y
for {set index 0} {$index < 4} {incr index} {
    set net [[$sram findITerm A_CLK] getNet]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] -load_pins $loads \
        -buffer_name clock_fault_$index -net_name clock_fault_${index}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "clock_tree_fault: four delay cells ahead of u_coef's clock pins"
set fault_db [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/layout/clock_tree_fault.odb"}]
write_db $fault_db
