# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed database of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/settings_route.tcl
set_thread_count $::route_threads
load_design $build_dir/5_2_route.odb
set ::clock_tree_built 1

set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_route_min_layer-$::max_signal_layer

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# One extraction serves both corners, since the kit has one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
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

global_route -start_incremental
repair_design -slew_margin $::repair_slew_margin
repair_timing -setup -setup_margin $::eco_setup_margin -max_passes 4 -skip_gate_cloning
repair_timing -hold -hold_margin $::eco_hold_margin -skip_gate_cloning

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

# The router takes every net's guide and cannot keep other nets' wires as they are: on a routed
# database it routed each net again over its old wires. So every signal wire goes, the guides stay,
# and the whole block is routed again in detail. New and resized cells keep the guides of the
# incremental global route.
global_route -end_incremental
global_connect

if {[llength $changed]} {
    set removed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "eco: wires of $removed nets removed"

    detailed_route \
        -droute_end_iter $::route_detail_iterations \
        -or_seed         $::route_seed \
        -output_drc      $build_dir/reports/5_3_eco_drc.rpt \
        -verbose         1
}
check_antennas -report_file $build_dir/reports/5_3_antenna.txt

estimate_parasitics -global_routing
save_stage 5_3_eco
