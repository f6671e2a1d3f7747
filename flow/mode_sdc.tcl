# ----------------------------------------------------------------------------
# mode_sdc.tcl : stand-alone mode constraints with port delays as numbers
# ----------------------------------------------------------------------------

# Plain Tcl: tclsh flow/mode_sdc.tcl MODE SDC SS_LATENCY FF_LATENCY DATABASE OUT
lassign $argv mode sdc slow_file fast_file database out_file

# Clock arrivals from a file of flow/port_latency.tcl: clock to {mean late early registers reference}
proc read_latency {path} {
    set arrivals {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(\w+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\d+)\s+(\S+)$} $line -> clock mean late early registers reference]} {
            error "mode_sdc: line not understood in $path: $line"
        }
        dict set arrivals $clock [list $mean $late $early $registers $reference]
    }
    close $channel
    if {![dict size $arrivals]} {
        error "mode_sdc: no clock in $path"
    }
    return $arrivals
}

set slow [read_latency $slow_file]
set fast [read_latency $fast_file]

# The late arrival at SS for a maximum delay, the early arrival at FF for a minimum delay
proc arrival {side clock} {
    upvar #0 [expr {$side eq "max" ? "slow" : "fast"}] arrivals
    if {![dict exists $arrivals $clock]} {
        error "mode_sdc: no arrival of $clock for its -$side delays"
    }
    return [lindex [dict get $arrivals $clock] [expr {$side eq "max" ? 1 : 2}]]
}

# A port delay as a number. An input is launched at the reference arrival, so the arrival is
# added; an output is required at it, so the arrival is taken off.
proc resolve {command clock side value ports} {
    set sign   [expr {$command eq "set_input_delay" ? 1 : -1}]
    set delay  [expr {$value + $sign * [arrival $side $clock]}]
    return [format "%-16s -clock %-8s -%s %9.3f %s" $command $clock $side $delay $ports]
}

# ----------------------------------------------------------------------------
# Port delays resolved, line by line
# ----------------------------------------------------------------------------

set channel [open $sdc]
set lines   [split [string trimright [read $channel] \n] \n]
close $channel

# The committed file's banner gives way to this file's own
set number 0
if {[regexp {^# -+$} [lindex $lines 0]] && [regexp {^# -+$} [lindex $lines 2]]} {
    set lines  [lrange $lines 3 end]
    set number 3
}
while {[llength $lines] && [string trim [lindex $lines 0]] eq ""} {
    set lines [lrange $lines 1 end]
    incr number
}

set body    {}
set outside ""
set output_clocks {}
foreach line $lines {
    incr number
    set text [string trim $line]
    if {$text eq "source /opt/signoff/sdc.tcl"} {
        lappend body "# The delays below assume the built trees" "set_propagated_clock \[all_clocks\]"
    } elseif {[regexp {^set outside \[at_mean_arrival (\w+)\]$} $text -> outside]} {
        continue
    } elseif {[regexp {^(set_(?:input|output)_delay)\s+\{\*\}(\$outside|\[at_mean_arrival \w+\])\s+-(max|min)\s+(\S+)\s+(.+)$} \
                   $text -> command reference side value ports]} {
        set clock [expr {$reference eq {$outside} ? $outside : [lindex [string trim $reference {[]}] 1]}]
        lappend body [resolve $command $clock $side $value $ports]
        if {$command eq "set_output_delay"} {
            dict set output_clocks $ports $clock
        }
    } elseif {[regexp {^(set_(?:input|output)_delay)\s+(\S+)\s+\{\*\}(\$outside|\[at_mean_arrival \w+\])\s+(.+)$} \
                   $text -> command value reference ports]} {
        set clock [expr {$reference eq {$outside} ? $outside : [lindex [string trim $reference {[]}] 1]}]
        lappend body [resolve $command $clock max $value $ports] [resolve $command $clock min $value $ports]
        if {$command eq "set_output_delay"} {
            dict set output_clocks $ports $clock
        }
    } elseif {[regexp {^set_max_delay\s+-ignore_clock_latency\s+(\S+)\s+(.*-to\s+)(\S.*)$} $text -> value head ports]
              && ![string match {\[get_clocks *} $ports]} {
        # A bound that ignores clock latency also leaves the reference arrival out of an output's
        # required time, so the bound is shortened by the arrival that the output delay now holds
        if {![dict exists $output_clocks $ports]} {
            error "mode_sdc: $sdc line $number bounds $ports, which has no output delay above it"
        }
        set bound [expr {$value - [arrival max [dict get $output_clocks $ports]]}]
        lappend body [format "set_max_delay -ignore_clock_latency %.3f %s%s" $bound $head $ports]
    } else {
        lappend body $line
    }
    if {[regexp {\$outside|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/|^\s*source\s} [lindex $body end]]} {
        error "mode_sdc: $sdc line $number not resolved: $text"
    }
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

set rule [string repeat - 76]
set head [list \
    "# $rule" \
    "# [file tail $out_file] : $mode mode constraints of mra, stand-alone (ps, fF)" \
    "# $rule" \
    "" \
    "# Generated by flow/mode_sdc.tcl from $sdc" \
    "# and the clock trees of $database." \
    "#" \
    "# Every port delay counts from the clock arrival at one reference register of its clock, the" \
    "# register nearest the mean arrival of all its registers, as in the committed constraints. The" \
    "# arrival is taken into each delay: the late arrival at SS into maximum delays and the early" \
    "# arrival at FF into minimum delays, so setup at SS and hold at FF are timed as in sign-off." \
    "#" \
    [format "#   %-9s %10s %10s %10s %10s %10s" clock "SS mean" "SS late" "FF mean" "FF early" registers]]
foreach clock [lsort [dict keys $slow]] {
    lassign [dict get $slow $clock] slow_mean slow_late slow_early registers
    if {[dict exists $fast $clock]} {
        lassign [dict get $fast $clock] fast_mean fast_late fast_early
    } else {
        lassign {none none none} fast_mean fast_late fast_early
    }
    lappend head [format "#   %-9s %10s %10s %10s %10s %10d" $clock $slow_mean $slow_late $fast_mean $fast_early $registers]
}
lappend head "#" "# The reference registers are:" "#"
foreach clock [lsort [dict keys $slow]] {
    lappend head [format "#   %-9s SS  %s" $clock [lindex [dict get $slow $clock] 4]]
    if {[dict exists $fast $clock]} {
        lappend head [format "#   %-9s FF  %s" $clock [lindex [dict get $fast $clock] 4]]
    }
}
lappend head \
    "#" \
    "# The arrivals are in ps, with the 5% derates. At TT, and in the check that does not bind at" \
    "# a corner (hold at SS, setup at FF), the port budgets differ from sign-off's by the difference" \
    "# of the arrivals. A set_max_delay -ignore_clock_latency to output ports leaves the arrival" \
    "# out of their required time, so each such bound is shortened here by the late arrival at SS." \
    "# The clocks are propagated, so the file suits the routed netlist with its parasitics."
# Read without the mended views, the held clock gates stop the trees
set held [dict create \
    func    "test_mode = 0 does to each OCC gate" \
    shift   "scan_en = 1 does to every inferred clock gate and test_mode = 1 to each macro clock gate" \
    capture "test_mode = 1 does to each macro clock gate"]
if {[dict exists $held $mode]} {
    set text "OpenSTA passes no rising edge through an ICG cell whose ENA or SE is held at 1, which\
        [dict get $held $mode]. Read the ICG cells' views with the condition of their fall arc removed,\
        or the registers and macro clock pins behind those gates stay untimed in this mode."
    lappend head "#"
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 94} {
            lappend head $line
            set line "#"
        }
        append line " $word"
    }
    lappend head $line
}

set channel [open $out_file w]
puts $channel [join [concat $head [list ""] $body] \n]
close $channel
puts "mode_sdc: $out_file written from $sdc"
