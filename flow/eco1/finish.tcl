# Finishing of the change
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)

# Fill Metal1 to TopMetal2 again, as the finishing stage of the base does
density_fill -rules $platform_dir/fill.json
set fills [llength [[ord::get_db_block] getFills]]
puts "eco1_finish: $fills metal fill shapes"

write_db $build_dir/6_final.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/6_final.v
write_def $build_dir/6_final.def
puts "eco1_finish: wrote 6_final.odb, 6_final.v and 6_final.def"
