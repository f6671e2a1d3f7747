# ----------------------------------------------------------------------------
# eco_vt.tcl : threshold swap on the routed ECO database of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/settings_route.tcl
load_design $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build_dir/5_4_vt_before.spef
foreach corner $::timing_corners {
    read_spef -corner $corner $build_dir/5_4_vt_before.spef
}
report_stage 5_4_vt_before

# ----------------------------------------------------------------------------
# Threshold swap
# ----------------------------------------------------------------------------

# The ECO's new route moves setup by a few ps either way. The misses it leaves are mended by swapping
# cells to SLVT alone: the flavors share footprint and pins, so every wire stays as routed.
set block  [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# The global router follows every swap and crashes without its incremental state. The incremental
# route is never ended, since ending it removed the wires of the 20 nets on the swapped cells.
set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_route_min_layer-$::max_signal_layer
global_route -start_incremental
repair_timing -setup -setup_margin 2 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_size_down -match_cell_footprint

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco_vt: $name was added, which needs a new route"
    }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old ne $new} {
        if {[regsub {_ASAP7_75t_[LRS]+$} $old {}] ne [regsub {_ASAP7_75t_[LRS]+$} $new {}]} {
            error "eco_vt: $name changed from $old to $new, not only in flavor"
        }
        incr swapped
    }
}
puts "eco_vt: $swapped cells swapped to another flavor"

set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco_vt: [llength $unrouted] nets lost their wires, such as [lrange $unrouted 0 4]"
}

report_stage 5_4_vt
save_stage 5_4_vt
