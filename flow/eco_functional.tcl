# ----------------------------------------------------------------------------
# eco_functional.tcl : functional ECO on the routed database of mra
# ----------------------------------------------------------------------------

package require json

source flow/setup.tcl
source flow/report.tcl
source flow/settings_route.tcl
source flow/scan.tcl
source flow/scan_chains.tcl
set_thread_count $::route_threads
load_design $::env(ECO_START_ODB)
set ::clock_tree_built 1
set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_route_min_layer-$::max_signal_layer
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set channel [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $channel]]
close $channel

set report [open $build_dir/reports/5_5_eco1.txt w]
proc note {text} {
    puts "eco1: $text"
    puts $::report $text
}

# Every cell and net of the start database, to count what the ECO adds, removes and moves
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set bterm [$::block findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco1: net $name of the plan is not in the database"
    }
    return $net
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "eco1: cell $name of the plan is not in the libraries"
    }
    return $master
}

foreach name [dict get $plan nets] {
    odb::dbNet_create $block $name
}

# New gates, then new flops with their data pins. Clock, scan enable and chain follow placement.
set new_insts {}
foreach cell [dict get $plan cells] {
    set inst [odb::dbInst_create $block [find_master [dict get $cell master]] [dict get $cell name]]
    dict for {pin net} [dict get $cell pins] {
        [$inst findITerm $pin] connect [find_net $net]
    }
    lappend new_insts $inst
}
set new_flops {}
foreach flop [dict get $plan flops] {
    set inst [odb::dbInst_create $block [find_master [dict get $flop master]] [dict get $flop name]]
    dict for {pin net} [dict get $flop pins] {
        [$inst findITerm $pin] connect [find_net $net]
    }
    lappend new_insts $inst
    lappend new_flops [list $inst [dict get $flop siblings]]
}

# Changed registers take their new next state, and what drove the old one is swept if it drives
# nothing else
set old_nets {}
foreach connection [dict get $plan connections] {
    set inst [$block findInst [dict get $connection inst]]
    if {$inst eq "NULL"} {
        error "eco1: register [dict get $connection inst] of the plan is not in the database"
    }
    set iterm [$inst findITerm [dict get $connection pin]]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net [dict get $connection net]]
}

set removed {}
proc sweep {net} {
    if {$net eq "NULL" || [$net isSpecial]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|fakeregfile|DHL|DLL)} $master]} return
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs [$input getNet]
            }
        }
        lappend ::removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        sweep $input
    }
}
foreach net [lsort -unique $old_nets] {
    sweep $net
}
set channel [open $build_dir/reports/5_5_eco1_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
note "registers changed [llength [dict get $plan changed]], registers added [llength [dict get $plan added]]"
note "cells added [llength $new_insts] before placement, cells removed [llength $removed]"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells it connects to, taken over a few rounds so
# that a cell between new cells follows them
proc anchor_of {inst positions} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $positions [$peer getName]]} {
                lassign [dict get $positions [$peer getName]] x y
            } elseif {[$peer getPlacementStatus] in {PLACED LOCKED FIRM}} {
                lassign [$peer getLocation] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set positions {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        set anchor [anchor_of $inst $positions]
        if {[llength $anchor]} {
            dict set positions [$inst getName] $anchor
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $positions [$inst getName]]} {
        error "eco1: [$inst getName] connects to no placed cell"
    }
}

proc distance {inst position} {
    lassign [$inst getLocation] x y
    lassign $position px py
    return [expr {abs($x - $px) + abs($y - $py)}]
}

# A new flop takes its clock from the nearest flop of its clock group, on that flop's leaf net. It
# joins a chain of its own domain after the nearest flop of that domain that neither ends a chain
# nor is a synchronizer's first stage, which must feed only its second stage.
foreach entry $new_flops {
    lassign $entry flop siblings
    set position [dict get $positions [$flop getName]]
    set nearest ""
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL" || ![string match SDFH* [[$sibling getMaster] getName]]} continue
        if {$nearest eq "" || [distance $sibling $position] < [distance $nearest $position]} {
            set nearest $sibling
        }
    }
    if {$nearest eq ""} {
        error "eco1: no scan flop of the clock group of [$flop getName]"
    }
    set clock_net [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net
    set domain [clock_domain $flop]
    if {$domain ni $::scan_domains} {
        error "eco1: [$flop getName] is on clock domain $domain, which has no chains"
    }

    set before ""
    set next ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || $inst eq $flop} continue
        if {[clock_domain $inst] ne $domain} continue
        if {$before ne "" && [distance $inst $position] >= [distance $before $position]} continue
        set source [driving_register [[$inst findITerm D] getNet]]
        if {$source ne "" && [clock_domain $source] ne $domain} continue
        set successors [chain_successors [[$inst findITerm QN] getNet] 0]
        if {[llength $successors] != 1 || [lindex $successors 0 0] ne "flop"} continue
        set before $inst
        set next [lindex $successors 0 1]
    }
    # The scan enable comes from the buffer that serves the flop before it, not from the port's
    # whole tree
    [$flop findITerm SE] connect [[$before findITerm SE] getNet]
    set scan_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $scan_net
    note "new flop [$flop getName]: clock [$clock_net getName] as [$nearest getName], chain after [$before getName]"
}

foreach inst $new_insts {
    lassign [dict get $positions [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect

# Only new cells move, each kept a site clear of its neighbours so that their pin access stays
# as it was routed
foreach inst $new_insts {
    dpl::set_padding_inst $inst 1 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $new_insts {
    set moved_by [distance $inst [dict get $positions [$inst getName]]]
    if {$moved_by > $moved} {
        set moved $moved_by
    }
}
note "placement: largest move from the anchor [format %.2f [expr {$moved / 1000.0}]] um"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The nets whose pins changed or moved: those of the new cells, and the old nets that lost or
# gained a pin
set touched {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net $old_nets {
    if {![catch {$net getName} name] && [$block findNet $name] ne "NULL"} {
        dict set touched $name $net
    }
}
global_route -end_incremental -verbose

# The route stage keeps the wires of every other net, and takes each net's guides from here
write_guides $build_dir/5_5_eco1.guide
set channel [open $build_dir/5_5_eco1_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
note "nets touched [dict size $touched]"

set moved_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved_cells
    }
}
note "cells of the start database moved $moved_cells"
close $report

save_stage 5_5_eco1_placed
