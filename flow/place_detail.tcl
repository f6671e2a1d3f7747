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

# The clock muxes and gates stay as synthesized until the clock tree step. Without this,
# repair_timing clones a clock mux of the OCCs and splits one domain's flops between copies.
set clock_cells [get_cells -filter "ref_name =~ ICG*"]
foreach pattern {u_fab_occ.u_mux.* u_rx_occ.u_mux.* u_reg_clock_mux.*} {
    set clock_cells [concat $clock_cells [get_cells $pattern]]
}
set_dont_touch $clock_cells
puts "place: [llength $clock_cells] clock cells held"

repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 3_2_place_repaired

if {![info exists ::env(SKIP_REPAIR_TIMING)] || !$::env(SKIP_REPAIR_TIMING)} {
    repair_timing -setup -setup_margin 0 -max_passes 4
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

global_connect
report_stage 3_place
save_stage 3_place
write_verilog $build_dir/3_place.v
write_sdc $build_dir/3_place.sdc
