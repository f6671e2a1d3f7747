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

# The sequential views are read with the clock gates' fall arc open (icg_views.tcl), so that each
# mode measures the trees as they run, as the sign-off timer does
source $::platform_dir/liberty_suppressions.tcl
source flow/icg_views.tcl
define_corners $corner
foreach lib $::lib_files($corner) {
    if {[string match *_SEQ_* $lib]} {
        set lib [icg_open_view $lib $build_dir/lib]
    }
    read_liberty $lib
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

# Registers, latches, clock gates and macros end and start paths
proc is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# Whether a path passes a port: from an input forward to a register or an output, from an output
# back to a register or an input
proc port_has_path {bterm} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set queue   [list [$bterm getNet]]
    set seen    [dict create]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach other [$net getBTerms] {
            if {$other ne $bterm && [$other getIoType] eq ($forward ? "OUTPUT" : "INPUT")} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {$forward == [$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_sequential $inst]} {
                return 1
            }
            foreach next [$inst getITerms] {
                if {[$next getSigType] in {POWER GROUND} || $forward != [$next isOutputSignal]} continue
                lappend queue [$next getNet]
            }
        }
    }
    return 0
}

# The hand-off read-back times the stand-alone constraints and compares its port slacks with these.
# A port that no path passes, such as an input that no register reads, is written as none in both
# columns, since OpenSTA gives such an input its own arrival, negated, as its setup slack.
set channel [open $slack_file w]
puts $channel "# mode $mode, corner $corner: port, worst setup and hold slack (ps) under constraints/mra_$mode.sdc,"
puts $channel "# or none for a port that no path passes"
set rows   {}
set block  [ord::get_db_block]
set none   0
foreach port [get_ports *] {
    set name  [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && ![port_has_path $bterm]} {
        lappend rows [format "%-20s %14s %14s" $name none none]
        incr none
        continue
    }
    set slacks {}
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        lappend slacks [expr {[regexp {^-?[0-9.]+$} $slack] ? [format %.3f $slack] : $slack}]
    }
    lappend rows [format "%-20s %14s %14s" $name {*}$slacks]
}
puts $channel [join [lsort -dictionary $rows] \n]
close $channel
puts "port_latency: port slacks of $mode at $corner written to $slack_file, $none ports without a path"
