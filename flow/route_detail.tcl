# ----------------------------------------------------------------------------
# route_detail.tcl : detailed routing of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/settings_route.tcl
set_thread_count $::route_threads
load_design $build_dir/5_1_grt.odb
set ::clock_tree_built 1

set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_route_min_layer-$::max_signal_layer

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
    -droute_end_iter         $::route_detail_iterations \
    -or_seed                 $::route_seed \
    -output_drc              $build_dir/reports/5_2_route_drc.rpt \
    -verbose                 1

check_antennas -report_file $build_dir/reports/5_2_antenna.txt

estimate_parasitics -global_routing
# The constraints count port budgets from the registers' mean clock arrival, measured when they are
# read, so they are read once the wires' parasitics are in place. On the third pass's final
# database, read before the parasitics they gave the worst shift hold at SS as +5.4 ps, and read
# after them -6.2 ps, on a chain input that sign-off found at -8.5 ps.
read_sdc $::env(FLOW_SDC)
report_stage 5_2_route
save_stage 5_2_route
