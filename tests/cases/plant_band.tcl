# ----------------------------------------------------------------------------
# plant_band.tcl : database copy with one port register off the band
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl
source flow/port_band.tcl
load_design $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The register of link_flit[0] moves 40 um south of the north edge
set flop [lindex [loaded_registers [[$block findBTerm {link_flit[0]}] getNet]] 0]
if {$flop eq ""} {
    error "plant: no register of link_flit\[0\]"
}
set x [lindex [$flop getLocation] 0]
$flop setLocation $x [expr {[$die yMax] - round(40 * $dbu)}]
puts "plant: [$flop getName] moved to 40 um below the north edge"
write_db $::env(PLANT_ODB)
