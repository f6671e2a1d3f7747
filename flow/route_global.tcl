# ----------------------------------------------------------------------------
# route_global.tcl : global routing and repair of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/report_clock.tcl
source flow/settings_route.tcl
load_design $build_dir/4_cts.odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_route_min_layer-$::max_signal_layer

# The lower layers lose capacity to pin access and the rails
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route \
    -guide_file               $build_dir/5_1_grt.guide \
    -congestion_report_file   $build_dir/reports/5_1_congestion.rpt \
    -congestion_iterations    $::route_congestion_iterations \
    -verbose

estimate_parasitics -global_routing
# The constraints count port budgets from the registers' mean clock arrival, measured when they are
# read, so they are read once the wires' parasitics are in place. On the third pass's final
# database, read before the parasitics they gave the worst shift hold at SS as +5.4 ps, and read
# after them -6.2 ps, on a chain input that sign-off found at -8.5 ps.
read_sdc $::env(FLOW_SDC)
report_stage 5_1_grt_routed

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $::repair_slew_margin
repair_timing -setup -setup_margin $::route_setup_margin -max_passes 4 -skip_gate_cloning
repair_timing -hold -hold_margin $::route_hold_margin -setup_margin $::hold_setup_reserve -skip_gate_cloning
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/5_1_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology LEF of ASAP7 states no antenna rules, so the check is run and no diode is inserted
check_antennas -report_file $build_dir/reports/5_1_antenna.txt

estimate_parasitics -global_routing
global_connect
report_stage 5_1_grt
report_clock_latencies 5_1_grt
save_stage 5_1_grt
