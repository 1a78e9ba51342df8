# Drive stage again after the hold stage

# The hold stage adds cells after the drive stage has judged slew and load, so run the drive stage once more on the
# hold stage's database and its extraction with the fill grounded.

rename read_db ::stage_read_db
proc read_db {path} {
    ::stage_read_db $::env(FROM_DB)
}
rename write_db ::stage_write_db
proc write_db {path} {
    ::stage_write_db $::env(TO_DB)
}
source flow/eco_drive.tcl
