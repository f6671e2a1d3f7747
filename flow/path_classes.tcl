# ----------------------------------------------------------------------------
# path_classes.tcl : setup slack by start and end unit
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_design $::env(CLASS_ODB)
read_sdc $::env(CLASS_SDC)
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

set corner   [lindex $::timing_corners 0]
set out      $::env(CLASS_OUT)
set worst    20
set bins     {-100 -50 -25 0 25 50 100}

# Classes whose worst slack is at least this many ps are counted on one line, except the release
# from the reset synchronizers, which is a class of its own at every slack
set show_below 250

# Unit of a pin: the innermost u_ level of its instance, with the macros' wrappers under the line
# buffer and the reset synchronizers as a class of their own. Ports go by their interface prefix.
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        regsub {\[\d+\]$} $name {} name
        if {[regexp {^(link_flit|link_ack|line_cpl|csr|scan)} $name prefix]} {
            return port:$prefix
        }
        return port:$name
    }
    set inst  [string range $name 0 [expr {[string last / $name] - 1}]]
    set units [regexp -all -inline {u_\w+} $inst]
    if {[regexp {reset_sync|u_\w+_reset} $inst]} {
        return reset_sync
    }
    if {![llength $units]} {
        return top
    }
    set unit [lindex $units end]
    if {[regexp {^u_(data_\d+|header|macro)$} $unit]} {
        return line_buffer
    }
    if {$unit in {u_sync u_gray}} {
        set unit [lindex $units end-1]
    }
    return [string range $unit 2 end]
}

proc bin_of {slack} {
    set index 0
    foreach edge $::bins {
        if {$slack < $edge} {
            return $index
        }
        incr index
    }
    return $index
}

# Worst path of every endpoint, register to register, ports and reset releases alike. Paths under a
# set_max_delay are the crossings and asynchronous inputs, which the sign-off timing judges apart.
set classes {}
set paths   {}
foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end is_path_delay] || [$path_end is_unconstrained]} continue
    set path  [$path_end path]
    set start [$path start_path]
    set from  [unit_of [$start pin]]
    set to    [unit_of [$path_end pin]]
    set slack [expr {[$path_end slack] * 1e12}]
    set data  [expr {([$path arrival] - [$start arrival]) * 1e12}]
    set class "$from -> $to"
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 worst 1e9 data 0 bins [lrepeat [expr {[llength $bins] + 1}] 0]]
    }
    set entry [dict get $classes $class]
    dict incr entry count
    if {$slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry data $data
    }
    set counts [dict get $entry bins]
    lset counts [bin_of $slack] [expr {[lindex $counts [bin_of $slack]] + 1}]
    dict set entry bins $counts
    dict set classes $class $entry
    lappend paths [list $slack $data [get_full_name [$start pin]] [get_full_name [$path_end pin]] [sta::get_name [$path_end target_clk]]]
}

set channel [open $out w]
puts $channel "# Written by flow/path_classes.tcl: setup slack at $corner of every endpoint's worst path by start and end unit, ps"
puts $channel "# database [file tail $::env(CLASS_ODB)], constraints [file tail $::env(CLASS_SDC)]"
set header [format "%-36s %6s %8s %8s" class paths worst data]
append header [format " %7s" "<-100"]
foreach low [lrange $bins 0 end-1] high [lrange $bins 1 end] {
    append header [format " %7s" "$low:$high"]
}
append header [format " %7s" ">=100"]
puts $channel $header
set shown 0
set others 0
foreach item [lsort -real -index 1 [lmap {class entry} $classes {list $class [dict get $entry worst]}]] {
    set entry [dict get $classes [lindex $item 0]]
    if {[dict get $entry worst] >= $show_below && ![string match {reset_sync *} [lindex $item 0]]} {
        incr others [dict get $entry count]
        continue
    }
    incr shown
    set line [format "%-36s %6d %8.1f %8.1f" [lindex $item 0] [dict get $entry count] [dict get $entry worst] [dict get $entry data]]
    foreach count [dict get $entry bins] {
        append line [format " %7d" $count]
    }
    puts $channel $line
}

puts $channel [format "# %d more classes of %d endpoints, each with at least %.0f ps" [expr {[dict size $classes] - $shown}] $others $show_below]
puts $channel ""
puts $channel "# The $worst worst endpoints: slack, data path, start, end, clock"
foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$worst - 1}]] {
    lassign $path slack data from to clock
    puts $channel [format "%8.1f %8.1f  %s -> %s  (%s)" $slack $data $from $to $clock]
}
close $channel
puts "path_classes: [llength $paths] endpoints in [dict size $classes] classes, written to $out"
