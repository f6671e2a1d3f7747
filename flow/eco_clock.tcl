# ----------------------------------------------------------------------------
# eco_clock.tcl : clock cell threshold swap on the routed ECO database
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/settings_route.tcl
source flow/swaps.tcl
source flow/scan.tcl
source flow/clock_groups.tcl

set swaps $build_dir/5_5_clock_swaps.txt

# Sinks later than this on extracted wires at SS, and macro clock pins less than this ahead of their
# domain's flop mean, get their nearest clock cell in SLVT. The targets keep 6 ps and 5 ps inside the
# clock-tree check's 350 ps and 0 ps.
set ::clock_insertion_target   344.0
set ::clock_macro_early_target 5.0
set ::clock_swap_rounds        4
set step  $::env(ECO_CLOCK_STEP)

# The tree stage balances on placement parasitics, and the extracted wires move a branch by up to
# about 10 ps. In release_2_0 that left one fab_clk gate group 6.6 ps over the 350 ps insertion limit
# and one rx_clk macro clock pin 0.5 ps late. The cells that drive such sinks are swapped to SLVT,
# which shares footprint and pins, so every wire stays as routed. The first session measures the
# sinks as the clock-tree check does (func, test_mode free, SS, extracted) and finds the swaps; the
# second makes them under the flow constraints at SS and FF, and stops if they leave hold negative
# and worse than before.
if {$step eq "find"} {
    if {$::timing_corners ne "SS"} {
        error "eco_clock: the find step measures at SS alone (TIMING_CORNERS=SS)"
    }
    load_design $build_dir/5_4_vt.odb
    read_spef $build_dir/5_4_vt_before.spef
    set ::clock_tree_built 1
    read_sdc constraints/mra_func.sdc
    unset_case_analysis [get_ports test_mode]
    set_propagated_clock [all_clocks]

    # Sinks of each fast domain, as the tree stage counts them (clock_groups.tcl), with their late
    # arrival
    proc sinks {} {
        set found {}
        foreach sink [tree_sinks] {
            lassign $sink domain iterm kind
            set late [sink_arrival $iterm]
            if {$late eq ""} continue
            dict lappend found [dict get $::fast_domains $domain] [list $iterm $late [expr {$kind eq "macro"}]]
        }
        return $found
    }

    # The SLVT twin of a cell, or empty where it is SLVT already or has none
    proc faster {inst} {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavor]} {
            return ""
        }
        return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    }

    set swapped {}
    for {set round 1} {$round <= $::clock_swap_rounds} {incr round} {
        set late_sinks {}
        dict for {clock members} [sinks] {
            set flops {}
            foreach item $members {
                if {![lindex $item 2]} {
                    lappend flops [lindex $item 1]
                }
            }
            set mean  [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
            foreach item $members {
                lassign $item iterm late macro
                if {$late > $::clock_insertion_target} {
                    lappend late_sinks [list $iterm [format "%s %.1f ps over %.1f" $clock $late $::clock_insertion_target]]
                } elseif {$macro && $late - $mean > -$::clock_macro_early_target} {
                    lappend late_sinks [list $iterm [format "%s macro pin %+.1f ps from the flop mean" $clock [expr {$late - $mean}]]]
                }
            }
        }
        # Each late sink takes the nearest cell above it that is not SLVT yet. A cell swapped in this
        # round serves every sink below it until the next measurement.
        set count 0
        set stuck 0
        set this_round {}
        foreach item $late_sinks {
            lassign $item iterm reason
            set done 0
            foreach inst [clock_drivers $iterm] {
                if {[dict exists $this_round [$inst getName]]} {
                    set done 1
                    break
                }
                set master [faster $inst]
                if {$master eq "" || $master eq "NULL"} continue
                dict set swapped [$inst getName] [$master getName]
                dict set this_round [$inst getName] 1
                puts "eco_clock: [$inst getName] to [$master getName] for [$iterm getName], $reason"
                $inst swapMaster $master
                incr count
                set done 1
                break
            }
            if {!$done} {
                incr stuck
            }
        }
        puts [format "eco_clock: round %d, %d sinks late, %d cells swapped, %d sinks with no cell left to swap" \
                  $round [llength $late_sinks] $count $stuck]
        if {!$count} break
    }

    set channel [open $swaps w]
    dict for {name master} $swapped {
        puts $channel [list $name $master]
    }
    close $channel
    puts "eco_clock: [dict size $swapped] swaps written to $swaps"
    exit

} elseif {$step ne "apply"} {
    error "eco_clock: ECO_CLOCK_STEP must be find or apply, not $step"
}

# ----------------------------------------------------------------------------
# Swaps on the routed database
# ----------------------------------------------------------------------------

load_design $build_dir/5_4_vt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach corner $::timing_corners {
    read_spef -corner $corner $build_dir/5_4_vt_before.spef
}
read_sdc $::env(FLOW_SDC)
set hold_before [sta::worst_slack_cmd min]
report_stage 5_5_clock_before

set count [apply_swaps $swaps eco_clock]
puts "eco_clock: $count clock cells swapped to SLVT"
require_wires eco_clock

# The netlist is unchanged, so the extraction before the swaps still holds. A faster branch takes
# hold from the paths into it, and the stage stops rather than leave hold worse than it found it.
set hold_after [sta::worst_slack_cmd min]
puts [format "eco_clock: worst hold %.1f ps before the swaps, %.1f ps after" \
          [sta::time_sta_ui $hold_before] [sta::time_sta_ui $hold_after]]
if {$hold_after < 0 && $hold_after < $hold_before} {
    error "eco_clock: the swaps leave hold at [sta::time_sta_ui $hold_after] ps"
}
report_stage 5_5_clock
save_stage 5_5_clock
