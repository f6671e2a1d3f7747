# ----------------------------------------------------------------------------
# port_band.tcl : port registers of the fast domains
# ----------------------------------------------------------------------------

# Port prefixes of each fast domain's north band registers
set ::band_ports {
    rx  {link_flit link_flit_valid link_flit_head link_ack_valid link_ack_seq link_ack_epoch link_credit link_up}
    fab {line_valid line_addr line_data line_check line_tag line_credit line_cpl_valid line_cpl_tag}
}

# Depth of the band below the north die edge, in um
set ::band_depth 15.0

# Registers whose D pin a net reaches, looking forward through buffers and inverters. A port whose
# register takes it through one gate, such as a valid bit qualified by link_up, is followed through
# any cell, six deep, when buffers and inverters reach no register (the final database can put two
# hold cells and a port buffer ahead of link_flit_valid's AND3).
proc loaded_registers {net {through {^(BUF|INV|HB)}} {levels 4}} {
    set result {}
    set start  $net
    set nets   [list $net]
    for {set depth 0} {$depth < $levels && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend result $inst
                } elseif {[regexp $through $master] && [$inst findITerm Y] ne "NULL"} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set nets $next
    }
    if {![llength $result] && $through ne "."} {
        return [loaded_registers $start . 6]
    }
    return $result
}

# Port registers of each fast domain, as a dict of domain and instances. An input port's register
# takes the port on its D pin, and an output port's register drives it through buffers and inverters.
proc port_registers {} {
    set result [dict create rx {} fab {}]
    dict for {domain pairs} [port_register_pins] {
        foreach pair $pairs {
            if {[lsearch -exact [dict get $result $domain] [lindex $pair 0]] < 0} {
                dict lappend result $domain [lindex $pair 0]
            }
        }
    }
    return $result
}

# Port registers with the port of each, as a dict of domain and {instance port} pairs
proc port_register_pins {} {
    set block  [ord::get_db_block]
    set result [dict create rx {} fab {}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        regsub {\[\d+\]$} $name {} port
        set domain ""
        dict for {candidate ports} $::band_ports {
            if {$port in $ports} {
                set domain $candidate
            }
        }
        if {$domain eq "" || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [loaded_registers [$bterm getNet]]
        } else {
            set registers [driving_register [$bterm getNet]]
        }
        foreach inst $registers {
            dict lappend result $domain [list $inst $bterm]
        }
    }
    return $result
}
