# ----------------------------------------------------------------------------
# hold_on_setup.tcl : hold delay cells on setup-critical paths
# ----------------------------------------------------------------------------

# Lists every hold delay cell (repair_timing's hold<n> and the flow's holdfix_<round>_<n>) whose
# output lies on a path with less than HOLD_SETUP_LIMIT ps (25 by default) of setup slack, timed in
# func at SS on the extracted wires of a routed database. A report for the run records, not a check,
# which make hold-on-setup runs on the final database (HOLD_ODB) and its SPEF (HOLD_SPEF).

source flow/setup.tcl
if {$::timing_corners ne "SS"} {
    error "hold_on_setup: run at SS alone (TIMING_CORNERS=SS)"
}
set limit [expr {[info exists ::env(HOLD_SETUP_LIMIT)] ? $::env(HOLD_SETUP_LIMIT) : 25}]
load_design $::env(HOLD_ODB)
read_spef -corner SS $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc constraints/mra_func.sdc

# Slacks come back in the user time unit, which the ASAP7 libraries set to 1 ps
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    error "hold_on_setup: time unit is [sta::unit_scale time] s, not 1 ps"
}

set cells 0
set listed {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp {^hold([0-9]+|fix_[0-9]+_[0-9]+)$} $name]} continue
    incr cells
    set pin [get_pins $name/Y]
    if {$pin eq ""} {
        error "hold_on_setup: $name has no output Y"
    }
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        error "hold_on_setup: no slack at $name/Y"
    }
    if {$setup < $limit} {
        lappend listed [list $name [[$inst getMaster] getName] $setup $hold]
    }
}
if {$cells == 0} {
    error "hold_on_setup: no hold delay cell found"
}
puts [format "hold_on_setup: %d hold delay cells, %d on paths with less than %s ps of setup slack at SS in func" \
    $cells [llength $listed] $limit]
foreach item [lsort -real -index 2 $listed] {
    puts [format "hold_on_setup: %-24s %-24s setup %+7.1f ps  hold %+7.1f ps" {*}$item]
}
