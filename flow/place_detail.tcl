# ----------------------------------------------------------------------------
# place_detail.tcl : repair, legal placement and timing of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
load_design $build_dir/3_1_place_gp.odb
read_sdc $::env(FLOW_SDC)

set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock M4-$::max_signal_layer

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 3_1_place_gp

# Port buffers and tie cells
# Synthesis leaves one tie cell of each kind for the whole block, which drove pins across the die
# with 2.7 ns of slew. Each load now gets its own tie cell beside it.
buffer_ports -inputs -outputs -buffer_cell $::port_buffer
foreach {cell pin} [list $::tie_low_cell L $::tie_high_cell H] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $::tie_separation $library/$cell/$pin
}

repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_place_repaired

if {![info exists ::env(SKIP_REPAIR_TIMING)] || !$::env(SKIP_REPAIR_TIMING)} {
    # No gate cloning: with ideal clocks it cloned an OCC's clock mux and split the domain's
    # flops between the copies, ahead of the clock tree
    repair_timing -setup -setup_margin 0 -max_passes 4 -skip_gate_cloning
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

global_connect
report_stage 3_place
save_stage 3_place
write_verilog $build_dir/3_place.v
write_sdc $build_dir/3_place.sdc
