# ----------------------------------------------------------------------------
# plant_grid_strap.tcl : database copy with one VDD strap cut out
# ----------------------------------------------------------------------------

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set west  [$block findInst u_line_buffer.u_data_3.u_macro]
set east  [$block findInst u_line_buffer.u_data_4.u_macro]
if {$west eq "NULL" || $east eq "NULL"} {
    error "plant_grid_strap: data macros 3 and 4 not found"
}
set low  [[$west getBBox] xMax]
set high [[$east getBBox] xMin]

# The easternmost VDD strap of the channel between data macros 3 and 4, as in the grid that left
# one VDD strap against two VSS straps there
set target ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] <= [$box getDX]} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$centre > $low && $centre < $high && ($target eq "" || $centre > $target_centre)} {
            set target        $box
            set target_centre $centre
        }
    }
}
if {$target eq ""} {
    error "plant_grid_strap: no VDD strap between data macros 3 and 4"
}

puts [format "plant_grid_strap: VDD strap at x %.3f um removed" [expr {$target_centre / double([$block getDbUnitsPerMicron])}]]
odb::dbSBox_destroy $target
write_db $::env(PLANT_ODB)
