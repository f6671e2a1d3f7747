# ----------------------------------------------------------------------------
# plant_macro_gate.tcl : database copy with two faulty macro clock gates
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_design $::env(CHECK_ODB)

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[regexp $::macro_gate_pattern [$inst getName]]} {
        lappend gates $inst
    }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {[llength $gates] < 2} {
    error "plant: [llength $gates] macro clock gates found, two needed"
}

# The first gate's test enable moves from test_mode to scan_en, as the scan step would do to it
set gate [lindex $gates 0]
set pin  [$gate findITerm SE]
$pin disconnect
$pin connect [[$block findBTerm scan_en] getNet]
puts "plant: [$gate getName] test enable moved to scan_en"

# The last gate becomes an ICGx2, as the tree's sizing step would make it
set gate [lindex $gates end]
$gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
puts "plant: [$gate getName] is ICGx2_ASAP7_75t_L"
write_db $::env(PLANT_ODB)
