# ----------------------------------------------------------------------------
# scan_swap.tcl : scan flops and clock gate enables of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl
load_design $build_dir/2_4_power.odb

swap_scan_flops
enable_clock_gates
global_connect

save_stage 2_5_scan
