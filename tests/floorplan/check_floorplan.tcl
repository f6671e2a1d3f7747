# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed mra against its floorplan and scan targets
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl
source flow/port_band.tcl

# A planted case may replace a flow procedure here
if {[info exists ::env(CHECK_PLANT)]} {
    source $::env(CHECK_PLANT)
}
load_design $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set failures 0
proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        incr ::failures
        puts "floorplan: FAIL $message"
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The target is met on the final database. Placement comes before port buffers, the clock tree, hold
# buffers and repair, which added 13% of cell area in the first pass, so the placed figure may lie up
# to 7 points below the target, and 2 points above for legalization and rounding of the outline.
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
puts [format "floorplan: utilization %.1f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $::target_utilization}]]
expect {$utilization >= $::target_utilization - 0.07 && $utilization <= $::target_utilization + 0.02} \
    [format "utilization %.1f%% outside %.0f%% -7/+2 points" [expr {100 * $utilization}] [expr {100 * $::target_utilization}]]

set ratio [expr {[$die dx] / double([$die dy])}]
expect {abs($ratio - $::aspect_ratio) < 0.001} [format "die aspect %.4f, not %.1f" $ratio $::aspect_ratio]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
expect {[llength $macros] == 10} "[llength $macros] macros, not 10"
set previous [$core xMin]
set order    {}
foreach item [lsort -integer -index 0 $macros] {
    set inst [lindex $item 1]
    set box  [$inst getBBox]
    lappend order [$inst getName]
    expect {[$inst getOrient] eq $::macro_orientation} "[$inst getName] is [$inst getOrient], not $::macro_orientation"
    expect {[$box yMin] == [$core yMin]} "[$inst getName] is not flush with the south core edge"
    set channel [expr {([$box xMin] - $previous) / double($dbu)}]
    expect {$channel >= $::macro_channel} [format "%.2f um channel west of %s" $channel [$inst getName]]
    set previous [$box xMax]
}
set channel [expr {([$core xMax] - $previous) / double($dbu)}]
expect {$channel >= $::macro_channel} [format "%.2f um channel east of the last macro" $channel]

set expected {}
for {set index 0} {$index < 9} {incr index} {
    lappend expected u_line_buffer.u_data_$index.u_macro
}
lappend expected u_line_buffer.u_header.u_macro
expect {$order eq $expected} "macro order west to east is $order"

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Port that drives a net through buffers and inverters: {port inversions}, or empty. The repair's
# buffer tree of scan_en, with its hold cells, stood 16 cells deep at a clock gate of power_pass_1,
# so the walk goes up to 64 cells.
proc driving_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# What drives a gate's test enable, for the findings
proc test_enable {gate} {
    set net [[$gate findITerm SE] getNet]
    if {$net eq "NULL"} {
        return "unconnected"
    }
    set port [driving_port $net]
    if {[llength $port]} {
        lassign $port name inversions
        return [expr {$inversions % 2 ? "$name inverted" : $name}]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[[$iterm getInst] getMaster] getName] [[$iterm getInst] getName]"
        }
    }
    return "net [$net getName], which has no driver"
}

# Drive strength of an ICG master, 2.67 for ICGx2p67DC
proc gate_drive {master} {
    if {![regexp {^ICGx(\d+)(?:p(\d+))?} $master -> whole fraction]} {
        return 0
    }
    return [expr {$whole + ($fraction eq "" ? 0.0 : double("0.$fraction"))}]
}

# Every macro clock pin has a gate of its own, a fixed ICGx5 or larger, since a weaker gate drives
# the 25 fF pin beyond the 60 ps clock slew limit. Its test enable is test_mode, which holds it open in
# shift and capture, and its name keeps the scan, cloning and sizing steps off it. The gate stands in
# the channel row beside the pin, about 2.5 um away, since the rows end 2 um clear of the macro. The
# 10 um limit leaves legalization a few rows and sites, and keeps the gated wire under about 1.5 fF
# (0.145 fF per um), a sixth of what the pin itself adds to the gate's load.
set gate_distance_limit 10.0
set gate_pins           {rclk fab wclk rx}
set macro_gates         {}
set distances           {}
foreach item $macros {
    set macro [lindex $item 1]
    foreach {pin_name domain} $gate_pins {
        set pin   [$macro findITerm $pin_name]
        set label [$macro getName]/$pin_name
        set net   [$pin getNet]
        set gate  ""
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gate [$iterm getInst]
                }
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            set driver [expr {$gate eq "" ? "nothing" : "[[$gate getMaster] getName] [$gate getName]"}]
            expect 0 "macro clock pin $label is driven by $driver, not by a clock gate of its own"
            continue
        }
        set gate_name [$gate getName]
        set master    [[$gate getMaster] getName]
        dict set macro_gates $gate_name $label
        set others [expr {[llength [$net getITerms]] - 2 + [llength [$net getBTerms]]}]
        expect {$others == 0} "macro gate $gate_name drives $others pins besides $label"
        expect {[regexp $::macro_gate_pattern $gate_name]} \
            "macro gate $gate_name of $label is not named as a macro gate, so the scan and tree steps would take it"
        expect {[gate_drive $master] >= 5} "macro gate $gate_name of $label is $master, weaker than ICGx5"
        set enable [test_enable $gate]
        expect {$enable eq "test_mode"} "macro gate $gate_name test enable is $enable, not test_mode"
        set clock [clock_domain $macro $pin_name]
        expect {$clock eq $domain} "macro clock pin $label is clocked from $clock, not $domain"
        if {[$gate getPlacementStatus] in {NONE UNPLACED}} {
            expect 0 "macro gate $gate_name is not placed"
            continue
        }
        lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
        lassign [$pin getAvgXY] found pin_x pin_y
        set distance [expr {(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / double($dbu)}]
        lappend distances $distance
        expect {$distance <= $gate_distance_limit} \
            [format "macro gate %s stands %.1f um from %s, more than %.0f um" $gate_name $distance $label $gate_distance_limit]
    }
}

# Every other inferred gate takes scan_en as its test enable, and each OCC gate keeps its own tied low
set scan_gates 0
set occ_gates  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} continue
    set name [$inst getName]
    if {[regexp $::macro_gate_pattern $name]} {
        expect {[dict exists $macro_gates $name]} "macro gate $name drives no macro clock pin"
    } elseif {[regexp {_occ[./]u_gate[./]g_icg[./]u_cell$} $name]} {
        set enable [test_enable $inst]
        expect {[string match TIELO* $enable]} "OCC gate $name test enable is $enable, not tied low"
        incr occ_gates
    } elseif {![dict exists $macro_gates $name]} {
        set enable [test_enable $inst]
        expect {$enable eq "scan_en"} "clock gate $name test enable is $enable, not scan_en"
        incr scan_gates
    }
}
expect {$occ_gates == 2} "$occ_gates OCC gates, not 2"
set gate_count [expr {2 * [llength $macros]}]
if {[llength $distances]} {
    set gate_text [format "GCLK to pin %.1f to %.1f um (limit %.0f um)" \
        [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances] $gate_distance_limit]
} else {
    set gate_text "none placed"
}
puts "floorplan: macro clock gates [dict size $macro_gates] for $gate_count pins, $gate_text"
puts "floorplan: clock gates on scan_en $scan_gates, OCC gates $occ_gates"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    return [lindex [$bterm getBPins] 0]
}

proc edge_of {bpin} {
    set box [$bpin getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc bits {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set result {}
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
        lappend result "$name\[$bit\]"
    }
    return $result
}

# North order from the hub's pin order: rx control, byte pairs with check bytes, fab control
set north {}
foreach port {link_flit_valid link_flit_head link_up link_credit link_ack_valid link_ack_seq link_ack_epoch} {
    lappend north {*}[bits $port]
}
for {set byte 0} {$byte < 64} {incr byte} {
    if {$byte < 32} {
        lappend north {*}[lrange [bits link_flit] [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    }
    lappend north {*}[lrange [bits line_data] [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    if {$byte % 8 == 7} {
        lappend north {*}[lrange [bits line_check] [expr {$byte - 7}] $byte]
    }
}
foreach port {line_valid line_addr line_tag line_credit line_cpl_valid line_cpl_tag} {
    lappend north {*}[bits $port]
}
expect {[llength $north] == 943} "[llength $north] north pins, not 943"

set last    ""
set pitches {}
set index   0
foreach name $north {
    set bpin [pin_of $name]
    expect {[edge_of $bpin] eq "north"} "$name is on the [edge_of $bpin] edge"
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    expect {$layer eq [lindex $::north_layers [expr {$index % 2}]]} "$name is on $layer"
    set x [expr {([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2}]
    if {$last ne ""} {
        lappend pitches [expr {$x - $last}]
    }
    set last $x
    incr index
}
set low  [tcl::mathfunc::min {*}$pitches]
set high [tcl::mathfunc::max {*}$pitches]

# Tracks of M5 and M7 never share a 0.192 um grid, so each pin may sit 4 nm off the uniform pitch
puts [format "floorplan: north pitch %.3f to %.3f um" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
expect {$low > 0 && ($high - $low) <= round(0.008 * $dbu)} "north pins are out of order or their pitch is not uniform"

set west {}
foreach port {csr_req csr_write csr_addr csr_wdata csr_ack csr_rdata reg_clk scan_clk scan_en scan_in scan_out test_mode fab_rst_n rx_rst_n reg_rst_n} {
    lappend west {*}[bits $port]
}
foreach name $west {
    expect {[edge_of [pin_of $name]] eq "west"} "$name is on the [edge_of [pin_of $name]] edge"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {fab_clk rx_clk} {
    set box [[pin_of $name] getBBox]
    expect {[edge_of [pin_of $name]] eq "south"} "$name is on the [edge_of [pin_of $name]] edge"
    expect {abs(([$box xMin] + [$box xMax]) / 2 - $middle) < 0.1 * [$die dx]} "$name is far from the middle of the south edge"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_signal [[$tech findLayer $::max_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                expect {[$layer getName] eq $::supply_pin_layer} "supply pin [$bterm getName] on [$layer getName]"
            } else {
                expect {[$layer getRoutingLevel] <= $top_signal} "signal pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
expect {$::max_signal_layer eq "M7" && $::supply_layers eq {M8 M9}} "flow settings route signals to $::max_signal_layer and supplies on $::supply_layers"

# Supply wires above M7 only on M8 and M9, and M7 only as via landings
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set level [[$box getTechLayer] getRoutingLevel]
            if {$layer eq "M7"} {
                expect {[$box getDX] < 2 * $dbu && [$box getDY] < 2 * $dbu} "$net strap on M7 beyond a via landing"
            }
            expect {$level <= $top_signal || $layer in $::supply_layers} "$net wire on $layer"
        }
    }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Ports of each fast domain with a register in the north band
set port_groups {
    rx  {link_flit link_flit_valid link_flit_head link_up link_credit link_ack_valid link_ack_seq link_ack_epoch}
    fab {line_valid line_addr line_data line_check line_tag line_credit line_cpl_valid line_cpl_tag}
}

# This walk shares no code with the flow's port_registers, which placement uses to hold these
# registers in the band, so a fault in either shows up as a difference below. Cells are told apart
# by their pins, not their names.
proc signal_pins {inst direction} {
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc is_register {inst} {
    set inputs [signal_pins $inst INPUT]
    return [expr {"D" in $inputs && "CLK" in $inputs}]
}

# Buffers, inverters and hold cells have one input and one output
proc is_repeater {inst} {
    return [expr {[llength [signal_pins $inst INPUT]] == 1 && [llength [signal_pins $inst OUTPUT]] == 1}]
}

# Registers that an input port reaches on D, through repeaters and at most one gate, such as the
# AND that qualifies a valid bit with reset or link_up
proc input_registers {net} {
    set found {}
    set seen  [dict create]
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net gates
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net] && [dict get $seen $net] <= $gates} continue
        dict set seen $net $gates
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                if {[[$iterm getMTerm] getName] eq "D" && $inst ni $found} {
                    lappend found $inst
                }
                continue
            }
            set outputs [signal_pins $inst OUTPUT]
            if {[llength $outputs] != 1} continue
            set output [[$inst findITerm [lindex $outputs 0]] getNet]
            if {$output eq "NULL"} continue
            if {[is_repeater $inst]} {
                lappend queue [list $output $gates]
            } elseif {$gates == 0} {
                lappend queue [list $output 1]
            }
        }
    }
    return $found
}

# Register that drives an output port on Q or QN through repeaters, "tie" for a tie cell, else empty
proc output_register {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_register $inst]} {
            if {[[$driver getMTerm] getName] in {Q QN}} {
                return $inst
            }
            return ""
        }
        set inputs [signal_pins $inst INPUT]
        if {![llength $inputs]} {
            return tie
        }
        if {![is_repeater $inst]} {
            return ""
        }
        set net [[$inst findITerm [lindex $inputs 0]] getNet]
    }
    return ""
}

# Every bit of the link and line interfaces has a register in its own domain, unless a tie cell
# drives it
set registers [dict create]
dict for {domain ports} $port_groups {
    dict set registers $domain {}
    foreach port $ports {
        foreach name [bits $port] {
            set bterm [$block findBTerm $name]
            set net   [$bterm getNet]
            if {$net eq "NULL"} {
                set found {}
            } elseif {[$bterm getIoType] eq "INPUT"} {
                set found [input_registers $net]
            } else {
                set found [output_register $net]
            }
            if {$found eq "tie"} continue
            expect {[llength $found]} "$name has no port register"
            foreach inst $found {
                expect {[clock_domain $inst] eq $domain} "$name register [$inst getName] is on [clock_domain $inst], not $domain"
                if {$inst ni [dict get $registers $domain]} {
                    dict lappend registers $domain $inst
                }
            }
        }
    }
}

# The flow's port_registers must find exactly the same registers
set placed [port_registers]
dict for {domain insts} $registers {
    set walked  [lsort [lmap inst $insts {$inst getName}]]
    set flow    [lsort -unique [lmap inst [dict get $placed $domain] {$inst getName}]]
    set missing {}
    set extra   {}
    foreach name $walked {
        if {$name ni $flow} {
            lappend missing $name
        }
    }
    foreach name $flow {
        if {$name ni $walked} {
            lappend extra $name
        }
    }
    puts [format "floorplan: %s port registers %d by walk, %d by port_registers" $domain [llength $walked] [llength $flow]]
    set first [lindex [lsort [concat $missing $extra]] 0]
    if {$first in $missing} {
        expect 0 "$domain port register $first found by the walk, not by port_registers ([llength $walked] against [llength $flow])"
    } elseif {$first ne ""} {
        expect 0 "$domain port register $first found by port_registers, not by the walk ([llength $walked] against [llength $flow])"
    }
}
foreach domain [dict keys $placed] {
    expect {[dict exists $registers $domain]} "port_registers names domain $domain, which the walk does not know"
}

# ----------------------------------------------------------------------------
# Port band
# ----------------------------------------------------------------------------

set band_bottom [expr {[$die yMax] - round($::band_depth * $dbu)}]
dict for {domain insts} $registers {
    set inside 0
    foreach inst $insts {
        set box [$inst getBBox]
        if {[$box yMin] >= $band_bottom} {
            incr inside
        } else {
            expect 0 [format "%s port register %s stands %.1f um below the north edge" $domain [$inst getName] \
                [expr {([$die yMax] - [$box yMin]) / double($dbu)}]]
        }
    }
    puts [format "floorplan: %s port registers in the north band %d of %d" $domain $inside [llength $insts]]
    expect {[llength $insts] > 0} "no $domain port registers found"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs and ports reached from a net, through the buffers and inverters that repair added
proc scan_loads {net} {
    set found {}
    set nets  [list $net]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chained {}
set chains  0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net     [[$block findBTerm "scan_in\[$index\]"] getNet]
    set domains {}
    set flops   {}
    set ends    0
    while {$net ne "NULL" && [llength $flops] <= 2 * $::scan_max_length} {
        set loads [scan_loads $net]
        set next  [lsearch -all -inline -index 0 $loads flop]
        if {[lsearch -exact $loads [list port "scan_out\[$index\]"]] >= 0} {
            set ends 1
        }
        if {[llength $next] != 1} {
            expect {[llength $next] == 0} "chain $index forks after [llength $flops] flops"
            break
        }
        set flop [lindex $next 0 1]
        lappend flops $flop
        dict set domains [clock_domain $flop] 1
        dict set chained [$flop getName] 1
        set net [[$flop findITerm QN] getNet]
    }
    expect {$ends} "chain $index does not reach scan_out\[$index\]"
    expect {[llength $flops] > 0 && [llength $flops] <= $::scan_max_length} "chain $index holds [llength $flops] flops"
    expect {[dict size $domains] == 1 && [lindex [dict keys $domains] 0] in $::scan_domains} "chain $index spans [dict keys $domains]"
    if {[llength $flops]} {
        set last   [lindex $flops end]
        set source [driving_register [[$last findITerm D] getNet]]
        expect {$source eq "" || [clock_domain $source] eq [clock_domain $last]} "chain $index ends on synchronizer stage [$last getName]"
    }
    incr chains
}
set loose 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        incr loose
    }
}
expect {$loose == 0} "$loose scan flops on no chain"
puts "floorplan: $chains chains, [dict size $chained] flops"

if {$failures} {
    puts "floorplan: fail ($failures findings)"
    exit 1
}
puts "floorplan: pass"
