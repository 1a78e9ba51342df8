# Antenna check of the metal change
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)

# No diode can be added in metal, so a break stops the stage with its report
check_antennas -verbose -report_file $::env(REPORT)
set broken {}
set net_name ""
foreach line [split [exec cat $::env(REPORT)] \n] {
    regexp {^\s*Net:\s+(\S+)} $line - net_name
    if {[string match *VIOLATED* $line]} {
        dict set broken $net_name 1
    }
}
puts "eco3_antenna: [dict size $broken] nets break the antenna rules[expr {[dict size $broken] ? ": [dict keys $broken]" : ""}]"
if {[dict size $broken]} {
    puts "eco3_antenna: FAIL, antenna breaks remain, see $::env(REPORT)"
    exit 1
}
