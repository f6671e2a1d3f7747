# ----------------------------------------------------------------------------
# eco_vt.tcl : threshold swap on the routed ECO database of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/settings_route.tcl
source flow/swaps.tcl
load_design $build_dir/5_3_eco.odb
set ::clock_tree_built 1

set block [ord::get_db_block]
set swaps $build_dir/5_4_vt_swaps.txt
set step  $::env(ECO_VT_STEP)

# The ECO's new route moves setup by a few ps either way. The misses it leaves are mended by swapping
# cells to their own SLVT twins alone: the flavors share footprint and pins, so every wire stays as
# routed. A first session finds the swaps on extracted timing and a second one makes them on a fresh
# copy of the database, which never held a trial swap.
if {$step eq "find"} {

    # ------------------------------------------------------------------------
    # Extracted timing and the swaps
    # ------------------------------------------------------------------------

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_4_vt_before.spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $build_dir/5_4_vt_before.spef
    }
    # The constraints measure the port budgets' reference arrivals when they are read, so they are
    # read once the extracted parasitics are in place (flow/eco.tcl)
    read_sdc $::env(FLOW_SDC)
    report_stage 5_4_vt_before

    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    # The global router follows every swap, and crashes without its incremental state
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_route_min_layer-$::max_signal_layer
    global_route -start_incremental

    set swapped [own_twin_swaps $::vt_swap_margin $::vt_swap_rounds]
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    # Every change must be a cell's own twin, and nothing may be added
    set channel [open $swaps w]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            error "eco_vt: $name was added, which needs a new route"
        }
        set old [dict get $before $name]
        set new [[$inst getMaster] getName]
        if {$old eq $new} continue
        if {[regsub {_ASAP7_75t_[LRS]+$} $old {}] ne [regsub {_ASAP7_75t_[LRS]+$} $new {}]} {
            error "eco_vt: $name changed from $old to $new, which is not its own twin"
        }
        puts $channel [list $name $new]
    }
    close $channel
    puts "eco_vt: [dict size $swapped] cells swapped to SLVT"
    exit

} elseif {$step ne "apply"} {
    error "eco_vt: ECO_VT_STEP must be find or apply, not $step"
}

# ----------------------------------------------------------------------------
# Swaps on the routed database
# ----------------------------------------------------------------------------

set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_route_min_layer-$::max_signal_layer
global_route -start_incremental

set count [apply_swaps $swaps eco_vt]
puts "eco_vt: $count cells swapped to another flavor"
require_wires eco_vt

# The netlist is unchanged, so the extraction before the swaps still holds
foreach corner $::timing_corners {
    read_spef -corner $corner $build_dir/5_4_vt_before.spef
}
read_sdc $::env(FLOW_SDC)
report_stage 5_4_vt
save_stage 5_4_vt
