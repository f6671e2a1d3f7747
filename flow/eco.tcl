# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/settings_route.tcl
source flow/hold.tcl
set_thread_count $::route_threads
load_design $build_dir/5_2_route.odb
set ::clock_tree_built 1

set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_route_min_layer-$::max_signal_layer

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# One extraction serves both corners, since the kit has one set of rules. It comes from a session
# of its own, since extraction reorders every wire of the database that it runs on.
foreach corner $::timing_corners {
    read_spef -corner $corner $build_dir/5_3_eco_before.spef
}
# The constraints count port budgets from the registers' mean clock arrival, measured when they are
# read, so they are read once the wires' parasitics are in place. On the third pass's final
# database, read before the parasitics they gave the worst shift hold at SS as +5.4 ps, and read
# after them -6.2 ps, on a chain input that sign-off found at -8.5 ps.
read_sdc $::env(FLOW_SDC)
report_stage 5_3_eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells that the repair leaves alone stay where they are, and only new or resized cells move
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The pins of each signal net, so that a net that gains or loses a pin, as when a buffer is removed
# and its two nets merge, is routed again
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_design -slew_margin $::repair_slew_margin
repair_timing -setup -setup_margin $::eco_setup_margin -max_passes 4 -skip_gate_cloning
repair_timing -hold -hold_margin $::eco_hold_margin -setup_margin $::hold_setup_reserve -skip_gate_cloning
mend_hold $::hold_mend_cell $::hold_mend_rounds $::hold_mend_setup_reserve 0

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $changed] cells added or resized"

# The touched nets are every net on a pin of an added or resized cell, which are the only cells that
# moved, and every net whose pins changed. The route stage routes them alone on their guides from
# the incremental global route, and every other net keeps its wires.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set touched [$net getName] 1
    }
}
set regrouped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
        incr regrouped
    }
}
puts "eco: $regrouped nets whose pins changed without a changed cell on them"
global_route -end_incremental
global_connect

write_guides $build_dir/5_3_eco.guide
set channel [open $build_dir/5_3_eco_touched.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
puts "eco: [dict size $touched] nets touched"
save_stage 5_3_eco_placed
