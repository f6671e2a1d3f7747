# ----------------------------------------------------------------------------
# settings_route.tcl : clock tree, routing and finishing settings of mra
# ----------------------------------------------------------------------------

# Clock trees
set ::clock_min_layer      M5
set ::clock_root_buffer    BUFx16f_ASAP7_75t_L
set ::clock_buffers        {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::occ_flop_buffer      BUFx4f_ASAP7_75t_L

# Clock nets route on M4 to M7. With M5 to M7 alone the gate trees of the tag tables met only M6 going
# east-west, and one gcell held 610 tracks of demand for 17.
set ::clock_route_min_layer M4

# Repair after the tree, ps. The second pass lost 7.7 to 8.3 ps of setup and 3.6 to 6.8 ps of hold
# from the tree's placement estimate to global route, so the tree's repair keeps that much back.
set ::cts_setup_margin     10
set ::cts_hold_margin      8
set ::hold_buffer_percent  25

# Global route
set ::route_adjustments    {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set ::route_congestion_iterations 100
set ::route_setup_margin   5
set ::route_hold_margin    5

# Detailed route, on more threads than the other stages since it is the longest
set ::route_threads        12
set ::route_detail_iterations 64
set ::route_seed           7

# Fill, widest first, in both flavors, since a row is filled next to its own cells' implant
set ::fill_cells           {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed database, ps
set ::eco_setup_margin     3
set ::eco_hold_margin      3

# Clock gates: the OCC gates drive each domain's root, and no inferred gate drives more than the limit
set ::occ_gate_cell        ICGx4_ASAP7_75t_L
set ::clock_gate_limit     20
set ::clock_gate_sizes     {6 ICGx2_ASAP7_75t_L 14 ICGx3_ASAP7_75t_L 999 ICGx4_ASAP7_75t_L}

# Leaf clusters of the tree, and the window within which each domain's sink groups are balanced, ps
set ::clock_cluster_size     32
set ::clock_cluster_diameter 60
set ::clock_balance_window   50
set ::clock_balance_rounds   3
set ::clock_delay_buffer     BUFx2_ASAP7_75t_L
set ::clock_delay_step       25
