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
# An input port that had no load gets the port buffer that every other input has (specification,
# section 8.5), so the cone loads a buffer and not the pin
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} continue
    set old_load 0
    foreach iterm $loads {
        if {[lsearch -exact $new_insts [$iterm getInst]] < 0} {
            set old_load 1
        }
    }
    if {$old_load} continue
    set index  [llength $new_insts]
    set buffer [odb::dbInst_create $block [find_master $::port_buffer] eco1_port_buffer_$index]
    set output [odb::dbNet_create $block eco1_port_net_$index]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend new_insts $buffer
    note "port [$bterm getName] takes its first loads through [$buffer getName]"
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
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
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

# ----------------------------------------------------------------------------
# Repair of the touched paths
# ----------------------------------------------------------------------------

# The start database's extracted wires stand for the nets it had, and the placement estimate for the
# new ones. Repair may change only new cells and the nets whose pins changed, so it works on the
# paths that the ECO touched alone, with the margins of the stage that repairs on placement estimates.
proc touched_nets {} {
    set touched {}
    foreach inst $::new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $::old_nets {
        if {![catch {$net getName} name] && [$::block findNet $name] ne "NULL"} {
            dict set touched $name $net
        }
    }
    return $touched
}

estimate_parasitics -placement
foreach corner $::timing_corners {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
read_sdc $::env(FLOW_SDC)

set touched [touched_nets]

# Endpoints on a touched net with a path at SS or FF of at most slack_max: the worst slack of each,
# and the pins of its first path found
proc touched_paths {delay slack_max} {
    set found {}
    foreach corner $::timing_corners {
        foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $slack_max] {
            set iterm [sta::sta_to_db_pin [$path pin]]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $::touched [$net getName]]} continue
            if {![dict exists $found $iterm]} {
                dict set found $iterm [list [$path slack] [[$path path] pins]]
            } elseif {[$path slack] < [lindex [dict get $found $iterm] 0]} {
                dict set found $iterm [lreplace [dict get $found $iterm] 0 0 [$path slack]]
            }
        }
    }
    return $found
}

proc worst_touched {delay} {
    set worst ""
    foreach entry [dict values [touched_paths $delay 100]] {
        if {$worst eq "" || [lindex $entry 0] < $worst} {
            set worst [lindex $entry 0]
        }
    }
    return [expr {$worst eq "" ? "above 100" : [format %.1f [sta::time_sta_ui $worst]]}]
}

# A new cell that drives more than 16 loads gets a buffer for each 16 of them, taken in order of
# position. The new counter clear flops drive every counter bit of their domain, 96 loads on
# fab_clk, and read 364 ps of slew without it (limit 320 ps). The resizer's design repair, with
# every start cell fixed, stopped on a touched net (RSZ-3006).
set fanout_limit  16
set fanout_buffer BUFx4f_ASAP7_75t_L
set fanout_cells  0
set fanout_new    {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net   [$iterm getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [list [lindex [[$load getInst] getLocation] 0] [lindex [[$load getInst] getLocation] 1] $load]
            }
        }
        if {[llength $loads] <= $fanout_limit} continue
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
            set group  [lrange $loads $first [expr {$first + $fanout_limit - 1}]]
            set buffer [odb::dbInst_create $block [find_master $fanout_buffer] eco1_fanout_$fanout_cells]
            set output [odb::dbNet_create $block eco1_fanout_net_$fanout_cells]
            incr fanout_cells
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                lassign $entry x y load
                incr sum_x $x
                incr sum_y $y
                $load disconnect
                $load connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend fanout_new $buffer
        }
    }
}
lappend new_insts {*}$fanout_new
global_connect
set touched [touched_nets]
note "fanout buffers $fanout_cells"

set worst_setup [worst_touched max]
set worst_hold  [worst_touched min]
note "worst setup $worst_setup ps, worst hold $worst_hold ps at touched endpoints before repair"
if {[string is double $worst_setup] && $worst_setup < $::cts_setup_margin} {
    error "eco1: a touched endpoint has $worst_setup ps of setup slack, under the margin of $::cts_setup_margin ps"
}

# A hold cell goes in front of the first new cell on the endpoint's worst hold path, so that it
# delays that path's branch alone. At the endpoint itself it also delayed the reset path into the
# new counter clear flops, which then missed its one-period bound.
proc hold_points {short} {
    set points {}
    dict for {iterm entry} $short {
        set point $iterm
        set pins  [lindex $entry 1]
        foreach pin [lrange [lreverse $pins] 1 end] {
            set candidate [sta::sta_to_db_pin $pin]
            if {$candidate eq "NULL" || $candidate eq "" || ![$candidate isInputSignal]} continue
            if {[[$candidate getMTerm] getSigType] eq "CLOCK" || [[$candidate getMTerm] getName] eq "CLK"} continue
            if {[lsearch -exact $::new_insts [$candidate getInst]] >= 0} {
                set point $candidate
                break
            }
        }
        dict set points $point 1
    }
    return [dict keys $points]
}

# Hold cells go in front of the short touched endpoints' paths, one a round on each path that is
# still short. The resizer's own hold repair rebuffers drivers, and with every start cell fixed it
# stopped on the new counter clear flop (RSZ-3009). A new net has no wire yet, which reads hold a
# little short and never long.
set hold_cell  HB4xp67_ASAP7_75t_L
set hold_cells 0
for {set round 1} {$round <= 12} {incr round} {
    set short [touched_paths min $::cts_hold_margin]
    if {![dict size $short]} break
    foreach iterm [hold_points $short] {
        set load   [$iterm getInst]
        set buffer [odb::dbInst_create $block [find_master $hold_cell] eco1_hold_$hold_cells]
        set net    [odb::dbNet_create $block eco1_hold_net_$hold_cells]
        incr hold_cells
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$load getLocation]
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        dict set touched [$net getName] $net
    }
}
if {[dict size [touched_paths min $::cts_hold_margin]]} {
    error "eco1: touched endpoints still short of hold after 12 rounds"
}
global_connect
note "repair added $hold_cells hold cells, worst setup [worst_touched max] ps, worst hold [worst_touched min] ps at touched endpoints after it"

foreach inst $new_insts {
    dpl::set_padding_inst $inst 1 1
}
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $new_insts {
    if {![dict exists $positions [$inst getName]]} continue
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
set touched [touched_nets]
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
