# ----------------------------------------------------------------------------
# eco_extract.tcl : parasitics of the routed mra database for the ECO
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_design $build_dir/5_2_route.odb

# Extraction rewrites every net's wire in its own order, with junctions and patches that the
# detailed router reads back broken. It runs in this session of its own, which saves no database,
# so the ECO keeps the router's own wires for the nets that it does not route again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco_before.spef
