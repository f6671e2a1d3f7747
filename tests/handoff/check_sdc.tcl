# ----------------------------------------------------------------------------
# check_sdc.tcl : stand-alone mode constraints read back in OpenSTA
# ----------------------------------------------------------------------------

source flow/libraries.tcl

set views_dir $::env(HANDOFF_DIR)
set out_dir   $::env(HANDOFF_CHECK_DIR)
set mode      $::env(HANDOFF_MODE)
set corner    $::env(HANDOFF_CORNER)
set name      sdc_${mode}_$corner
set sdc       $views_dir/mra_$mode.sdc
set findings  {}

proc finding {line} {
    lappend ::findings $line
    puts "$::name: FAIL $line"
}

proc verdict {summary} {
    set line [expr {[llength $::findings] ? "fail [lindex $::findings 0]" : "pass $summary"}]
    puts "$::name: verdict $line"
    set channel [open $::out_dir/$::name.result w]
    puts $channel "$::name: $line"
    close $channel
    exit [expr {[llength $::findings] ? 1 : 0}]
}

foreach file [list $sdc $views_dir/mra.v $views_dir/mra.spef] {
    if {![file exists $file] || [file size $file] == 0} {
        finding "[file tail $file] not found or empty"
        verdict ""
    }
}

# ----------------------------------------------------------------------------
# Stand-alone text
# ----------------------------------------------------------------------------

set channel [open $sdc]
set text [read $channel]
close $channel
set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*#} $line]} continue
    if {[regexp {(^\s*source\s|reference_pin|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/)} $line match]} {
        finding "line $number of [file tail $sdc] depends on a session: $match"
    }
}

# ----------------------------------------------------------------------------
# Netlist, Liberty and parasitics of the corner
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose enable is held at 1, which test_mode = 0 does to
# each OCC gate, so the sequential views are read with the fall arc's condition removed
foreach lib $::lib_files($corner) {
    if {[string match *_SEQ_* $lib]} {
        set channel [open $lib]
        set lib_text [read $channel]
        close $channel
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $lib_text {\1} lib_text
        set lib $out_dir/[file rootname [file tail $lib]]_open_icg.lib
        set channel [open $lib w]
        puts -nonewline $channel $lib_text
        close $channel
    }
    read_liberty $lib
}
read_verilog $views_dir/mra.v
link_design mra
read_spef $views_dir/mra.spef

sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$status} {
    finding "read_sdc stopped: $message"
    verdict ""
}
foreach line [split $log \n] {
    if {[regexp {^(Warning|Error)} $line]} {
        finding "read_sdc: $line"
    }
}

# ----------------------------------------------------------------------------
# Constraints as read
# ----------------------------------------------------------------------------

set clocks [lsort [lmap clock [all_clocks] {sta::get_name $clock}]]
if {![llength $clocks]} {
    finding "no clock defined"
}
foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
        finding "[sta::get_name $clock] is not propagated"
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
    puts $setup_log
    finding "check_setup: [lindex [split $setup_log \n] 0]"
}

set side   [expr {$corner eq "FF" ? "min" : "max"}]
set check  [expr {$side eq "max" ? "setup" : "hold"}]
set slack  [sta::time_sta_ui [sta::worst_slack_cmd $side]]
puts [format "%s: worst %s slack %.1f ps at %s, clocks %s" $name $check $slack $corner [join $clocks {, }]]

# ----------------------------------------------------------------------------
# Port slacks against the committed constraints
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF must match the slacks that the committed constraints give on the same
# database, within the rounding of the written delays
set tolerance 0.01
set reference $::env(HANDOFF_REFERENCE)/slack_${mode}_$corner.txt
if {![file exists $reference]} {
    finding "no port slacks of the committed constraints in $reference"
    verdict ""
}
set expected {}
set channel [open $reference]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 3} {
        finding "line not understood in [file tail $reference]: $line"
        verdict ""
    }
    lassign $line port setup hold
    dict set expected $port [expr {$side eq "max" ? $setup : $hold}]
}
close $channel

# OpenSTA gives INF to a port that no path reaches, which Tcl also takes for a number
set number   {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$}
set compared 0
set unpathed 0
set differ   {}
set largest  0.0
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set found [get_property $port slack_$side]
    if {![dict exists $expected $port_name]} {
        finding "$port_name has no slack in [file tail $reference]"
        continue
    }
    set wanted [dict get $expected $port_name]

    # A port that no path passes has no slack to compare
    if {$wanted eq "none"} {
        incr unpathed
        continue
    }
    incr compared
    if {[regexp $number $found] && [regexp $number $wanted]} {
        set difference [expr {abs($found - $wanted)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference <= $tolerance} continue
    } elseif {[string equal -nocase $found $wanted]} {
        continue
    }
    lappend differ [format "%s %s against %s ps" $port_name $found $wanted]
}
if {[llength $differ]} {
    finding "[llength $differ] port slacks differ from the committed constraints', such as [lindex $differ 0]"
    foreach item [lrange $differ 0 19] {
        puts "$name: $item"
    }
}
puts [format "%s: %d port %s slacks as under the committed constraints, largest difference %.4f ps, %d ports without a path" \
          $name $compared $check $largest $unpathed]
verdict [format "read with mra.v, the %s Liberty and mra.spef: clocks %s, every endpoint constrained and clocked, %d port %s slacks within %.2f ps of the committed constraints', worst %s %.1f ps" \
             $corner [join $clocks {, }] $compared $check $tolerance $check $slack]
