# ----------------------------------------------------------------------------
# wire_digest.tcl : one line per signal net, its wire's checksum
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_db $::env(DIGEST_ODB)

# The wire encoding's opcodes and data words, which hold every point, layer and via of the net
set block   [ord::get_db_block]
set channel [open $::env(DIGEST_OUT) w]
set count   0
set names   {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set names [$net getName] $net
}
foreach name [lsort [dict keys $names]] {
    set wire [[dict get $names $name] getWire]
    if {$wire eq "NULL"} {
        puts $channel "$name none"
        continue
    }
    set words {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend words [$wire getOpcode $index] [$wire getData $index]
    }
    puts $channel [format "%s %08x %d" $name [zlib crc32 $words] [$wire length]]
    incr count
}
close $channel
puts "wire_digest: $count routed nets written to $::env(DIGEST_OUT)"
