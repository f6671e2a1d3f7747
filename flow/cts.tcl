# ----------------------------------------------------------------------------
# cts.tcl : clock trees, port budgets and timing repair of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/report_clock.tcl
source flow/settings_route.tcl
source flow/clock.tcl
source flow/scan.tcl
source flow/hold.tcl
load_design $build_dir/3_place.odb
read_sdc $::env(FLOW_SDC)

set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_min_layer-$::max_signal_layer

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

size_occ_gates $::occ_gate_cell
place_occ_units
clone_clock_gates $::clock_gate_limit
size_clock_gates
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is a lower-layer average. Trunks run on M5 to M7, so the tree
# is built against M5.
set_wire_rc -clock -layer $::clock_min_layer

# Each domain's tree starts at its clock mux and ends at the clock gates, which drive their flops
# directly, and at the macro gates, whose clock pins stand for their macro pins. Gate trees of their
# own came out 35 to 45 ps after the ungated flops, since the builder does not balance a gate's tree
# against its parent. The nets from the clock pins to the OCCs stay unbuffered, so that the OCC
# control flops are not padded out to the latency of the whole domain, which would break the gates'
# enable timing.
set block [ord::get_db_block]
set tree_nets {}
foreach inst [$block getInsts] {
    if {[regexp {(_occ[./]u_mux|u_reg_clock_mux)[./]u_cell$} [$inst getName]]} {
        lappend tree_nets [[$inst findITerm Y] getNet]
    }
}
puts "cts: [llength $tree_nets] clock nets"

clock_tree_synthesis \
    -clk_nets        [lmap net $tree_nets {$net getName}] \
    -root_buf        $::clock_root_buffer \
    -buf_list        $::clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         $::clock_cluster_size \
    -sink_clustering_max_diameter $::clock_cluster_diameter \
    -apply_ndr       none \
    -repair_clock_nets

repair_clock_nets

# The scan clock runs from the west edge to the register port mux, both OCCs and the request flop
buffer_scan_clock $::scan_clock_buffer

# ----------------------------------------------------------------------------
# OCC control flops
# ----------------------------------------------------------------------------

# The control flops share the clock pin's net with their gate. They get one buffer of their own,
# beside them, so that each register of the block is clocked through a tree. The buffer goes in
# before balancing, because it changes the load on the clock pin's net: put in after it, in
# power_pass_1, it moved every sink of the tree by about 13 ps. The estimate must be current for
# insert_buffer (EST-0104).
estimate_parasitics -placement
foreach {port unit} {fab_clk u_fab_occ rx_clk u_rx_occ} {
    set net   [[$block findBTerm $port] getNet]
    set loads {}
    set load_iterms {}
    set x     0
    set y     0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend load_iterms $iterm
        incr x [lindex [$inst getLocation] 0]
        incr y [lindex [$inst getLocation] 1]
    }
    if {![llength $loads]} {
        error "cts: no control flops of $unit on $port"
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / [llength $loads] / double($dbu)}] [expr {$y / [llength $loads] / double($dbu)}]]
    insert_buffer -buffer_cell $::occ_flop_buffer -load_pins $loads -location $location \
        -buffer_name ${unit}_control_buffer -net_name ${unit}_control_clock
    set control [[lindex $load_iterms 0] getNet]
    $control setSigType CLOCK
    puts "cts: [llength $loads] control flops of $unit on [$control getName]"
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# The builder balances the gates' clock pins, not the flops behind them, and the register tree apart
# from the gate tree. The groups are balanced against the register tree and the insertion ceiling,
# and the macro clock pins are set through their gates.
set_propagated_clock [all_clocks]
repair_clock_slews $::clock_slew_target $::clock_slew_rounds
delay_register_trees $::clock_delay_buffer $::clock_root_delay_rounds
balance_clock_groups $::clock_balance_window $::clock_delay_buffer $::clock_balance_rounds
repair_clock_slews $::clock_slew_target $::clock_slew_rounds

# The macro pins are set last, since the slew repair splits the buffers that drive their gates: in
# the first trial with gates it left the rx_clk macro pins 36 to 48 ps early after the step had set
# them 7 to 34 ps early
step_macro_clock_pins $::macro_early_low $::macro_early_high $::macro_step_rounds

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Every clock net that drives only clock buffers, inverters or gates is trunk, and takes twice the
# spacing of M4 to M7. Leaf nets to flops and macros keep the default rule. The width stays at each
# layer's own, because ASAP7's M4 and M5 take rectangles of that width only: with double width the
# router left 989 rectangle-only markers on them. The rule names every layer, the lower ones at
# their defaults, since parasitic estimation stops on a layer that a net's rule leaves out.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set rule  [odb::dbTechNonDefaultRule_create $block trunk_2s]
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set scale [expr {$layer_name in {M4 M5 M6 M7} ? 2 : 1}]
    set layer_rule [odb::dbTechLayerRule_create $rule $layer]
    $layer_rule setWidth   [$layer getWidth]
    $layer_rule setSpacing [expr {$scale * [$layer getSpacing]}]
}

set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
            incr sinks
        }
    }
    if {$loads > 0 && $sinks == 0} {
        $net setNonDefaultRule $rule
        incr trunks
    }
}
puts "cts: $trunks trunk nets on rule trunk_2s"

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The constraints count port delays from the registers' mean clock arrival, so they are read again
# once the tree has latencies
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_stage 4_1_cts_built
report_clock_latencies 4_1_cts_built
report_clock_groups 4_1_cts_built
write_db $build_dir/4_1_cts_built.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $::repair_slew_margin
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::cts_setup_margin -max_passes 6 -skip_gate_cloning
detailed_placement
estimate_parasitics -placement

# Hold is repaired at both corners, with a margin for the estimate against extracted wires
repair_timing -hold -hold_margin $::cts_hold_margin -setup_margin $::hold_setup_reserve \
    -max_buffer_percent $::hold_buffer_percent -skip_gate_cloning
detailed_placement
estimate_parasitics -placement
mend_hold $::hold_mend_cell $::hold_mend_rounds $::hold_mend_setup_reserve
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
report_stage 4_cts
report_clock_latencies 4_cts
report_clock_groups 4_cts
save_stage 4_cts
write_sdc $build_dir/4_cts.sdc
