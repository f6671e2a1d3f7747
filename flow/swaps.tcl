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

# ----------------------------------------------------------------------------
# Own-flavor swaps
# ----------------------------------------------------------------------------

# Each round takes the endpoints below the margin, worst first, and gives each one swap: of the LVT
# cells on its worst path, the one whose SLVT twin raises the endpoint's slack most. Only a cell's
# own twin is tried, so the function, footprint and pins stay, and every swap is timed. Only names
# leave the path objects (flow/hold.tcl). Returns the swaps made, as a dict of instance and master.
proc own_twin_swaps {margin rounds} {
    set block [ord::get_db_block]
    set swapped {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set short {}
        foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 \
                          -endpoint_path_count 1] {
            set cells {}
            foreach pin [[$path path] pins] {
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL"} continue
                set inst [$iterm getInst]
                if {$inst eq "NULL"} continue
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
                if {[[ord::get_db] findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
                dict set cells [$inst getName] ${base}_ASAP7_75t_SL
            }
            lappend short [list [get_full_name [$path pin]] $cells]
        }
        if {![llength $short]} break

        set count 0
        foreach item $short {
            lassign $item endpoint cells
            set pin   [get_pins -quiet $endpoint]
            if {$pin eq ""} {
                set pin [get_ports $endpoint]
            }
            set slack [get_property $pin slack_max]
            if {$slack >= $margin} continue
            set best      ""
            set best_gain 0.0
            dict for {name twin} $cells {
                set inst [$block findInst $name]
                set old  [$inst getMaster]
                if {[$old getName] eq $twin} continue
                $inst swapMaster [[ord::get_db] findMaster $twin]
                set gain [expr {[get_property $pin slack_max] - $slack}]
                $inst swapMaster $old
                if {$gain > $best_gain} {
                    set best      $name
                    set best_gain $gain
                }
            }
            if {$best eq ""} continue
            [$block findInst $best] swapMaster [[ord::get_db] findMaster [dict get $cells $best]]
            dict set swapped $best [dict get $cells $best]
            incr count
        }
        puts [format "swaps: round %d, %d endpoints below %.1f ps, %d cells swapped to SLVT" \
            $round [llength $short] $margin $count]
        if {!$count} break
    }
    return $swapped
}
