# One corner's views and a database with its extraction

# Load one corner, as the sign-off does
read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $pad_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [corner_libs $corner] {
    read_liberty $lib
}

# Read the extraction ahead of the SDC, whose budgets take the register nearest the mean arrival as it times then
read_db $::env(FROM_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
