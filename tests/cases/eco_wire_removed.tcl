# A copy of a routed database in which one signal net has lost its wire. flow/eco_wires_check.tcl
# must fail on it against the original, naming that net.
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set removed ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set removed [$net getName]
    odb::dbWire_destroy [$net getWire]
    break
}
if {$removed eq ""} {
    puts "FAIL: no routed signal net in $::env(ROUTED_ODB)"
    exit 1
}
puts "Wire of $removed removed"
set file [open $::env(BAD_ODB).net w]
puts $file $removed
close $file
write_db $::env(BAD_ODB)
