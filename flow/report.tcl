# ----------------------------------------------------------------------------
# report.tcl : timing and area figures of an mra stage
# ----------------------------------------------------------------------------

# Capturing clock of a path, the path group of most. Paths under a set_max_delay, the crossings and
# asynchronous inputs, are counted apart from their clock.
proc path_clock {path} {
    set clock [$path target_clk]
    if {$clock eq "NULL" || $clock eq ""} {
        set name unclocked
    } else {
        set name [sta::get_name $clock]
    }
    if {[$path is_path_delay]} {
        append name /bound
    }
    return $name
}

# Worst and total negative slack per capturing clock and corner, then the worst paths of each group
proc report_stage {stage} {
    global build_dir
    set file [open $build_dir/reports/${stage}_timing.txt w]
    foreach corner $::timing_corners {
        foreach delay {max min} {
            set wns {}
            set tns {}
            set count {}
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
                set clock [path_clock $path]
                if {![dict exists $wns $clock] || [$path slack] < [dict get $wns $clock]} {
                    dict set wns $clock [$path slack]
                }
                dict set tns $clock 0.0
                dict set count $clock 0
            }
            foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200000 \
                              -endpoint_path_count 1 -slack_max 0] {
                set clock [path_clock $path]
                if {![dict exists $tns $clock]} {
                    dict set tns $clock 0.0
                }
                if {![dict exists $wns $clock] || [$path slack] < [dict get $wns $clock]} {
                    dict set wns $clock [$path slack]
                }
                dict set tns $clock [expr {[dict get $tns $clock] + [$path slack]}]
                dict incr count $clock
            }
            foreach clock [lsort [dict keys $wns]] {
                set line [format "%-3s %-3s %-16s wns %9.1f ps  tns %11.1f ps  violations %6d" $corner $delay $clock \
                    [sta::time_sta_ui [dict get $wns $clock]] [sta::time_sta_ui [dict get $tns $clock]] \
                    [dict get $count $clock]]
                puts $line
                puts $file $line
            }
        }
    }
    close $file

    foreach corner $::timing_corners {
        report_checks -path_delay max -corner $corner -group_path_count 5 \
            -fields {fanout cap slew input_pins} -digits 1 > $build_dir/reports/${stage}_${corner}_setup.txt
        report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
            > $build_dir/reports/${stage}_${corner}_hold.txt
    }

    set block [ord::get_db_block]
    set cells 0
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    puts [format "%s: %d cells, %.1f um2 of cells" $stage $cells $area]
    report_design_area
}
