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

# Registers whose D pin a net reaches, looking forward through buffers and inverters
proc loaded_registers {net} {
    set result {}
    set nets   [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(DFF|SDF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend result $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set nets $next
    }
    return $result
}

# Port registers of each fast domain, as a dict of domain and instances. An input port's register
# takes the port on its D pin, and an output port's register drives it through buffers and inverters.
proc port_registers {} {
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
            if {[lsearch -exact [dict get $result $domain] $inst] < 0} {
                dict lappend result $domain $inst
            }
        }
    }
    return $result
}
