# ----------------------------------------------------------------------------
# check_clock_tree.tcl : fast clock insertion delay and skew, one mode
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl
set_thread_count 2

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb        [setting CHECK_ODB        build/mra_1250/6_final.odb]
set spef       [setting CHECK_SPEF       build/mra_1250/6_final.spef]
set parasitics [setting CHECK_PARASITICS spef]
set mode       [setting CHECK_MODE       func]
set out_dir    [setting CHECK_OUT        build/checks/clock-tree]

# Limits
set insertion_limit 350.0
set skew_limit      80.0
set macro_early     40.0
set band_depth      15.0

# Port register group of each fast domain against the reference register of its port budgets: the
# group's late mean within this offset of the reference's late arrival, and its late spread within
# this width (plan of the clock tree, specification section on clock implementation)
set port_group_offset 15.0
set port_group_spread 30.0
if {[setting CHECK_LIMITS ""] ne ""} {
    source $::env(CHECK_LIMITS)
}

set domains {fab fab_clk rx rx_clk}

# Ports of each fast domain, as the mode constraints give their budgets
set ::port_inputs  [dict create \
    fab_clk {line_credit line_cpl_valid line_cpl_tag[*]} \
    rx_clk  {link_flit[*] link_flit_valid link_flit_head}]
set ::port_outputs [dict create \
    fab_clk {line_valid line_addr[*] line_data[*] line_check[*] line_tag[*]} \
    rx_clk  {link_ack_valid link_ack_seq[*] link_ack_epoch[*] link_credit[*] link_up}]

file mkdir $out_dir
set report [open $out_dir/$mode.txt w]
set findings {}

proc note {line} {
    puts "clock-tree $::mode: $line"
    puts $::report $line
}

proc finding {line} {
    lappend ::findings $line
    note "FAIL $line"
}

proc verdict {} {
    set line [expr {[llength $::findings] ? "fail [lindex $::findings 0]" : "pass $::summary"}]
    if {[llength $::findings] > 1} {
        append line " ([llength $::findings] findings)"
    }
    note "verdict: $line"
    close $::report
    set channel [open $::out_dir/$::mode.result w]
    puts $channel "clock-tree $::mode: $line"
    close $channel
    exit [expr {[llength $::findings] ? 1 : 0}]
}

set summary     ""
set unannotated {}
note "database $odb, mode $mode, corners $::timing_corners, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The limits of insertion, skew and macro pins are judged at SS. At FF the run measures the port
# register groups, and gives the rest as information.
if {$::timing_corners ni {SS FF}} {
    finding "corners are $::timing_corners, not SS or FF alone (TIMING_CORNERS=SS or FF)"
    verdict
}
set corner $::timing_corners
set judged [expr {$corner eq "SS"}]
set sdc constraints/mra_$mode.sdc
foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        finding "$file not found"
        verdict
    }
}

load_design $odb
read_sdc $sdc

# OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1, which
# test_mode = 0 does to each OCC gate in func and test_mode = 1 to each macro gate in capture. The
# session reads the clock gates' views with that arc open (flow/setup.tcl), so every mode is measured
# under its own case analysis and the macro clock pins are reached through their gates.
note "clock gate views with the fall arc open, so that held gates pass the clocks"

# A planted case may change the timing graph here
set plant [setting CHECK_PLANT ""]
if {$plant ne ""} {
    source $plant
}

switch $parasitics {
    spef {
        if {![file exists $spef]} {
            finding "$spef not found; CHECK_PARASITICS=placement gives a figure without sign-off parasitics"
            verdict
        }
        read_spef $spef

        # Drivers that the SPEF leaves out, checked against the clock network below
        utl::redirectStringBegin
        report_parasitic_annotation -report_unannotated
        set text [utl::redirectStringEnd]
        if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
            finding "report_parasitic_annotation gave no count of unannotated drivers"
            verdict
        }
        note "$count drivers without parasitics in $spef"
        foreach line [split $text \n] {
            set name [string trim $line]
            if {$name eq "" || [string match Found* $name]} continue
            foreach pin [get_pins -quiet $name] {
                dict set unannotated [[sta::sta_to_db_pin $pin] getName] 1
            }
        }
    }
    placement {
        # Wires of an ideal clock get no estimate, so the clocks are propagated first
        note "parasitics estimated from placement, not extracted: not a sign-off figure"
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }
    default {
        finding "CHECK_PARASITICS is $parasitics, not spef or placement"
        verdict
    }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Cells that pass a clock: the input taken on the way back to the root
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [$inst findITerm CLK]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

# Path from a sink back to its root: {domain {pins from the root towards the sink}}
proc trace_sink {iterm} {
    set net  [$iterm getNet]
    set pins [list [$iterm getName]]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none $pins]
        }
        foreach bterm [$net getBTerms] {
            return [list "port:[$bterm getName]" $pins]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list none $pins]
        }
        set inst [$driver getInst]
        set pins [linsert $pins 0 [$driver getName]]
        foreach {domain pattern} $::domain_roots {
            if {[regexp $pattern [$inst getName]]} {
                return [list $domain $pins]
            }
        }
        set input [clock_input $inst]
        if {$input eq "NULL"} {
            return [list none $pins]
        }
        set pins [linsert $pins 0 [$input getName]]
        set net  [$input getNet]
    }
    return [list none $pins]
}

# Register clock pins, clock gates left out, and the macro clock pins. The macros have timing checks
# on their clock pins, so STA may list some of them among its registers too.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    dict set sinks [$iterm getName] $iterm
}
set macro_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        dict set sinks [$iterm getName] $iterm
        incr macro_pins
    }
}
set sinks [dict values $sinks]
note "[llength $sinks] clock pins of registers and macros, $macro_pins of them on macros"

set by_domain {}
set paths     {}
foreach iterm $sinks {
    lassign [trace_sink $iterm] domain pins
    dict lappend by_domain $domain $iterm
    dict set paths [$iterm getName] $pins
}
dict for {domain members} $by_domain {
    note [format "  %-16s %6d sinks" $domain [llength $members]]
}

# A sink whose clock is not traced to a root could belong to a fast domain and go unmeasured
if {[dict exists $by_domain none]} {
    set lost [dict get $by_domain none]
    finding "[llength $lost] sinks trace back to no clock port or root, such as [[lindex $lost 0] getName]"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Before the tree, the OCC output drives the flops and macros itself
foreach {domain clock} $domains {
    set roots {}
    foreach inst [$block getInsts] {
        if {[regexp [dict get $::domain_roots $domain] [$inst getName]]} {
            lappend roots $inst
        }
    }
    if {![llength $roots]} {
        finding "no OCC output cell of $domain matches [dict get $::domain_roots $domain]"
        continue
    }
    set direct  0
    set buffers {}
    foreach root $roots {
        foreach iterm [[[$root findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[dict exists $paths [$iterm getName]]} {
                incr direct
            }
        }
    }
    set members [expr {[dict exists $by_domain $domain] ? [dict get $by_domain $domain] : {}}]
    foreach iterm $members {
        foreach name [dict get $paths [$iterm getName]] {
            regexp {^(.*)/[^/]+$} $name -> inst_name
            set master [[[$block findInst $inst_name] getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                dict set buffers $inst_name 1
            }
        }
    }
    set buffer_count [dict size $buffers]
    set bare {}
    foreach iterm $members {
        foreach name [dict get $paths [$iterm getName]] {
            if {[dict exists $unannotated $name]} {
                dict set bare $name 1
            }
        }
    }
    if {[dict size $bare]} {
        finding "[dict size $bare] $clock tree drivers have no parasitics in the SPEF, such as [lindex [dict keys $bare] 0]"
    }
    note "$clock tree: [llength $roots] OCC output cell(s), $buffer_count buffers and inverters, $direct sinks on the OCC output net"
    if {$direct > 0 || $buffer_count == 0} {
        finding "$clock has no clock tree: the OCC output drives $direct of [llength $members] sinks itself"
    }
}
if {[llength $findings]} {
    verdict
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e12}]
}

# The cell at which the rising edge is lost, found by walking back from a sink along the inputs
# that still carry a falling edge of the clock
proc rise_lost_at {iterm clock} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return "the port [[lindex [$net getBTerms] 0] getName]"
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return "net [$net getName], which has no driver"
        }
        set inst    [$driver getInst]
        set falling ""
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            set pin [get_pins [$input getName]]
            if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
            if {[finite [get_property $pin arrival_max_rise]]} {
                return "[$inst getName] ([[$inst getMaster] getName], [[$input getMTerm] getName] to [[$driver getMTerm] getName])"
            }
            if {$falling eq "" && [finite [get_property $pin arrival_max_fall]]} {
                set falling $input
            }
        }
        if {$falling eq ""} {
            return "[$inst getName], which no edge of the clock reaches"
        }
        set net [$falling getNet]
    }
    return "an unknown cell"
}

# The gate that drives a macro clock pin, from the sink's traced path, or empty
proc macro_gate {name} {
    set pins [dict get $::paths $name]
    if {[llength $pins] < 2} {
        return ""
    }
    regexp {^(.*)/[^/]+$} [lindex $pins end-1] -> inst_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return ""
    }
    return $inst_name
}

set results             {}
set measured_macro_pins 0
foreach {domain clock} $domains {
    set members [expr {[dict exists $by_domain $domain] ? [dict get $by_domain $domain] : {}}]
    if {![llength $members]} {
        finding "no sinks reach $clock through its OCC"
        continue
    }
    set flops  {}
    set macros {}
    set lost   {}
    set others 0
    foreach iterm $members {
        set name  [$iterm getName]
        set pin   [get_pins $name]
        set names {}
        foreach item [get_property $pin clocks] {
            lappend names [get_name $item]
        }
        set macro [expr {[[[$iterm getInst] getMaster] getName] eq $::macro_master}]
        if {$clock ni $names && !$macro} {
            incr others
            if {$others <= 5} {
                finding "$name does not see $clock (clocks: [join $names {, }])"
            }
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$clock ni $names || ![finite $late] || ![finite $early]} {
            lappend lost $iterm
            continue
        }
        set item [list $late $early $name]
        if {[[[$iterm getInst] getMaster] getName] eq $::macro_master} {
            lappend macros $item
        } else {
            lappend flops $item
        }
    }
    if {$others > 5} {
        finding "[expr {$others - 5}] more $domain sinks do not see $clock"
    }

    # A macro clock pin without an arrival cannot be measured against its limits
    set lost_flops {}
    foreach iterm $lost {
        if {[[[$iterm getInst] getMaster] getName] eq $::macro_master} {
            set names [lmap item [get_property [get_pins [$iterm getName]] clocks] {get_name $item}]
            finding "macro clock pin [$iterm getName] has no rising $clock arrival in $mode, lost at\
                [rise_lost_at $iterm $clock] (clocks at the pin: [expr {[llength $names] ? [join $names {, }] : "none"}])"
        } else {
            lappend lost_flops $iterm
        }
    }
    if {[llength $lost_flops]} {
        set cause [rise_lost_at [lindex $lost_flops 0] $clock]
        finding "no rising $clock edge reaches [llength $lost_flops] of [llength $members] sinks, lost at $cause"
    }
    incr measured_macro_pins [llength $macros]
    if {[llength $lost]} {
        continue
    }

    set all    [lsort -real -index 0 [concat $flops $macros]]
    set low    [lindex $all 0]
    set high   [lindex $all end]
    set mean   [expr {[tcl::mathop::+ {*}[lmap item $all {lindex $item 0}]] / [llength $all]}]
    set skew   [expr {[lindex $high 0] - [lindex $low 0]}]
    set early_low  [tcl::mathfunc::min {*}[lmap item $all {lindex $item 1}]]
    set early_high [tcl::mathfunc::max {*}[lmap item $all {lindex $item 1}]]

    note ""
    note "$clock through u_${domain}_occ, rising edge, late arrival with the mode's derates"
    note [format "  sinks              %6d  (%d flops, %d macro pins)" [llength $all] [llength $flops] [llength $macros]]
    note [format "  insertion min      %8.1f ps  %s" [lindex $low 0] [lindex $low 2]]
    note [format "  insertion max      %8.1f ps  %s" [lindex $high 0] [lindex $high 2]]
    note [format "  insertion mean     %8.1f ps" $mean]
    note [format "  skew               %8.1f ps  (max minus min)" $skew]
    note [format "  early arrivals     %8.1f to %.1f ps  (information)" $early_low $early_high]

    # Macro clock pins against the flops' mean: up to 40 ps early is allowed, late is not
    if {[llength $flops] && [llength $macros]} {
        set flop_mean [expr {[tcl::mathop::+ {*}[lmap item $flops {lindex $item 0}]] / [llength $flops]}]
        set offsets {}
        foreach item $macros {
            lappend offsets [list [expr {[lindex $item 0] - $flop_mean}] [lindex $item 2] [lindex $item 0]]
        }
        set offsets [lsort -real -index 0 $offsets]
        note [format "  flop mean          %8.1f ps" $flop_mean]
        note "  macro clock pin                                 arrival   offset  gate clock pin arrival"
        foreach item $offsets {
            lassign $item offset name late
            set state [expr {$offset > 0 ? "late" : ($offset >= -$macro_early ? "early, within $macro_early ps" : "early by more than $macro_early ps")}]
            set gate  [macro_gate $name]
            if {$gate eq ""} {
                set gate_text "no gate"
            } else {
                set gate_text [format "%s/CLK %.1f ps" $gate [get_property [get_pins $gate/CLK] arrival_max_rise]]
            }
            note [format "  macro %-40s %8.1f ps %+7.1f ps  %s, %s" $name $late $offset $state $gate_text]
        }
        set late_pins 0
        foreach item $offsets {
            if {[lindex $item 0] > 0} {
                incr late_pins
            }
        }
        note [format "  macro offset       %+7.1f to %+.1f ps from the flop mean, %d of %d late" \
            [lindex $offsets 0 0] [lindex $offsets end 0] $late_pins [llength $offsets]]
        foreach item $offsets {
            lassign $item offset name
            if {$judged && ($offset > 0 || $offset < -$macro_early)} {
                finding [format "%s macro clock pin %s at %+.1f ps from the flop mean, outside 0 to %.0f ps early" \
                    $clock $name $offset $macro_early]
            }
        }
        set macro_text [format "macros %+.0f to %+.0f" [lindex $offsets 0 0] [lindex $offsets end 0]]
    } else {
        set macro_text "no macros"
    }

    # Groups of the latency plan, with a histogram of 10 ps bins (information)
    set core      [$block getCoreArea]
    set band_low  [expr {[$core yMax] - $band_depth * [$block getDbUnitsPerMicron]}]
    set groups    {}
    foreach item $all {
        lassign $item late early name
        set iterm [$block findITerm $name]
        set inst  [$iterm getInst]
        if {[[$inst getMaster] getName] eq $::macro_master} {
            dict lappend groups "macro row" $late
            continue
        }
        set gated 0
        foreach pin [dict get $paths $name] {
            regexp {^(.*)/[^/]+$} $pin -> inst_name
            if {[string match ICG* [[[$block findInst $inst_name] getMaster] getName]]} {
                set gated 1
            }
        }
        dict lappend groups [expr {$gated ? "gated flops" : "ungated flops"}] $late
        if {[lindex [$inst getLocation] 1] >= $band_low} {
            dict lappend groups "north band" $late
        }
    }
    set histogram [open $out_dir/${mode}_${clock}_groups.txt w]
    puts $histogram "# $clock, $mode, late rising arrival in ps, 10 ps bins; north band is within $band_depth um of the core's north edge"
    foreach group {"ungated flops" "gated flops" "north band" "macro row"} {
        if {![dict exists $groups $group]} continue
        set values [lsort -real [dict get $groups $group]]
        set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        note [format "  %-18s %6d  %7.1f to %7.1f ps, mean %7.1f" $group [llength $values] [lindex $values 0] [lindex $values end] $mean]
        set bins {}
        foreach value $values {
            dict incr bins [expr {int(floor($value / 10.0)) * 10}]
        }
        puts $histogram [format "%-14s %5d %7.1f %7.1f %7.1f" [string map {" " _} $group] [llength $values] [lindex $values 0] $mean [lindex $values end]]
        dict for {bin count} $bins {
            puts $histogram [format "  %4d %6d %s" $bin $count [string repeat # [expr {int(ceil(60.0 * $count / [llength $values]))}]]]
        }
    }
    close $histogram

    if {$judged && [lindex $high 0] > $insertion_limit} {
        finding [format "%s insertion %.1f ps at %s exceeds %.0f ps" $clock [lindex $high 0] [lindex $high 2] $insertion_limit]
    }
    if {$judged && $skew > $skew_limit} {
        finding [format "%s skew %.1f ps exceeds %.0f ps" $clock $skew $skew_limit]
    }
    # Port register group against the reference of the port budgets. The mode's constraints count
    # each port delay from the register nearest the mean arrival: from its late arrival in a setup
    # check and from its early arrival in a hold check, with no pessimism removal between that
    # register and the port register. The group is found by the timer's own fan-out from the
    # domain's input ports and fan-in to its output ports, not by the flow's placement procedure.
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference eq ""} {
        finding "at_mean_arrival gives $clock no reference register"
        continue
    }
    set reference_late  [get_property $reference arrival_max_rise]
    set reference_early [get_property $reference arrival_min_rise]
    set group {}
    set port_pins [concat \
        [get_fanout -from [get_ports [dict get $::port_inputs $clock]] -endpoints_only -flat] \
        [get_fanin -to [get_ports [dict get $::port_outputs $clock]] -startpoints_only -flat]]
    foreach pin $port_pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
        set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
        if {$clock ni [lmap item [get_property $clock_pin clocks] {get_name $item}]} continue
        dict set group [get_full_name $cell] [list [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]]
    }
    if {![dict size $group]} {
        finding "no port register of $clock found from its ports"
        continue
    }
    set lates       [lsort -real [lmap item [dict values $group] {lindex $item 0}]]
    set group_mean  [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set group_offset [expr {$group_mean - $reference_late}]
    set group_spread [expr {[lindex $lates end] - [lindex $lates 0]}]
    set latest ""
    dict for {name item} $group {
        if {[lindex $item 0] == [lindex $lates end]} {
            set latest $name
        }
    }
    note [format "  port reference     %s, late %.1f ps, early %.1f ps" [get_full_name $reference] $reference_late $reference_early]
    note [format "  port group         %6d registers, late %.1f to %.1f ps, mean %.1f ps" \
        [llength $lates] [lindex $lates 0] [lindex $lates end] $group_mean]
    note [format "  port group offset  %+7.1f ps  (group late mean less reference late, within %.0f ps)" $group_offset $port_group_offset]
    note [format "  port group spread  %8.1f ps  (within %.0f ps)" $group_spread $port_group_spread]
    note [format "  port hold debt     %8.1f ps  (latest group late, %s, less reference early)" \
        [expr {[lindex $lates end] - $reference_early}] $latest]
    if {abs($group_offset) > $port_group_offset} {
        finding [format "%s port register group mean %+.1f ps from the reference %s at %s, outside %.0f ps" \
            $clock $group_offset [get_full_name $reference] $corner $port_group_offset]
    }
    if {$group_spread > $port_group_spread} {
        finding [format "%s port register group spread %.1f ps at %s exceeds %.0f ps" $clock $group_spread $corner $port_group_spread]
    }
    lappend results [format "%s %d sinks insertion %.1f-%.1f ps skew %.1f ps %s port group %d %+.1f ps spread %.1f ps" \
        $clock [llength $all] [lindex $low 0] [lindex $high 0] $skew $macro_text [llength $lates] $group_offset $group_spread]
}

# Every macro clock pin is measured in a fast domain
if {$measured_macro_pins != $macro_pins} {
    finding "$measured_macro_pins of $macro_pins macro clock pins measured in [join [dict values $domains] { and }]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set summary "$corner [join $results {; }] (limits $insertion_limit ps, $skew_limit ps[expr {$judged ? "" : " judged at SS only"}], port group $port_group_offset ps, $port_group_spread ps; parasitics $parasitics)"
verdict
