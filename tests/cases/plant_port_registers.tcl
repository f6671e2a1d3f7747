# ----------------------------------------------------------------------------
# plant_port_registers.tcl : placement's port register list one short
# ----------------------------------------------------------------------------

# Sourced by the floorplan check through CHECK_PLANT, after flow/port_band.tcl
rename port_registers port_registers_complete

proc port_registers {} {
    set result  [port_registers_complete]
    set dropped [lindex [dict get $result rx] end]
    if {$dropped eq ""} {
        error "plant: port_registers found no rx register to leave out"
    }
    dict set result rx [lrange [dict get $result rx] 0 end-1]
    puts "plant: port_registers leaves out [$dropped getName]"
    return $result
}
