# ----------------------------------------------------------------------------
# clock_groups.tcl : sinks and sink groups of the fast clock trees
# ----------------------------------------------------------------------------

# The tree stage, its report and the clock swap stage read the trees through these procedures, so
# that each counts the same sinks, groups and drivers. Domains come from clock_domain (scan.tcl).

# Fast domains and their clocks
set ::fast_domains {fab fab_clk rx rx_clk}

proc occ_gate {inst} {
    return [regexp {_occ[./]u_gate[./]g_icg[./]u_cell$} [$inst getName]]
}

proc macro_gate {inst} {
    return [regexp $::macro_gate_pattern [$inst getName]]
}

# Input at which a clock cell takes its clock
proc clock_cell_input {inst} {
    set master [[$inst getMaster] getName]
    return [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
}

# The cell that drives a sink's clock net, and each buffer or gate above it up to the clock mux
proc clock_drivers {iterm} {
    set chain {}
    set net   [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst   [$driver getInst]
        if {![regexp {^(BUF|HB|ICG)} [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[clock_cell_input $inst] getNet]
    }
    return $chain
}

# Sinks of the fast domains, as {domain iterm kind}: the clock pins of flops (kind flop) and of
# macros (kind macro) whose clock comes through a domain's OCC mux. The OCC control flops, on the
# clock pins' own nets, belong to no tree.
proc tree_sinks {} {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            set pins {CLK}
            set kind flop
        } elseif {$master eq $::macro_master} {
            set pins {rclk wclk}
            set kind macro
        } else {
            continue
        }
        foreach pin $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set domain [clock_domain $inst $pin]
            if {![dict exists $::fast_domains $domain]} continue
            lappend sinks [list $domain $iterm $kind]
        }
    }
    return $sinks
}

# Late rising arrival of a sink, ps, or empty where no edge reaches it
proc sink_arrival {iterm} {
    set late [get_property [get_pins [$iterm getName]] arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e12} {
        return ""
    }
    return $late
}

# Groups of sinks that share one driver, as a dict of {domain kind driver input arrivals}. A flop
# group is gated when a clock gate other than the OCC's lies above it, and ungated when it hangs on
# the register tree. Each macro pin is a group of its own, measured at the pin. Input is the pin at
# which the group's clock is delayed or moved ahead: the driver's clock input for flops, and the
# macro gate's CLK for a gated macro pin, so that nothing is ever put between gate and macro.
proc tree_groups {} {
    set groups {}
    foreach sink [tree_sinks] {
        lassign $sink domain iterm kind
        set arrival [sink_arrival $iterm]
        if {$arrival eq ""} continue
        set chain [clock_drivers $iterm]
        if {$kind eq "macro"} {
            set first [lindex $chain 0]
            set input $iterm
            if {$first ne "" && [macro_gate $first]} {
                set input [$first findITerm CLK]
            }
            dict set groups [$iterm getName] [list $domain macro [$iterm getInst] $input [list $arrival]]
            continue
        }
        if {![llength $chain]} continue
        set driver [lindex $chain 0]
        set key    [$driver getName]
        if {![dict exists $groups $key]} {
            set kind ungated
            foreach inst $chain {
                if {[string match ICG* [[$inst getMaster] getName]] && ![occ_gate $inst]} {
                    set kind gated
                }
            }
            dict set groups $key [list $domain $kind $driver [clock_cell_input $driver] {}]
        }
        dict set groups $key [lreplace [dict get $groups $key] 4 4 [concat [lindex [dict get $groups $key] 4] $arrival]]
    }
    return $groups
}

# The fast clocks alone reach the sinks while the other inputs of the OCC muxes are disabled, since
# scan_clk reaches every flop through them too. Case analysis on test_mode would hold the OCC gates
# open, and OpenSTA passes no edge through a gate whose enable is constant. Returns the pins for
# unset_disable_timing.
proc disable_scan_clock_inputs {} {
    set block    [ord::get_db_block]
    set disabled {}
    foreach inst [$block getInsts] {
        if {![regexp {_occ[./]u_mux[./]u_cell$} [$inst getName]]} continue
        set gate [$block findInst [regsub {u_mux([./])u_cell$} [$inst getName] {u_gate\1g_icg\1u_cell}]]
        if {$gate eq "NULL"} {
            error "clock: no OCC gate beside [$inst getName]"
        }
        set gated [[$gate findITerm GCLK] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $gated} continue
            if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
            lappend disabled [get_pins [$iterm getName]]
        }
    }
    set_disable_timing $disabled
    return $disabled
}
