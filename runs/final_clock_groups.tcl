# ----------------------------------------------------------------------------
# final_clock_groups.tcl : tree group report on the extracted final database
# ----------------------------------------------------------------------------

# The tree stage's group report (report_clock_groups) at SS on the final database and its SPEF,
# with each group's mean, earliest and latest arrival listed against its domain's register tree
# mean. A report for the run records, which make final-clock-groups runs.

source flow/setup.tcl
if {$::timing_corners ne "SS"} {
    error "final_clock_groups: run at SS alone (TIMING_CORNERS=SS)"
}
source flow/report.tcl
source flow/report_clock.tcl
source flow/settings_route.tcl
source flow/clock.tcl
source flow/scan.tcl
load_design $::env(GROUPS_ODB)
read_spef -corner SS $::env(GROUPS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_clock_groups 6_final_extracted

# Every group against its domain's register tree mean
set disabled  [disable_scan_clock_inputs]
set groups    [tree_groups]
set registers [register_tree_arrivals $groups]
set channel   [open $build_dir/reports/6_final_extracted_groups.txt w]
puts $channel [format "%-6s %-8s %-48s %6s %8s %8s %8s %8s" domain kind driver sinks mean min max offset]
dict for {key group} $groups {
    lassign $group domain kind driver input arrivals
    set mean [arrival_mean $arrivals]
    puts $channel [format "%-6s %-8s %-48s %6d %8.1f %8.1f %8.1f %+8.1f" $domain $kind [$driver getName] \
        [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {$mean - [lindex [dict get $registers $domain] 0]}]]
}
close $channel
unset_disable_timing $disabled
puts "final_clock_groups: [dict size $groups] groups in $build_dir/reports/6_final_extracted_groups.txt"
