# The eight-lane part's last electrical pass. The drive stage judges slew and load on the extraction of the ECO
# rounds' database with its fill grounded, and the hold stage then adds delay cells and buffers; in the part's first
# pass the final layout with its fill grounded had an SRAM BIST address pin over its slew limit (0.610 against
# 0.595 ns) and a fanout buffer over its load limit (306 against 300 fF) that neither stage had seen. This pass runs
# the drive stage (flow/eco_drive.tcl) once more, on the hold stage's database and its own extraction with the fill
# grounded, which is the extraction that the final layout's fill gives, so that it reads the pins as the check of the
# final layout does. Only the database names differ from the drive stage's.
rename read_db ::lanes8_read_db
proc read_db {path} {
    ::lanes8_read_db $::env(FROM_DB)
}
rename write_db ::lanes8_write_db
proc write_db {path} {
    ::lanes8_write_db $::env(TO_DB)
}
source flow/eco_drive.tcl
