# Instance names of a database, one a line (openroad, run by eco/saturated.mk)
read_db $::env(ODB)
set channel [open $::env(INSTANCES_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $channel [$inst getName]
}
close $channel
