# ----------------------------------------------------------------------------
# picture_data.tcl : macros, cell domains and clock trunks for the picture
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/scan.tcl

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set data  [open $::env(PICTURE_DATA) w]

proc microns {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# An OCC control flop sits on its raw clock port, and counts with that port's domain
proc domain_of {inst pin} {
    set domain [clock_domain $inst $pin]
    regsub {^port:(\w+)_clk$} $domain {\1} domain
    return [expr {$domain in $::scan_domains ? $domain : "none"}]
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

# ----------------------------------------------------------------------------
# Outline, port band and macros
# ----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
puts $data "die [microns $die]"

# Port band, the 15 um below the north edge
puts $data [format "band %.3f %.3f %.3f %.3f" [expr {double([$core xMin]) / $dbu}] [expr {double([$die yMax]) / $dbu - 15}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    puts $data "macro [$inst getName] [microns [$inst getBBox]]"
    incr macros
}

# ----------------------------------------------------------------------------
# Cell domains
# ----------------------------------------------------------------------------

# Registers take the domain of their clock, and macro inputs that of the macro clock they are timed
# to. Logic takes the domain of the registers and macro inputs that it feeds, found by a walk back
# from them. Logic that feeds more than one domain, or only ports, is written as none.
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || $pin in {rclk wclk}} continue
            lappend queue [$iterm getNet] [domain_of $inst [expr {[string match w* $pin] ? "wclk" : "rclk"}]]
        }
    } elseif {[is_register $master]} {
        set domain [domain_of $inst CLK]
        set domains($inst) [list $domain]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
            lappend queue [$iterm getNet] $domain
        }
    }
}

for {set index 0} {$index < [llength $queue]} {incr index 2} {
    set net    [lindex $queue $index]
    set domain [lindex $queue [expr {$index + 1}]]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [info exists seen($driver,$domain)]} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [is_register $master]} continue
    set seen($driver,$domain) 1
    lappend domains($driver) $domain
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            lappend queue [$iterm getNet] $domain
        }
    }
}

# Clock buffers, inverters and gates take the domain of the clock they pass
foreach inst [$block getInsts] {
    if {[info exists domains($inst)]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        if {[$inst findITerm $input] ne "NULL"} {
            set domains($inst) [list [domain_of $inst $input]]
        }
    }
}

# Taps, ties and fill stay out of the picture
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
    set kind [expr {[is_register $master] ? "register" : "logic"}]
    set domain none
    if {[info exists domains($inst)]} {
        set found [lsort -unique $domains($inst)]
        if {[llength $found] == 1} {
            set domain $found
        }
    }
    puts $data "$kind $domain [microns [$inst getBBox]]"
    dict incr counts "$kind $domain"
}

# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

set path     [odb::dbWirePath]
set segment  [odb::dbWirePathShape]
set paths    [odb::dbWirePathItr]
set trunks   0
set segments 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "trunk_2s"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "picture_data: trunk net [$net getName] has no routed wire"
    }
    set domain none
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set domain [domain_of [$iterm getInst] [[$iterm getMTerm] getName]]
            break
        }
    }
    puts $data "trunk $domain [$net getName]"
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {[$shape isVia]} continue
            puts $data "wire $domain [[$shape getTechLayer] getName] [microns $shape]"
            incr segments
        }
    }
    incr trunks
}
# ----------------------------------------------------------------------------
# Changes against an earlier database
# ----------------------------------------------------------------------------

# A net counts as rerouted when its wire encoding differs from the earlier database's, or when the
# net is new. Cells are matched by instance name, and fill is left out.
proc wire_words {wire} {
    set words {}
    if {$wire ne "NULL"} {
        for {set index 0} {$index < [$wire length]} {incr index} {
            lappend words [$wire getOpcode $index] [$wire getData $index]
        }
    }
    return $words
}

set changes {}
if {[info exists ::env(PICTURE_BASE_ODB)]} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(PICTURE_BASE_ODB)
    set base_block [[$base_db getChip] getBlock]

    foreach inst [$base_block getInsts] {
        set base_cells([$inst getName]) 1
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        if {[$block findInst [$inst getName]] eq "NULL"} {
            puts $data "removed [microns [$inst getBBox]]"
            dict incr changes removed
        }
    }
    foreach inst [$block getInsts] {
        if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        if {![info exists base_cells([$inst getName])]} {
            puts $data "added [microns [$inst getBBox]]"
            dict incr changes added
        }
    }

    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set base_net [$base_block findNet [$net getName]]
        set wire [$net getWire]
        if {$base_net ne "NULL"} {
            if {[wire_words $wire] eq [wire_words [$base_net getWire]]} continue
            dict incr changes "rerouted nets"
        } else {
            dict incr changes "new nets"
        }
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $segment]} {
                set shape [$segment cget -shape]
                if {[$shape isVia]} continue
                puts $data "rerouted [[$shape getTechLayer] getName] [microns $shape]"
            }
        }
    }
    foreach kind {added removed "rerouted nets" "new nets"} {
        puts $data "changes $kind [expr {[dict exists $changes $kind] ? [dict get $changes $kind] : 0}]"
    }
    if {![dict exists $changes added] && ![dict exists $changes removed]} {
        error "picture_data: no cell differs from $::env(PICTURE_BASE_ODB)"
    }
}
close $data

if {$macros != 10 || $trunks == 0 || $segments == 0} {
    error "picture_data: $macros macros, $trunks trunk nets, $segments trunk segments"
}
foreach domain $::scan_domains {
    if {![dict exists $counts "register $domain"]} {
        error "picture_data: no register found on the $domain clock"
    }
}
puts "picture_data: $macros macros, $trunks trunk nets with $segments segments"
dict for {key count} $counts {
    puts "picture_data: $count cells, $key"
}
dict for {key count} $changes {
    puts "picture_data: $count $key against $::env(PICTURE_BASE_ODB)"
}
