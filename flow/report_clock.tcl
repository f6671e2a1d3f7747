# ----------------------------------------------------------------------------
# report_clock.tcl : clock latency and skew figures of an mra stage
# ----------------------------------------------------------------------------

proc report_clock_latencies {stage} {
    global build_dir
    set file $build_dir/reports/${stage}_clock.txt
    file delete $file
    foreach corner $::timing_corners {
        report_clock_latency -scene $corner -digits 1 >> $file
        report_clock_skew -scene $corner -digits 1 >> $file
    }
    puts "report: clock latencies in $file"
}

# ----------------------------------------------------------------------------
# Groups of the fast trees
# ----------------------------------------------------------------------------

# Late arrival of each fast domain's register tree, gated groups and macro clock pins against the
# insertion ceiling, with the clock arrivals of the worst setup path between each kind of sink.
# Launch is the late arrival at the launching clock pin, capture the early one at the capturing
# clock pin, both at SS with the derates. Sinks and groups are those of the tree stage
# (clock_groups.tcl), on the current parasitics.
proc report_clock_groups {stage} {
    global build_dir
    set file     $build_dir/reports/${stage}_clock_groups.txt
    set channel  [open $file w]
    set disabled [disable_scan_clock_inputs]
    set groups   [tree_groups]
    puts $channel [format "# %s: late rising arrival at SS, ps, OCC mux side inputs disabled; ceiling %.0f ps" \
        $stage $::clock_insertion_ceiling]

    # Arrivals by kind
    set kinds {}
    set flops {}
    set means {}
    dict for {key group} $groups {
        lassign $group domain kind driver input arrivals
        dict lappend kinds "$domain $kind" {*}$arrivals
        if {$kind ne "macro"} {
            dict lappend flops $domain {*}$arrivals
        }
        if {$kind eq "gated"} {
            dict lappend means $domain [arrival_mean $arrivals]
        }
    }
    puts $channel [format "%-6s %-9s %7s %8s %8s %8s %8s" domain group sinks min mean max over]
    foreach {domain clock} $::fast_domains {
        foreach kind {ungated gated macro} {
            if {![dict exists $kinds "$domain $kind"]} continue
            set values [dict get $kinds "$domain $kind"]
            set over 0
            foreach value $values {
                if {$value > $::clock_insertion_ceiling} {
                    incr over
                }
            }
            puts $channel [format "%-6s %-9s %7d %8.1f %8.1f %8.1f %8d" $domain $kind [llength $values] \
                [tcl::mathfunc::min {*}$values] [arrival_mean $values] [tcl::mathfunc::max {*}$values] $over]
        }
    }

    # Gated group means against the register tree, and macro pins against the flop mean
    foreach {domain clock} $::fast_domains {
        if {![dict exists $kinds "$domain ungated"]} continue
        set register [arrival_mean [dict get $kinds "$domain ungated"]]
        if {[dict exists $means $domain]} {
            set offsets [lmap value [dict get $means $domain] {expr {$value - $register}}]
            set outside 0
            foreach offset $offsets {
                if {abs($offset) > $::clock_gated_window} {
                    incr outside
                }
            }
            puts $channel [format "%-6s gated group means %+.1f to %+.1f ps from the register tree mean %.1f ps, %d of %d outside %.0f ps" \
                $domain [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $register \
                $outside [llength $offsets] $::clock_gated_window]
        }
        if {[dict exists $kinds "$domain macro"]} {
            set flop_mean [arrival_mean [dict get $flops $domain]]
            set offsets [lmap value [dict get $kinds "$domain macro"] {expr {$value - $flop_mean}}]
            puts $channel [format "%-6s macro pins %+.1f to %+.1f ps from the flop mean %.1f ps" \
                $domain [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $flop_mean]
        }
    }
    unset_disable_timing $disabled

    # Worst setup path between each kind of sink, on the mode's own clocks. The timer's names carry
    # no escapes before bus brackets.
    set kind_of {}
    dict for {key group} $groups {
        lassign $group domain kind driver input arrivals
        if {$kind eq "macro"} {
            dict set kind_of [string map {\\ {}} [$driver getName]] macro
            continue
        }
        foreach iterm [clock_sinks [[driver_output $driver] getNet]] {
            dict set kind_of [string map {\\ {}} [[$iterm getInst] getName]] $kind
        }
    }
    set worst {}
    foreach path [find_timing_paths -path_delay max -corner [lindex $::timing_corners 0] \
                      -group_path_count 20000 -endpoint_path_count 1] {
        if {[$path is_path_delay]} continue
        set clock [path_clock $path]
        if {[lsearch -exact $::fast_domains $clock] < 0} continue
        set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
        set end   [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        if {![dict exists $kind_of $start] || ![dict exists $kind_of $end]} continue
        set class "$clock [dict get $kind_of $start] to [dict get $kind_of $end]"
        if {[dict exists $worst $class]} continue
        set capture [sta::time_sta_ui [$path target_clk_delay]]
        set launch  [expr {$capture + [sta::time_sta_ui [$path clk_skew]]}]
        dict set worst $class [list [sta::time_sta_ui [$path slack]] $launch $capture $start $end]
    }
    puts $channel [format "%-26s %8s %8s %8s %8s  %s" "worst setup path" slack launch capture offset "start, end"]
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] slack launch capture start end
        puts $channel [format "%-26s %8.1f %8.1f %8.1f %+8.1f  %s, %s" $class $slack $launch $capture \
            [expr {$launch - $capture}] $start $end]
    }
    close $channel
    puts "report: clock groups in $file"
}
