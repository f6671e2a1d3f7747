# ----------------------------------------------------------------------------
# check_layers.tcl : routed signal and supply layers of mra
# ----------------------------------------------------------------------------

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb     [setting CHECK_ODB build/mra_1250/6_final.odb]
set out_dir [setting CHECK_OUT build/checks/layers]

file mkdir $out_dir
set report   [open $out_dir/layers.txt w]
set findings {}

proc note {line} {
    puts "layers: $line"
    puts $::report $line
}

proc finding {line} {
    lappend ::findings $line
    note "FAIL $line"
}

proc verdict {summary} {
    set line [expr {[llength $::findings] ? "fail [join [lrange $::findings 0 2] {; }]" : "pass $summary"}]
    if {[llength $::findings] > 3} {
        append line " ([llength $::findings] findings)"
    }
    note "verdict: $line"
    close $::report
    set channel [open $::out_dir/layers.result w]
    puts $channel "layers: $line"
    close $channel
    exit [expr {[llength $::findings] ? 1 : 0}]
}

note "database $odb"
if {![file exists $odb]} {
    finding "$odb not found"
    verdict ""
}
read_db $odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Copy for the floorplan check
# ----------------------------------------------------------------------------

# The floorplan check counts every instance in its utilization, so it reads a copy without fill
set spacers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr spacers
    }
}
write_db $out_dir/floorplan.odb
note "$spacers fill and decap cells left out of the copy $out_dir/floorplan.odb"

set top_signal [[$tech findLayer $::max_signal_layer] getRoutingLevel]

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

set length   {}
set high     {}
set unrouted {}
set routed   0
set decoder  [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set layers {}
    set wire   [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        $decoder begin $wire
        set last ""
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} break
            if {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
                set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                dict set layers [[$via getBottomLayer] getName] [[$via getBottomLayer] getRoutingLevel]
                dict set layers [[$via getTopLayer] getName] [[$via getTopLayer] getRoutingLevel]
                continue
            }
            if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                            $::odb::dbWireDecoder_VWIRE]} {
                set last ""
            }
            set layer [$decoder getLayer]
            if {$layer eq "NULL"} continue
            dict set layers [$layer getName] [$layer getRoutingLevel]
            if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
                if {$last ne ""} {
                    set step [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
                    dict incr length [$layer getName] $step
                }
                set last [list $x $y]
            }
        }
    } elseif {$terms >= 2} {
        lappend unrouted [$net getName]
    }

    # Special wires of signal nets
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    dict set layers [$layer getName] [$layer getRoutingLevel]
                }
            } else {
                dict set layers [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel]
            }
        }
    }
    dict for {name level} $layers {
        if {$level > $top_signal} {
            dict lappend high $name [$net getName]
        }
    }
}

note "signal nets: $routed with wires, [llength $unrouted] with two or more pins and no wire"
note "Layer     Signal wire um"
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $length $name]} {
        note [format "%-6s %14.1f" $name [expr {[dict get $length $name] / double($dbu)}]]
    }
}

if {$routed == 0} {
    finding "no signal net has a wire: $odb is not routed"
} elseif {[llength $unrouted]} {
    finding "[llength $unrouted] signal nets have no wire, such as [lindex $unrouted 0]"
}
dict for {name nets} $high {
    finding "[llength $nets] signal nets on $name above $::max_signal_layer, such as [lindex $nets 0]"
}

# ----------------------------------------------------------------------------
# Supply wires
# ----------------------------------------------------------------------------

# The mesh runs on M8 and M9, so each supply needs wires on both, and nothing above them
set top_supply [tcl::mathfunc::max {*}[lmap name $::supply_layers {[$tech findLayer $name] getRoutingLevel}]]
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        finding "supply net $net is missing"
        continue
    }
    set supply {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            dict incr supply [$layer getName]
            if {[$layer getRoutingLevel] > $top_supply} {
                finding "$net wire on [$layer getName] above [lindex $::supply_layers end]"
            }
        }
    }
    note "$net wires by layer: [join [lmap {name count} $supply {format "%s %d" $name $count}] {, }]"
    foreach name $::supply_layers {
        if {![dict exists $supply $name]} {
            finding "$net has no wire on $name"
        }
    }
}

verdict "signal nets $routed routed on [join [dict keys $length] {, }], none above $::max_signal_layer; supplies on [join $::supply_layers { and }]"
