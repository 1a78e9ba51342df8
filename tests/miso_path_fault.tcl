# MISO path check fault: the MISO register far from its pad, its output buffers weakened
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]
set pad [$block findInst u_pad_n_spi_miso]
if {$pad eq "NULL"} {
    error "miso_path_fault: no u_pad_n_spi_miso in $::env(FROM_DB)"
}

# Walk back from the pad's data input through the buffers to the register
set buffers {}
set driver [[[$pad findITerm c2p] getNet] getFirstOutput]
while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend buffers [$driver getInst]
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
}
if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
    error "miso_path_fault: no register drives u_pad_n_spi_miso/c2p through buffers"
}
set register [$driver getInst]

# Take each buffer down to sg13g2_buf_1
foreach buffer $buffers {
    puts "miso_path_fault: [$buffer getName] taken from [[$buffer getMaster] getName] to sg13g2_buf_1"
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
}

# Move the register to the corner of the core farthest from the pad
set core [$block getCoreArea]
set box [$pad getBBox]
set master [$register getMaster]
set x [expr {abs([$core xMin] - [$box xMin]) > abs([$core xMax] - [$box xMax]) ? [$core xMin] : [$core xMax] - [$master getWidth]}]
set y [expr {abs([$core yMin] - [$box yMin]) > abs([$core yMax] - [$box yMax]) ? [$core yMin] : [$core yMax] - [$master getHeight]}]
lassign [$register getLocation] from_x from_y
$register setLocation $x $y
set dbu [$block getDbUnitsPerMicron]
puts [format "miso_path_fault: %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$register getName] \
    [expr {double($from_x) / $dbu}] [expr {double($from_y) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

write_db $::env(FAULT_DB)
