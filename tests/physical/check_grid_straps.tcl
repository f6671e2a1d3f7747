# ----------------------------------------------------------------------------
# check_grid_straps.tcl : M5 supply straps over every row of mra
# ----------------------------------------------------------------------------

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb     [setting CHECK_ODB build/mra_1250/6_final.odb]
set out_dir [setting CHECK_OUT build/checks/grid-straps]

# Half the strap pitch, plus the distance from a pair's first strap to its second
set reach_limit 2.892

file mkdir $out_dir
set report   [open $out_dir/straps.txt w]
set findings {}

proc note {line} {
    puts "grid-straps: $line"
    puts $::report $line
}

proc finding {line} {
    lappend ::findings $line
    note "FAIL $line"
}

proc verdict {summary} {
    set line [expr {[llength $::findings] ? "fail [join [lrange $::findings 0 2] {; }]" : "pass $summary"}]
    if {[llength $::findings] > 3} {
        append line " ([llength $::findings] findings)"
    }
    note "verdict: $line"
    close $::report
    set channel [open $::out_dir/grid-straps.result w]
    puts $channel "grid-straps: $line"
    close $channel
    exit [expr {[llength $::findings] ? 1 : 0}]
}

note "database $odb"
if {![file exists $odb]} {
    finding "$odb not found"
    verdict ""
}
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Straps and macros
# ----------------------------------------------------------------------------

# Upright M5 wires of each supply, as centre and vertical extent
set straps {}
foreach net {VDD VSS} {
    dict set straps $net {}
    if {[$block findNet $net] eq "NULL"} {
        finding "supply net $net is missing"
        continue
    }
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} continue
            dict lappend straps $net [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    note "$net: [llength [dict get $straps $net]] upright M5 wires"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macros [lsort -integer -index 1 $macros]

# Place of a rail span: west of, between or east of the macros
proc span_place {low high} {
    set west ""
    set east ""
    foreach macro $::macros {
        lassign $macro name x_min y_min x_max y_max
        if {$x_max <= $low} {
            set west $name
        } elseif {$x_min >= $high && $east eq ""} {
            set east $name
        }
    }
    return [list $west $east]
}

# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------

# A strap feeds an M2 rail of its own supply where it crosses it. Rails with the same span are
# reported together.
set spans {}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} continue
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M2" || [$box getDX] <= [$box getDY]} continue
            set low  [$box xMin]
            set high [$box xMax]
            set y    [expr {([$box yMin] + [$box yMax]) / 2}]

            set centres {}
            foreach strap [dict get $straps $net] {
                lassign $strap centre y_min y_max
                if {$centre >= $low && $centre <= $high && $y_min <= $y && $y_max >= $y} {
                    lappend centres $centre
                }
            }
            set centres [lsort -integer $centres]
            if {[llength $centres]} {
                set reach [expr {max([lindex $centres 0] - $low, $high - [lindex $centres end])}]
                foreach west [lrange $centres 0 end-1] east [lrange $centres 1 end] {
                    set reach [expr {max($reach, ($east - $west) / 2)}]
                }
            } else {
                set reach [expr {$high - $low}]
            }

            set key [list $low $high]
            if {![dict exists $spans $key $net]} {
                dict set spans $key $net [dict create rails 0 fewest 1000000 most 0 reach 0 worst_y $y]
            }
            set entry [dict get $spans $key $net]
            dict incr entry rails
            dict set entry fewest [expr {min([dict get $entry fewest], [llength $centres])}]
            dict set entry most   [expr {max([dict get $entry most], [llength $centres])}]
            if {$reach > [dict get $entry reach]} {
                dict set entry reach   $reach
                dict set entry worst_y $y
            }
            dict set spans $key $net $entry
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

if {![dict size $spans]} {
    finding "no M2 rail of VDD or VSS in $odb"
}
set limit [expr {round($reach_limit * $dbu)}]

proc counted {entry} {
    if {[dict get $entry fewest] == [dict get $entry most]} {
        return [dict get $entry most]
    }
    return "[dict get $entry fewest]-[dict get $entry most]"
}

note "Strap counts are per rail, reach is the farthest point of a rail from a strap of its supply."
note "Rail span (um)      Rails VDD/VSS  Straps VDD  Straps VSS  Reach VDD  Reach VSS  Place"
foreach key [lsort -integer -index 0 [dict keys $spans]] {
    lassign $key low high
    lassign [span_place $low $high] west east
    if {$west ne "" && $east ne ""} {
        set place "between $west and $east"
    } elseif {$east ne ""} {
        set place "west of $east"
    } elseif {$west ne ""} {
        set place "east of $west"
    } else {
        set place "full width"
    }

    foreach net {VDD VSS} {
        if {![dict exists $spans $key $net]} {
            finding "rails from [um $low] to [um $high] um ($place) have no $net rail"
            dict set spans $key $net [dict create rails 0 fewest 0 most 0 reach 0 worst_y 0]
        }
    }
    set power  [dict get $spans $key VDD]
    set ground [dict get $spans $key VSS]
    note [format "%8s %8s  %6d/%-6d %10s  %10s  %9s  %9s  %s" [um $low] [um $high] \
        [dict get $power rails] [dict get $ground rails] [counted $power] [counted $ground] \
        [um [dict get $power reach]] [um [dict get $ground reach]] $place]

    # Counts of the two supplies
    if {[dict get $power fewest] != [dict get $ground fewest] || [dict get $power most] != [dict get $ground most]} {
        finding "rails from [um $low] to [um $high] um ($place) cross [counted $power] VDD against\
            [counted $ground] VSS straps"
    }
    foreach net {VDD VSS} {
        set entry [dict get $spans $key $net]
        if {[dict get $entry rails] && [dict get $entry fewest] == 0} {
            finding "a $net rail from [um $low] to [um $high] um ($place) crosses no $net strap"
        } elseif {[dict get $entry reach] > $limit} {
            finding "a $net rail from [um $low] to [um $high] um at y [um [dict get $entry worst_y]] ($place)\
                lies [um [dict get $entry reach]] um from a $net strap, over $reach_limit"
        }
    }
}

verdict "[dict size $spans] rail spans, equal VDD and VSS strap counts in each, every rail within $reach_limit um of a strap"
