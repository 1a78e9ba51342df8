# Finishing of the metal change
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)

# Keep release 1.2's fill, cleared from the new wires by the routing step
puts "eco3_finish: [llength [[ord::get_db_block] getFills]] metal fill shapes kept"

write_db $build_dir/6_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
write_def $build_dir/6_final.def
puts "eco3_finish: wrote 6_final.odb, 6_final.v and 6_final.def"
