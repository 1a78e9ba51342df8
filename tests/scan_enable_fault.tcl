# Scan-enable check fault: the scan_en trunk on sg13g2_buf_1 with every SCE pin on it
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]

# Find the buffer that the scan_en gate drives
set net [$block findNet scan_en]
if {$net eq "NULL"} {
    error "scan_enable_fault: no scan_en net in $::env(FROM_DB)"
}
set trunk ""
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set trunk [$iterm getInst]
        break
    }
}
if {$trunk eq ""} {
    error "scan_enable_fault: scan_en drives no buffer in $::env(FROM_DB)"
}
set trunk_net [[$trunk findITerm X] getNet]

# Take it down to the smallest buffer and hang every SCE pin of the tree below it on its output
set moved {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
    }

    # Release held spare cells for the move, since the copy is only timed
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $trunk_net
    lappend moved [string map {\\ {}} [$inst getName]]/SCE
}
set size [[$trunk getMaster] getName]
$trunk swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "scan_enable_fault: [$trunk getName] taken from $size to sg13g2_buf_1, [llength $moved] SCE pins moved onto\
    [$trunk_net getName]"

# List the moved pins as the timer names them, without the database's escapes
set stream [open $::env(FAULT_PINS) w]
puts $stream [join $moved \n]
close $stream
write_db $::env(FAULT_DB)
