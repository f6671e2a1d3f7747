# ----------------------------------------------------------------------------
# ir_worst_spots.tcl : worst static drop spots of each supply
# ----------------------------------------------------------------------------

# Reads the database and one voltage map a supply (instance, terminal, layer, x, y and voltage in
# volts, as analyze_power_grid writes it). Prints the worst spots of the macros and of the standard
# cells, each at least 5 um from a worse one, with the macro channel that holds it.
# env: IR_ODB, IR_MAPS (NET=FILE ...), IR_SUPPLY (volts), IR_SPOTS, IR_TITLE

read_db $::env(IR_ODB)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set supply $::env(IR_SUPPLY)
set count  [expr {[info exists ::env(IR_SPOTS)] ? $::env(IR_SPOTS) : 5}]
set apart  5.0

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [regsub {^u_line_buffer\.u_(\w+)\.u_macro$} [$inst getName] {\1}] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set macros [lsort -real -index 1 $macros]

# Channel, macro column or open core that holds a point
proc place_of {x y} {
    set west ""
    foreach macro $::macros {
        lassign $macro name low high top
        if {$x >= $low && $x <= $high} {
            return [expr {$y > $top ? "above $name" : "on $name"}]
        }
        if {$x < $low} {
            if {$y > $top} {
                return "above the row"
            }
            return [expr {$west eq "" ? "west of $name" : "between $west and $name"}]
        }
        set west $name
    }
    return [expr {$y > [lindex $::macros end 3] ? "above the row" : "east of $west"}]
}

puts "# $::env(IR_TITLE)"
puts "# written by runs/ir_worst_spots.tcl from [file tail $::env(IR_ODB)] and its voltage maps"
puts [format "# %-4s %-5s %8s %7s  %-36s %-22s %8s %8s  %s" Net Rank "Drop mV" "Drop %" Instance Cell "x um" "y um" Place]
foreach {net file} $::env(IR_MAPS) {
    set channel [open $file]
    gets $channel
    set points {}
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        if {![string is double -strict $volts]} continue
        set drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
        lappend points [list $drop $inst $x $y]
    }
    close $channel
    if {![llength $points]} {
        error "ir_worst_spots: no points in $file"
    }

    # Macros and standard cells apart, because a macro's current is drawn at one point of its own
    set sorted [lsort -real -decreasing -index 0 $points]
    foreach kind {macro cell} {
        set spots {}
        foreach point $sorted {
            lassign $point drop inst x y
            set master [[$block findInst $inst] getMaster]
            if {[$master isBlock] != ($kind eq "macro")} continue
            set near 0
            foreach spot $spots {
                if {hypot($x - [lindex $spot 2], $y - [lindex $spot 3]) < $apart} {
                    set near 1
                    break
                }
            }
            if {$near} continue
            lappend spots $point
            puts [format "  %-4s %-5s %8.2f %7.3f  %-36s %-22s %8.2f %8.2f  %s" $net "$kind[llength $spots]" \
                [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $inst [$master getName] $x $y [place_of $x $y]]
            if {[llength $spots] == $count} break
        }
    }
}
