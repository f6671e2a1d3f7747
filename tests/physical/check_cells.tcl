# ----------------------------------------------------------------------------
# check_cells.tcl : SLVT share and utilization of the final database
# ----------------------------------------------------------------------------

source flow/setup.tcl
set_thread_count 2

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb     [setting CHECK_ODB build/mra_1250/6_final.odb]
set out_dir [setting CHECK_OUT build/checks/cells]

# Limits. The speed grade keeps release 1.1's outline, so cells, taps and macros stay within the
# plan's 52% of that core rather than sizing a new one.
set slvt_limit        0.32
set utilization_limit 0.52
if {[setting CHECK_LIMITS ""] ne ""} {
    source $::env(CHECK_LIMITS)
}

file mkdir $out_dir
set report   [open $out_dir/cells.txt w]
set findings {}

proc note {line} {
    puts "cells: $line"
    puts $::report $line
}

proc finding {line} {
    lappend ::findings $line
    note "FAIL $line"
}

proc verdict {summary} {
    set line [expr {[llength $::findings] ? "fail [join $::findings {; }]" : "pass $summary"}]
    note "verdict: $line"
    close $::report
    set channel [open $::out_dir/cells.result w]
    puts $channel "cells: $line"
    close $channel
    exit [expr {[llength $::findings] ? 1 : 0}]
}

note "database $odb"
if {![file exists $odb]} {
    finding "$odb not found"
    verdict ""
}
load_design $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set um2   [expr {double($dbu) * $dbu}]

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

# Fill and decap (LEF class CORE SPACER) and taps take no part in the logic, so the SLVT share
# leaves them out. Taps still occupy rows and count in the utilization.
set count {}
set area  {}
foreach class {logic slvt tap spacer macro} {
    dict set count $class 0
    dict set area  $class 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set size   [expr {[$master getWidth] * double([$master getHeight]) / $um2}]
    if {[$master isBlock]} {
        set class macro
    } elseif {$type eq "CORE_WELLTAP"} {
        set class tap
    } elseif {$type eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        set class spacer
    } elseif {[string match CORE* $type]} {
        set class logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            dict incr count slvt
            dict set area slvt [expr {[dict get $area slvt] + $size}]
        }
    } else {
        finding "[$inst getName] has master [$master getName] of type $type, which no class covers"
        continue
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $size}]
}

note "Class                  Cells       Area um2"
foreach {class label} {logic "standard cells" slvt "  of them SLVT" tap "taps" spacer "fill and decap" macro "macros"} {
    note [format "%-18s %9d %14.1f" $label [dict get $count $class] [dict get $area $class]]
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

set logic [dict get $count logic]
if {$logic == 0} {
    finding "no standard cells found"
    verdict ""
}
set share      [expr {[dict get $count slvt] / double($logic)}]
set area_share [expr {[dict get $area slvt] / [dict get $area logic]}]
note [format "SLVT %d of %d standard cells, %.2f%% (limit %.0f%%), %.2f%% of their area (information)" \
    [dict get $count slvt] $logic [expr {100 * $share}] [expr {100 * $slvt_limit}] [expr {100 * $area_share}]]
if {$share > $slvt_limit} {
    finding [format "SLVT share %.2f%% exceeds %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core      [$block getCoreArea]
set die       [$block getDieArea]
set core_area [expr {[$core dx] * double([$core dy]) / $um2}]
set used      [expr {[dict get $area logic] + [dict get $area tap] + [dict get $area macro]}]
set utilization [expr {$used / $core_area}]
note [format "core %.2f x %.2f um (%.1f um2), die %.2f x %.2f um" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
note [format "utilization %.2f%% (cells, taps and macros %.1f um2 over the core; limit %.0f%%, plan %.0f%%)" \
    [expr {100 * $utilization}] $used [expr {100 * $utilization_limit}] [expr {100 * $::target_utilization}]]

# Outline that the plan's utilization would give for this area, north side long, in whole rows
# and sites as the floorplan rounds it
set site        [[lindex [$block getRows] 0] getSite]
set row_height  [expr {[$site getHeight] / double($dbu)}]
set site_width  [expr {[$site getWidth] / double($dbu)}]
set plan_core   [expr {$used / $::target_utilization}]
set plan_height [expr {round(sqrt($plan_core / $::aspect_ratio) / $row_height) * $row_height}]
set plan_width  [expr {round($plan_height * $::aspect_ratio / $site_width) * $site_width}]
note [format "at %.0f%% this area needs a core of %.1f um2, %.3f x %.3f um, die %.3f x %.3f um with %.2f um margins" \
    [expr {100 * $::target_utilization}] $plan_core $plan_width $plan_height \
    [expr {$plan_width + 2 * $::core_margin}] [expr {$plan_height + 2 * $::core_margin}] $::core_margin]

if {$utilization > $utilization_limit} {
    finding [format "utilization %.2f%% exceeds %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

verdict [format "SLVT %.2f%% of %d cells (limit %.0f%%), utilization %.2f%% (limit %.0f%%), outline at %.0f%%: core %.1f x %.1f um" \
    [expr {100 * $share}] $logic [expr {100 * $slvt_limit}] [expr {100 * $utilization}] [expr {100 * $utilization_limit}] \
    [expr {100 * $::target_utilization}] $plan_width $plan_height]
