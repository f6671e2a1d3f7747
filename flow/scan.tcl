# ----------------------------------------------------------------------------
# scan.tcl : clock domains, scan swap and stitching by location
# ----------------------------------------------------------------------------

# Clock muxes that start each domain's tree
set ::domain_roots {
    fab {^u_fab_occ[./]u_mux[./]u_cell$}
    rx  {^u_rx_occ[./]u_mux[./]u_cell$}
    reg {^u_reg_clock_mux[./]u_cell$}
}

# Register whose bits end each domain's chains. The sign-off crossing entry for scan_out names these
# registers, so it holds for every placement.
set ::chain_end_registers {
    fab line_data
    rx  flit
    reg csr_rdata
}

# Domain of a register: the clock mux its clock comes from, through gates, buffers and inverters.
# A register on a raw clock port, such as an OCC control flop, gets that port's name.
proc clock_domain {inst {pin CLK}} {
    set net [[$inst findITerm $pin] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return "port:[$bterm getName]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return none
        }
        foreach {domain pattern} $::domain_roots {
            if {[regexp $pattern [$driver getName]]} {
                return $domain
            }
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return none
        }
    }
    return none
}

# The register that drives a net, looking back through buffers and inverters
proc driving_register {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------

# DFFHQN flops of the fab, rx and reg domains become SDFH with the same drive. Flops on raw clocks
# (the OCC control) and the reset synchronizers, which have no scan twin, keep their cells.
proc swap_scan_flops {} {
    set block    [ord::get_db_block]
    set db       [ord::get_db]
    set scan_en  [[$block findBTerm scan_en] getNet]
    set swapped  0
    set skipped  {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavor]} continue
        set domain [clock_domain $inst]
        if {$domain ni $::scan_domains} {
            dict lappend skipped $domain [$inst getName]
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} {
            error "scan: no scan twin for $master"
        }
        replace_flop $inst $twin $scan_en
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH"
    dict for {domain names} $skipped {
        puts "scan: [llength $names] flops on $domain stay off the chains, such as [lindex $names 0]"
    }
    return $swapped
}

# The scan twin has two more pins, so the flop is replaced under the same name and nets
proc replace_flop {inst twin scan_en} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en
    return $flop
}

# The inferred clock gates take scan_en as their test enable. The OCC gates keep theirs tied low,
# and the macro gates keep test_mode, which holds them open in shift and capture.
proc enable_clock_gates {} {
    set block   [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set count   0
    set kept    0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[regexp {_occ[./]u_gate[./]g_icg[./]u_cell$} [$inst getName]]} continue
        if {[regexp $::macro_gate_pattern [$inst getName]]} {
            incr kept
            continue
        }
        set pin [$inst findITerm SE]
        set old [$pin getNet]
        $pin disconnect
        $pin connect $scan_en
        remove_dead_ties $old
        incr count
    }
    puts "scan: $count clock gates enabled by scan_en, $kept macro clock gates left on test_mode"
}

# A tie cell whose net has lost its last load is removed with the net
proc remove_dead_ties {net} {
    if {$net eq "NULL"} {
        return
    }
    set loads  0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
        return
    }
    if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Elements of a domain's chains: single flops, or a synchronizer's stages in order, so that a first
# stage feeds only its second stage and never ends a chain. Flops that take data straight from
# another domain without a second stage are listed in ::chain_avoid_end.
proc chain_elements {domain} {
    set block   [ord::get_db_block]
    set members {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[clock_domain $inst] ne $domain} continue
        lappend members $inst
    }

    set follower {}
    set first    {}
    foreach inst $members {
        set source [driving_register [[$inst findITerm D] getNet]]
        if {$source eq ""} continue
        set source_domain [clock_domain $source]
        if {$source_domain ne $domain} {
            dict set first [$inst getName] 1
        }
    }
    foreach inst $members {
        set source [driving_register [[$inst findITerm D] getNet]]
        if {$source ne "" && [dict exists $first [$source getName]]} {
            dict set follower [$source getName] $inst
        }
    }

    # First stages go first, so that their second stages are still free to join them
    set ordered  {}
    foreach inst $members {
        if {[dict exists $first [$inst getName]]} {
            set ordered [linsert $ordered 0 $inst]
        } else {
            lappend ordered $inst
        }
    }

    set elements {}
    set taken    {}
    foreach inst $ordered {
        set name [$inst getName]
        if {[dict exists $taken $name]} continue
        set element [list $inst]
        dict set taken $name 1
        while {[dict exists $follower [[lindex $element end] getName]]} {
            set next [dict get $follower [[lindex $element end] getName]]
            if {[dict exists $taken [$next getName]]} break
            lappend element $next
            dict set taken [$next getName] 1
        }
        lappend elements $element
    }
    foreach element $elements {
        set name [[lindex $element end] getName]
        if {[dict exists $first $name]} {
            dict set ::chain_avoid_end $name 1
        }
    }
    return $elements
}

# Chains per domain: as few as the length limit allows, then the spare ports to the longest
proc share_chains {sizes ports} {
    set counts {}
    set total  0
    dict for {domain size} $sizes {
        set count [expr {max(1, int(ceil($size / double($::scan_max_length))))}]
        dict set counts $domain $count
        incr total $count
    }
    if {$total > $ports} {
        error "scan: $total chains of at most $::scan_max_length flops need more than $ports scan ports"
    }
    for {} {$total < $ports} {incr total} {
        set longest ""
        dict for {domain size} $sizes {
            set length [expr {$size / double([dict get $counts $domain])}]
            if {$longest eq "" || $length > $best} {
                set longest $domain
                set best    $length
            }
        }
        dict incr counts $longest
    }
    return $counts
}

# Order elements into vertical strips of equal size, each walked in rows of alternating direction
proc order_by_location {elements count} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed  {}
    foreach element $elements {
        lassign [[lindex $element 0] getLocation] x y
        lappend keyed [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $element]
    }
    set keyed  [lsort -real -index 0 $keyed]
    set sizes  {}
    foreach item $keyed {
        lappend sizes [llength [lindex $item 2]]
    }
    set total  [tcl::mathop::+ {*}$sizes]
    set chains {}
    set start  0
    for {set chain 0} {$chain < $count} {incr chain} {
        set goal  [expr {double($total) * ($chain + 1) / $count}]
        set end   $start
        set sum   [expr {$chain == 0 ? 0 : [tcl::mathop::+ 0 {*}[lrange $sizes 0 [expr {$start - 1}]]]}]
        while {$end < [llength $keyed] && $sum + [lindex $sizes $end] <= $goal + 0.5} {
            set sum [expr {$sum + [lindex $sizes $end]}]
            incr end
        }
        set strip  [lrange $keyed $start [expr {$end - 1}]]
        set start  $end
        set rows   {}
        foreach item $strip {
            dict lappend rows [expr {int([lindex $item 1] / 5.4)}] $item
        }
        set ordered {}
        set flip 0
        foreach row [lsort -integer [dict keys $rows]] {
            set items [lsort -real -index 0 [dict get $rows $row]]
            if {$flip} {
                set items [lreverse $items]
            }
            set flip [expr {!$flip}]
            foreach item $items {
                lappend ordered {*}[lindex $item 2]
            }
        }
        lappend chains $ordered
    }
    return $chains
}

# Register of a flop, its name without bit index or cell suffix
proc register_name {inst} {
    regexp {^[^\\\[$]+} [$inst getName] name
    return $name
}

# Each chain ends on the free bit of the end register nearest its last flop, and a bit taken from
# another chain leaves that chain. A flop that takes data from another domain never ends a chain.
proc end_on_register {chains register} {
    set bits {}
    foreach chain $chains {
        foreach flop $chain {
            if {[register_name $flop] eq $register && ![dict exists $::chain_avoid_end [$flop getName]]} {
                lappend bits $flop
            }
        }
    }
    if {[llength $bits] < [llength $chains]} {
        error "scan: $register has [llength $bits] bits for [llength $chains] chains"
    }

    set taken {}
    set ends  {}
    foreach chain $chains {
        lassign [[lindex $chain end] getLocation] x y
        set best ""
        foreach bit $bits {
            if {[dict exists $taken [$bit getName]]} continue
            lassign [$bit getLocation] bit_x bit_y
            set distance [expr {abs($bit_x - $x) + abs($bit_y - $y)}]
            if {$best eq "" || $distance < $nearest} {
                set best    $bit
                set nearest $distance
            }
        }
        dict set taken [$best getName] 1
        lappend ends $best
    }

    set ended {}
    foreach chain $chains end $ends {
        set flops {}
        foreach flop $chain {
            if {![dict exists $taken [$flop getName]]} {
                lappend flops $flop
            }
        }
        lappend flops $end
        lappend ended $flops
    }
    return $ended
}

# Each chain runs from scan_in[i] through the flops' SI and QN to scan_out[i]
proc connect_chain {index flops} {
    set block [ord::get_db_block]
    set input [$block findBTerm "scan_in\[$index\]"]
    set net   [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $input connect $net
    }
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set old    [$output getNet]
    $output disconnect
    remove_dead_buffers $old
    $output connect $net
}

# The tie-off that drove a scan output before stitching, with any buffer in between
proc remove_dead_buffers {net} {
    if {$net eq "NULL"} {
        return
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        remove_dead_buffers $input
        return
    }
    remove_dead_ties $net
}

proc stitch_chains {} {
    set ::chain_avoid_end {}
    set block [ord::get_db_block]
    set ports 0
    while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
        incr ports
    }
    set elements {}
    set sizes    {}
    foreach domain $::scan_domains {
        dict set elements $domain [chain_elements $domain]
        set size 0
        foreach element [dict get $elements $domain] {
            incr size [llength $element]
        }
        dict set sizes $domain $size
    }
    set counts [share_chains $sizes $ports]

    set index 0
    foreach domain $::scan_domains {
        if {![dict exists $::chain_end_registers $domain]} {
            error "scan: no end register for the chains of $domain"
        }
        set register [dict get $::chain_end_registers $domain]
        set chains   [order_by_location [dict get $elements $domain] [dict get $counts $domain]]
        foreach flops [end_on_register $chains $register] {
            if {[llength $flops] > $::scan_max_length} {
                error "scan: chain $index of $domain holds [llength $flops] flops"
            }
            connect_chain $index $flops
            puts [format "scan: chain %2d  %-4s %4d flops, ends on %s" $index $domain [llength $flops] \
                [[lindex $flops end] getName]]
            incr index
        }
    }
}
