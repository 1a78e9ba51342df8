# Finishing
source flow/setup.tcl
source flow/libraries.tcl

# The last routed database: 5_hold.odb, or that of the final SRAM drive stage in the one-pass flow
read_db [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "$build_dir/5_hold.odb"}]

# Fill Metal1 to TopMetal2 to the kit's density rules
density_fill -rules $platform_dir/fill.json
set fills 0
foreach fill [[ord::get_db_block] getFills] {
    incr fills
}
puts "finish: $fills metal fill shapes"

# Write the database, the netlist without fill cells and the DEF that the GDS is streamed from
write_db $build_dir/6_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
write_def $build_dir/6_final.def
puts "finish: wrote 6_final.odb, 6_final.v and 6_final.def"
