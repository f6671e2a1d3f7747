# ----------------------------------------------------------------------------
# clock_tree_gate_stopped.tcl : one macro clock pin without a clock arrival
# ----------------------------------------------------------------------------

# Sourced by the clock-tree check through CHECK_PLANT, after the mode's constraints. The clock arc
# of the cell that drives the first macro's read clock pin is disabled, as the stock ICG view stops
# a macro gate whose test enable is held at 1. Without macro gates that cell is a leaf buffer.
set plant_macro [[ord::get_db_block] findInst u_line_buffer.u_data_0.u_macro]
if {$plant_macro eq "NULL"} {
    error "plant: no macro u_line_buffer.u_data_0.u_macro"
}
set plant_driver ""
foreach iterm [[[$plant_macro findITerm rclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
        set plant_driver [$iterm getInst]
    }
}
if {$plant_driver eq ""} {
    error "plant: nothing drives u_line_buffer.u_data_0.u_macro/rclk"
}
set plant_arc [expr {[string match ICG* [[$plant_driver getMaster] getName]] ? {CLK GCLK} : {A Y}}]
set_disable_timing -from [lindex $plant_arc 0] -to [lindex $plant_arc 1] [get_cells [$plant_driver getName]]
puts "plant: clock arc [join $plant_arc { to }] of [$plant_driver getName] ([[$plant_driver getMaster] getName]) disabled"
