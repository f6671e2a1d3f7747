# ----------------------------------------------------------------------------
# port_latency.tcl : mean clock arrival of one mode and corner
# ----------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set mode      $::env(HANDOFF_MODE)
set corner    $::env(HANDOFF_CORNER)
set out_file  $::env(HANDOFF_LATENCY)
set slack_file $::env(HANDOFF_SLACKS)
set_thread_count 2

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG whose enable is held at 1, which test_mode = 0 does to
# each OCC gate. The sequential views are therefore read from a copy whose conditional fall arc has
# no condition, so that func measures the trees as they run, as the sign-off timer does.
source $::platform_dir/liberty_suppressions.tcl
define_corners $corner
file mkdir $build_dir/lib
set mended 0
foreach lib $::lib_files($corner) {
    if {[string match *_SEQ_* $lib]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        incr mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        set lib $build_dir/lib/[file rootname [file tail $lib]]_open_icg.lib
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
    }
    read_liberty $lib
}
if {$mended == 0} {
    error "port_latency: no ICG fall arc with an enable condition found in the sequential views"
}

read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------------
# Arrival at the reference register of every clock
# ----------------------------------------------------------------------------

# The mode's constraints measure the built trees and choose, for each clock, the register nearest
# the mean arrival. A port delay counts from that register's late arrival in a setup check and from
# its early arrival in a hold check, derates included, so both are written.
set ::clock_tree_built 1
read_sdc constraints/mra_$mode.sdc

set channel [open $out_file w]
puts $channel "# mode $mode, corner $corner: clock, mean, late and early arrival (ps), registers, reference"
foreach clock [lsort [lmap object [all_clocks] {sta::get_name $object}]] {
    lassign [::clock_arrival::measure $clock] name registers means
    if {[dict size $means] != 1} {
        error "port_latency: $clock reaches no register in $mode at $corner"
    }
    set mean  [mean_clock_arrival $clock]
    set pin   [lindex [at_mean_arrival $clock] 3]
    set edge  [[sta::find_clock $clock] time rise]
    set times {}
    foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
        if {$path eq "NULL" || $path eq ""} {
            error "port_latency: no $side arrival of $clock at [get_full_name $pin]"
        }
        lappend times [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
    }
    lassign $times late early
    puts $channel [format "%-9s %9.3f %9.3f %9.3f %6d %s" $clock $mean $late $early [dict size $registers] [get_full_name $pin]]
    puts [format "port_latency: %-7s %-8s %s mean %8.3f late %8.3f early %8.3f ps, %d registers, reference %s" \
              $mode $clock $corner $mean $late $early [dict size $registers] [get_full_name $pin]]
}
close $channel

# ----------------------------------------------------------------------------
# Port slacks under the committed constraints
# ----------------------------------------------------------------------------

# The hand-off read-back times the stand-alone constraints and compares its port slacks with these
set channel [open $slack_file w]
puts $channel "# mode $mode, corner $corner: port, worst setup and hold slack (ps) under constraints/mra_$mode.sdc"
set rows {}
foreach port [get_ports *] {
    set slacks {}
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        lappend slacks [expr {[regexp {^-?[0-9.]+$} $slack] ? [format %.3f $slack] : $slack}]
    }
    lappend rows [format "%-20s %14s %14s" [get_full_name $port] {*}$slacks]
}
puts $channel [join [lsort -dictionary $rows] \n]
close $channel
puts "port_latency: port slacks of $mode at $corner written to $slack_file"
