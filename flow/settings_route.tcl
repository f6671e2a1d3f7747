# ----------------------------------------------------------------------------
# settings_route.tcl : clock tree, routing and finishing settings of mra
# ----------------------------------------------------------------------------

# Clock trees
set ::clock_min_layer      M5
set ::clock_root_buffer    BUFx16f_ASAP7_75t_L
set ::clock_buffers        {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::occ_flop_buffer      BUFx4f_ASAP7_75t_L
set ::scan_clock_buffer    BUFx12f_ASAP7_75t_L

# Clock nets route on M4 to M7. With M5 to M7 alone the gate trees of the tag tables met only M6 going
# east-west, and one gcell held 610 tracks of demand for 17.
set ::clock_route_min_layer M4

# Repair after the tree, ps. The second pass lost 7.7 to 8.3 ps of setup and 3.6 to 6.8 ps of hold
# from the tree's placement estimate to global route, so the tree's repair keeps that much back.
set ::cts_setup_margin     10
set ::cts_hold_margin      8
set ::hold_buffer_percent  25

# Design repair keeps this share of the slew limit back, %. In the fourth pass ten enable
# pins of clock gate copies, on the nets that fan one enable out to a gate's copies, read 338 ps
# extracted at SS against the constraints' 320 ps, after repairs that kept no margin.
set ::repair_slew_margin   10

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

# ECO on the routed database, ps. In the third pass the whole block was routed again after the
# repair, and the hold paths repaired to a margin of 3 ps came out at -0.6 ps at FF, so hold keeps
# 6 ps. Setup came out at +11.9 ps after the same route with 3 ps. The route of the touched nets
# alone moves fewer wires; the margins are kept.
set ::eco_setup_margin     3
set ::eco_hold_margin      6

# Endpoints that hold repair leaves short take one delay cell a round, while their setup slack keeps
# this reserve, ps
set ::hold_mend_cell           HB4xp67_ASAP7_75t_L
set ::hold_mend_rounds         8
set ::hold_mend_setup_reserve  60

# Hold repair puts no delay on a load whose setup slack would fall below this reserve, ps, so that a
# stem shared with a setup-critical branch keeps its delay off. In power_pass_1 a 105 ps delay cell
# stood on a path that closed at +1.4 ps.
set ::hold_setup_reserve       25

# Threshold swap on the routed ECO database: endpoints below the margin, ps, take one own-flavor
# swap a round
set ::vt_swap_margin       2
set ::vt_swap_rounds       12

# Clock gates: the OCC gates drive each domain's root, and no inferred gate drives more than the limit
set ::occ_gate_cell        ICGx4_ASAP7_75t_L
set ::clock_gate_limit     20
set ::clock_gate_sizes     {6 ICGx2_ASAP7_75t_L 14 ICGx3_ASAP7_75t_L 999 ICGx4_ASAP7_75t_L}

# Clock slew at every sink, ps, at SS on the placement estimate. The limit is 60 ps at TT on
# extracted wires. On the pins over it in the third pass, TT extracted read 0.64 to 0.77 of SS
# estimated; in the fourth pass, with a target of 65 ps here, five flops behind one ICGx5 of 17 flops
# read 61.2 ps here and 65.5 ps at TT extracted, 1.07 times as much. At 50 ps here, that ratio comes
# to 53.5 ps. Gates and clock buffers are sized up in these steps, and one past the last is split.
set ::clock_slew_target      50
set ::clock_slew_rounds      8
set ::clock_gate_steps       {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set ::clock_buffer_steps     {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Leaf clusters of the tree, and the window within which each domain's register tree leaf groups are
# balanced, ps
set ::clock_cluster_size     32
set ::clock_cluster_diameter 60
set ::clock_balance_window   50
set ::clock_balance_rounds   4
set ::clock_late_rounds      4
set ::clock_delay_buffer     BUFx2_ASAP7_75t_L
set ::clock_delay_step       25
set ::clock_root_delay_rounds 3

# Each gated group's mean arrival stands within this of its domain's ungated flop mean, ps: half the
# delay step of one pad and 2.5 ps for the pad's spread (derived in clock.tcl)
set ::clock_gated_window     15

# Insertion ceiling on the placement estimate, ps. On release_2_0's routed database the latest sink
# of each group read 20 ps earlier to 7 ps later on extracted wires than on this estimate, so the
# ceiling keeps 10 ps inside the 350 ps limit, and the clock swap after routing only trims.
set ::clock_insertion_ceiling 340

# Macro clock pins are set 5 to 35 ps ahead of their domain's flop mean, inside the clock-tree
# check's 0 to 40 ps, since extraction moves them by a few ps against the placement estimate
set ::macro_early_low        5
set ::macro_early_high       35
set ::macro_step_rounds      6

# A BUFx2 pad on a macro clock pin added 60 to 100 ps on the placement estimate in trial_2, more
# than the window, so pads start at BUFx8
set ::macro_delay_buffer     BUFx8_ASAP7_75t_L
