# ----------------------------------------------------------------------------
# swaps.tcl : flavor swaps on a routed database
# ----------------------------------------------------------------------------

# Each line of the file names an instance and the master it takes. The masters share footprint and
# pins, so no wire may be lost, which require_wires checks after the swaps.
proc apply_swaps {file stage} {
    set block   [ord::get_db_block]
    set channel [open $file]
    set count   0
    foreach line [split [string trim [read $channel]] \n] {
        if {$line eq ""} continue
        lassign $line name master_name
        set inst   [$block findInst $name]
        set master [[ord::get_db] findMaster $master_name]
        if {$inst eq "NULL" || $master eq "NULL"} {
            error "$stage: cannot swap $name to $master_name"
        }
        $inst swapMaster $master
        incr count
    }
    close $channel
    return $count
}

proc require_wires {stage} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "$stage: [llength $unrouted] nets lost their wires, such as [lrange $unrouted 0 4]"
    }
}
