# Spare flops released for the drive stage
source flow/setup.tcl
source flow/libraries.tcl

read_db $::env(FROM_DB)
set block [ord::get_db_block]

# Take the hold off the spare flops, since the drive stage gives a flop with a slow clock edge a clock buffer of its
# own and stops (RSZ-3017) where the flop is held. Their inputs stay on their ties and the spare gates stay held.
set released 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        incr released
    }
}
if {!$released} {
    error "spares_release: no spare flop in the database"
}
puts "spares_release: $released spare flops released"
write_db $::env(TO_DB)
