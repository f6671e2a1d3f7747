# ----------------------------------------------------------------------------
# ci_checks.tcl : constraint, macro and supply checks after global placement
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_design $::env(CHECK_ODB)

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "ci: FAIL $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every SDC is read with its warnings captured: a name that matches nothing is a failure
set sdc_files [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $::env(FLOW_SDC)}]
foreach sdc $sdc_files {
    utl::redirectStringBegin
    set status [catch {read_sdc $sdc} message]
    set text   [utl::redirectStringEnd]
    puts -nonewline $text
    if {$status} {
        fail "$sdc does not read: $message"
    }
    foreach line [split $text \n] {
        if {[regexp {WARNING|Warning|ERROR|Error} $line]} {
            fail "$sdc: $line"
        }
    }
}

# Unconstrained endpoints, unclocked registers, loops and generated clock faults. Flops with two
# clocks are expected here, since the flow leaves test_mode free ahead of every clock mux.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [utl::redirectStringEnd]
puts -nonewline $text
foreach line [split [string trim $text] \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ (unconstrained endpoint|register)} $line]
        || [regexp {unclocked|combinational loop|not clocked} $line]} {
        fail "check_setup: $line"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            fail "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $boxes]} {
    fail "no macros found"
}

# The legalizer's own check of every instance, once the cells sit in rows
if {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)} {
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_pins
            if {$open_pins <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_pins > 10} {
    fail "[expr {$open_pins - 10}] more supply pins are unconnected"
}

# Cells sit on no row until legal placement, so the grid itself is checked from its pins down
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        fail "supply net $net is missing"
        continue
    }
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "check_power_grid $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "ci: fail ([llength $failures] findings)"
    exit 1
}
puts "ci: pass"
