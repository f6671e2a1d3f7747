# ----------------------------------------------------------------------------
# clock.tcl : clock gate sizing and cloning ahead of the tree
# ----------------------------------------------------------------------------

source flow/clock_groups.tcl

# Sinks of a clock net, as instance terminals
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Location of an instance terminal's instance, in database units
proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of nearby sinks: k-means on the sink locations, seeded along the longer side
proc cluster_sinks {sinks count} {
    set points {}
    foreach iterm $sinks {
        lappend points [iterm_location $iterm]
    }
    set order [lsort -integer -index 0 $points]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        lappend centres [lindex $order [expr {($index * [llength $order] + [llength $order] / 2) / $count}]]
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set groups [lrepeat $count {}]
        foreach iterm $sinks point $points {
            set best 0
            set best_distance {}
            for {set index 0} {$index < $count} {incr index} {
                lassign [lindex $centres $index] cx cy
                lassign $point x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            lset groups $best [concat [lindex $groups $best] [list [list $iterm $point]]]
        }
        set centres {}
        foreach group $groups {
            if {![llength $group]} {
                lappend centres {0 0}
                continue
            }
            set sx 0
            set sy 0
            foreach member $group {
                lassign [lindex $member 1] x y
                incr sx $x
                incr sy $y
            }
            lappend centres [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
    }
    set result {}
    foreach group $groups centre $centres {
        if {[llength $group]} {
            lappend result [list $centre [lmap member $group {lindex $member 0}]]
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Output terminal of a clock gate or buffer
proc driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock: [$inst getName] has no output"
}

# A copy of a gate or clock buffer on the same inputs (a gate's clock, enable and test enable),
# placed at centre, which takes over the given sinks on a clock net of its own
proc copy_gate {inst suffix members centre} {
    set block  [ord::get_db_block]
    set output [driver_output $inst]
    set net    [$output getNet]
    set copy   [odb::dbInst_create $block [$inst getMaster] "[$inst getName]$suffix"]
    set gated  [odb::dbNet_create $block "[$net getName]$suffix"]
    $gated setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {$iterm eq $output || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    [$copy findITerm [[$output getMTerm] getName]] connect $gated
    foreach iterm $members {
        $iterm disconnect
        $iterm connect $gated
    }
    $copy setLocation {*}$centre
    $copy setPlacementStatus PLACED
}

# A gate of many flops would hang a deep tree of its own below the main tree and arrive late, so each
# inferred gate with more than limit flops is cloned, one copy for each group of nearby flops. Every
# copy shares the gate's clock, enable and test enable. The OCC and macro gates are never cloned.
proc clone_clock_gates {limit} {
    set block [ord::get_db_block]
    set clones 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[occ_gate $inst] || [macro_gate $inst]} continue
        set net   [[$inst findITerm GCLK] getNet]
        set sinks [clock_sinks $net]
        if {[llength $sinks] <= $limit} continue
        set count [expr {([llength $sinks] + $limit - 1) / $limit}]
        set groups [cluster_sinks $sinks $count]
        set index 0
        foreach group $groups {
            lassign $group centre members
            if {$index == 0} {
                $inst setLocation {*}$centre
                incr index
                continue
            }
            copy_gate $inst _clone_$index $members $centre
            incr index
            incr clones
        }
    }
    puts "clock: $clones clock gate copies for gates of more than $limit flops"
    return $clones
}

# The OCC gates drive each domain's root through the clock mux, so they are sized up
proc size_occ_gates {master_name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    foreach inst [$block getInsts] {
        if {[occ_gate $inst]} {
            $inst swapMaster $master
            puts "clock: [$inst getName] is $master_name"
        }
    }
}

# ----------------------------------------------------------------------------
# Gates as leaf drivers
# ----------------------------------------------------------------------------

# Each gate drives its flops itself, so it is sized for their number. Synthesis leaves a gate's
# output as a signal net; it is marked a clock net here, as its copies are, so that the slew repair,
# the clock layers and the clock wire estimate take it too. Left as signal nets, the outputs of nine
# gates of 14 to 20 flops were never measured and reached 85.1 ps of slew at TT (signoff_9).
# A macro gate keeps its ICGx5 from the RTL, since its one sink is a 25 fF macro clock pin that a
# gate sized by count (ICGx2) drives with about 99 ps of slew at TT.
proc size_clock_gates {} {
    set block [ord::get_db_block]
    set sizes {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[occ_gate $inst]} continue
        if {[macro_gate $inst]} {
            if {[[$inst getMaster] getName] ne $::macro_gate_cell} {
                error "clock: macro gate [$inst getName] is [[$inst getMaster] getName], not $::macro_gate_cell"
            }
            [[$inst findITerm GCLK] getNet] setSigType CLOCK
            dict incr sizes macro_$::macro_gate_cell
            continue
        }
        set count [llength [clock_sinks [[$inst findITerm GCLK] getNet]]]
        set name  [lindex $::clock_gate_sizes end 1]
        foreach {limit master} $::clock_gate_sizes {
            if {$count <= $limit} {
                set name $master
                break
            }
        }
        $inst swapMaster [[ord::get_db] findMaster $name]
        [[$inst findITerm GCLK] getNet] setSigType CLOCK
        dict incr sizes $name
    }
    puts "clock: gates sized $sizes"
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# Worst slew at the sinks of a net, ps, at the loaded corners
proc net_sink_slew {net} {
    set worst 0.0
    foreach iterm [clock_sinks $net] {
        set pin [get_pins [$iterm getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# A clock mux is an AO22x2, too weak for the roots of a tree away from it: with the split macro
# leaves, the rx_clk mux drove 28.6 fF at 187 ps of slew and took 104 ps. A root buffer beside it
# takes over its loads, once, and is never split, since a copy would load the mux again.
proc mux_root_buffer {inst net} {
    set block [ord::get_db_block]
    set sinks [clock_sinks $net]
    foreach iterm $sinks {
        if {[string match clkroot_* [[$iterm getInst] getName]]} {
            return 0
        }
    }
    set loads [lmap iterm $sinks {get_pins [$iterm getName]}]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [iterm_location [$inst findITerm Y]] x y
    set name  "clkroot_[regsub -all {[./]} [$inst getName] _]"
    insert_buffer -buffer_cell $::clock_root_buffer -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
    set root [[lindex $sinks 0] getNet]
    $root setSigType CLOCK
    puts "clock: [[[$root getFirstOutput] getInst] getName] drives the [llength $loads] loads of [$inst getName]"
    return 1
}

# Every clock gate and clock buffer whose sinks see more than the target slew is sized up one step,
# and one that is already the largest is split in two. Gates start sized by their flop count,
# which left 396 clock pins over the limit: a gate's load is set by its flops' spread as much as by
# their count, and the clustering can give one copy more flops than the cloning limit. A macro gate
# is fixed, so a macro pin over the target is only reported.
proc repair_clock_slews {target rounds} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    for {set round 1} {$round <= $rounds} {incr round} {
        # Every net is measured on one estimate before anything changes: a resized cell leaves the
        # estimate pending, and insert_buffer then stops with EST-0104 (inconsistent parasitics state)
        estimate_parasitics -placement
        set muxes   {}
        set drivers {}
        set fixed   {}
        set worst   0.0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst   [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {(_occ[./]u_mux|u_reg_clock_mux)[./]u_cell$} [$inst getName]]} {
                set slew [net_sink_slew $net]
                set worst [expr {max($worst, $slew)}]
                if {$slew > $target} {
                    lappend muxes [list $inst $net $slew]
                }
                continue
            }
            set steps  {}
            foreach sizes [list $::clock_gate_steps $::clock_buffer_steps] {
                if {$master in $sizes} {
                    set steps $sizes
                }
            }
            if {![llength $steps]} continue
            if {[occ_gate $inst]} continue
            set slew [net_sink_slew $net]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $target && [macro_gate $inst]} {
                lappend fixed [format "%s %.1f ps" [$inst getName] $slew]
            } elseif {$slew > $target} {
                lappend drivers [list $inst $steps $slew]
            }
        }
        set resized 0
        set split   0
        set stuck   $fixed
        foreach item $muxes {
            lassign $item inst net slew
            if {[mux_root_buffer $inst $net]} {
                incr resized
            } else {
                lappend stuck [format "%s %.1f ps" [$inst getName] $slew]
            }
        }
        foreach item $drivers {
            lassign $item inst steps slew
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $steps $master]
            if {$index < [llength $steps] - 1} {
                $inst swapMaster [$db findMaster [lindex $steps [expr {$index + 1}]]]
                incr resized
            } elseif {![string match clkroot_* [$inst getName]] && [clone_gate $inst]} {
                incr split
            } else {
                lappend stuck [format "%s %.1f ps" [$inst getName] $slew]
            }
        }
        puts [format "clock: slew round %d, worst %.1f ps, %d drivers sized up, %d split, %d left" \
            $round $worst $resized $split [llength $stuck]]
        if {!$resized && !$split} break
        detailed_placement
    }
    foreach item $stuck {
        puts "clock: slew over $target ps at the largest driver: $item"
    }
    return [llength $stuck]
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

proc arrival_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean and latest arrival of each domain's ungated flops, the register tree, as {domain {mean latest}}
proc register_tree_arrivals {groups} {
    set values {}
    dict for {key group} $groups {
        lassign $group domain kind driver input arrivals
        if {$kind eq "ungated"} {
            dict lappend values $domain {*}$arrivals
        }
    }
    set result {}
    dict for {domain arrivals} $values {
        dict set result $domain [list [arrival_mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    return $result
}

# The next size of a clock buffer, or empty where it is the largest or not a clock buffer
proc next_buffer_size {inst} {
    set index [lsearch -exact $::clock_buffer_steps [[$inst getMaster] getName]]
    if {$index < 0 || $index >= [llength $::clock_buffer_steps] - 1} {
        return ""
    }
    return [lindex $::clock_buffer_steps [expr {$index + 1}]]
}

# The builder balances the gates' clock pins, not the flops behind them, and the register tree apart
# from the gate tree, so the groups are balanced here on the placement estimate. Late groups are sped
# up first, then early groups are padded, then the macro clock pins are set.
#
# Gated groups are balanced to the register tree in both directions: the mean arrival of each gated
# group is held within the gated window (15 ps) of the mean of its domain's ungated flops. Before,
# a gated group was padded only when it started more than 50 ps before the domain's latest flop, so
# it stood up to 50 ps from the register tree either way, and the worst setup paths of release_2_0c
# ran between the two (rx_clk launched behind a gate at 279.3 ps and captured on the register tree
# at 234.9 ps). A pad is one BUFx2 at the gate's clock pin, about 25 ps on this estimate (the delay
# step), so the window is half the step and 2.5 ps for the pad's spread with its load: any group
# below it can be padded into it. With the group spread of about 20 ps, no gated flop then stands
# more than about 25 ps from the register tree's mean.
#
# Every group is also held under the insertion ceiling (340 ps), which keeps back the shift that
# extraction gives a branch against this estimate, so that the clock swap after routing trims.
proc balance_clock_groups {window buffer_name rounds} {
    set block    [ord::get_db_block]
    set db       [ord::get_db]
    set disabled [disable_scan_clock_inputs]

    # Late groups. The sizing and splitting for slew load the leaf buffers that drive gates more than
    # those that drive flops: in the sixth pass the latest gated fab_clk flops hung off six BUFx8 leaf
    # buffers whose gate pins came 11 to 26 ps after the other gates', and they set the domain's
    # insertion (384.6 ps on the placement estimate against 350.7 for the latest ungated flop). A late
    # gate's leaf buffer is sized up first, then the gate, and a gate that is largest and drives at
    # least 8 flops is split. A register tree leaf over the ceiling is sized up. Late gates are not
    # moved up the tree: in two trials, once with every fab_clk gate late and once with the register
    # tree delayed and about 60 late gates a round, each gate moved to the net ahead of its leaf
    # buffer loaded that net until its other gates came late too, and the moves cascaded.
    set split 0
    for {set round 1} {$round <= $::clock_late_rounds} {incr round} {
        estimate_parasitics -placement
        set groups    [tree_groups]
        set registers [register_tree_arrivals $groups]
        set buffers   {}
        set gates     {}
        set late      {}
        dict for {key group} $groups {
            lassign $group domain kind driver input arrivals
            if {$kind eq "macro"} continue
            set high [tcl::mathfunc::max {*}$arrivals]
            if {$kind eq "ungated" || ![string match ICG* [[$driver getMaster] getName]]} {
                if {$high > $::clock_insertion_ceiling && [next_buffer_size $driver] ne ""} {
                    dict set buffers [$driver getName] $driver
                }
                continue
            }
            set target [expr {[lindex [dict get $registers $domain] 0] + $::clock_gated_window}]
            if {[arrival_mean $arrivals] <= $target && $high <= $::clock_insertion_ceiling} continue
            set parent [[[$driver findITerm CLK] getNet] getFirstOutput]
            if {$parent ne "NULL" && [next_buffer_size [$parent getInst]] ne ""} {
                dict set buffers [[$parent getInst] getName] [$parent getInst]
                continue
            }
            set index [lsearch -exact $::clock_gate_steps [[$driver getMaster] getName]]
            if {$index >= 0 && $index < [llength $::clock_gate_steps] - 1} {
                lappend gates $driver
            } elseif {[llength $arrivals] >= 8} {
                lappend late $driver
            }
        }
        dict for {name inst} $buffers {
            $inst swapMaster [$db findMaster [next_buffer_size $inst]]
        }
        foreach inst $gates {
            set index [lsearch -exact $::clock_gate_steps [[$inst getMaster] getName]]
            $inst swapMaster [$db findMaster [lindex $::clock_gate_steps [expr {$index + 1}]]]
        }
        set count 0
        foreach inst $late {
            incr count [clone_gate $inst]
        }
        incr split $count
        set figures {}
        dict for {domain item} $registers {
            lappend figures [format "%s mean %.1f latest %.1f" $domain {*}$item]
        }
        puts [format "clock: late round %d, ungated %s ps, %d leaf buffers and %d gates sized up, %d gates split" \
            $round [join $figures {, }] [dict size $buffers] [llength $gates] $count]
        if {![dict size $buffers] && ![llength $gates] && !$count} break
        detailed_placement
    }
    if {$split} {
        repair_clock_slews $::clock_slew_target $::clock_slew_rounds
    }
    puts "clock: $split late gates split"

    # Early groups. A gated group below the window is padded when one step leaves it inside the
    # window and under the ceiling, or under the domain's latest ungated flop where that stands above
    # the ceiling, since a gated flop may arrive as late as an ungated one. A register tree leaf group
    # that starts more than the window before the latest ungated flop, and ends a step before it, is
    # padded too.
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set groups    [tree_groups]
        set registers [register_tree_arrivals $groups]
        set padded 0
        dict for {key group} $groups {
            lassign $group domain kind driver input arrivals
            if {$kind eq "macro"} continue
            lassign [dict get $registers $domain] register_mean register_latest
            set low  [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            if {$kind eq "gated"} {
                set mean [arrival_mean $arrivals]
                if {$mean >= $register_mean - $::clock_gated_window} continue
                if {$mean + $::clock_delay_step > $register_mean + $::clock_gated_window} continue
                if {$high + $::clock_delay_step > max($::clock_insertion_ceiling, $register_latest)} continue
            } else {
                if {$low >= $register_latest - $window} continue
                if {$high > $register_latest - $::clock_delay_step} continue
            }
            # A driver that also feeds clock buffers or gates takes the pad on its own flops alone,
            # since a pad at its input would delay every branch below it as well. In the first trial
            # of the register tree delay, a pad above a register tree buffer of nine loads took six
            # of its leaf groups 19 to 30 ps late, over the ceiling.
            set load_iterms [list $input]
            set flops       {}
            set branches    0
            foreach iterm [clock_sinks [[driver_output $driver] getNet]] {
                if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend flops $iterm
                } else {
                    incr branches
                }
            }
            if {$branches} {
                set load_iterms $flops
            }
            set name "clkdelay_${round}_$padded"
            insert_buffer -buffer_cell $buffer_name -load_pins [lmap iterm $load_iterms {get_pins [$iterm getName]}] \
                -buffer_name $name -net_name $name
            [[lindex $load_iterms 0] getNet] setSigType CLOCK
            incr padded
        }
        set figures {}
        dict for {domain item} $registers {
            lappend figures [format "%s mean %.1f latest %.1f" $domain {*}$item]
        }
        puts [format "clock: round %d, ungated %s ps, %d early groups padded" $round [join $figures {, }] $padded]
        if {!$padded} break
        detailed_placement
    }
    unset_disable_timing $disabled
}

# The builder gives the gates' clock pins the latency of the register tree, so each gated group
# stands about one gate delay behind the ungated flops: before balancing in the fab_clk tree of
# power_pass_1 the gated group means stood +4.5 to +49.2 ps from the register tree (median +28.8),
# and the late-group loop split 367 gates. A domain whose gated groups stand late as a whole has its
# register tree delayed at the root instead, one delay buffer at a time at the input of the tree's
# top buffer, while the median gated group stays more than half a step late and the latest ungated
# flop stays under the ceiling. A buffer that takes it over the ceiling is taken out again
# (remove_dead_buffers, scan.tcl).
proc median {values} {
    set sorted [lsort -real $values]
    set count  [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $sorted $middle]
    }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc gated_offsets {groups domain mean} {
    set offsets {}
    dict for {key group} $groups {
        lassign $group group_domain kind driver input arrivals
        if {$group_domain eq $domain && $kind eq "gated"} {
            lappend offsets [expr {[arrival_mean $arrivals] - $mean}]
        }
    }
    return $offsets
}

proc delay_register_trees {buffer_name rounds} {
    set block    [ord::get_db_block]
    set disabled [disable_scan_clock_inputs]
    foreach {domain clock} $::fast_domains {
        set net [$block findNet ${domain}_clock_regs]
        if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            error "clock: no register tree net ${domain}_clock_regs"
        }
        set root [[$net getFirstOutput] getInst]
        for {set round 1} {$round <= $rounds} {incr round} {
            estimate_parasitics -placement
            set groups [tree_groups]
            lassign [dict get [register_tree_arrivals $groups] $domain] mean latest
            set offsets [gated_offsets $groups $domain $mean]
            if {![llength $offsets]} break
            set offset [median $offsets]
            puts [format "clock: %s register tree mean %.1f latest %.1f ps, gated groups median %+.1f ps" \
                $domain $mean $latest $offset]
            if {$offset < $::clock_delay_step / 2.0} break

            set name "${domain}_regs_delay_$round"
            insert_buffer -buffer_cell $buffer_name -load_pins [get_pins [$root getName]/A] \
                -buffer_name $name -net_name $name
            [[$root findITerm A] getNet] setSigType CLOCK
            estimate_parasitics -placement
            lassign [dict get [register_tree_arrivals [tree_groups]] $domain] new_mean new_latest
            if {$new_latest > $::clock_insertion_ceiling} {
                # insert_buffer numbers the names it is given, so the buffer is found as the driver
                set middle [[$root findITerm A] getNet]
                set buffer [[$middle getFirstOutput] getInst]
                [$root findITerm A] disconnect
                [$root findITerm A] connect [[$buffer findITerm A] getNet]
                remove_dead_buffers $middle
                puts [format "clock: %s delay buffer %d would take the latest flop to %.1f ps, over the ceiling, and is taken out" \
                    $domain $round $new_latest]
                break
            }
            puts [format "clock: %s register tree delayed by %.1f ps at %s" $domain [expr {$new_mean - $mean}] \
                [$root getName]]
        }
    }
    estimate_parasitics -placement
    unset_disable_timing $disabled
}

# Each macro clock pin is set between low and high ps ahead of its domain's flop mean, which keeps
# the macros' input hold with few delay cells, and under the insertion ceiling. The pin is measured
# through its macro gate, and the gate's clock pin is moved, so that it stands one gate delay ahead
# of the pin: an early pin gets a delay buffer at the gate's clock pin, and a late or nearly late
# pin's gate moves to the net ahead of its driver. A delay buffer that overshoots is sized up before
# it is taken out, and one left without loads is removed. Nothing is put between gate and macro.
proc step_macro_clock_pins {low high rounds} {
    set disabled [disable_scan_clock_inputs]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set groups [tree_groups]
        set sums   {}
        dict for {key group} $groups {
            lassign $group domain kind driver input arrivals
            if {$kind eq "macro"} continue
            dict lappend sums $domain {*}$arrivals
        }
        set pads    {}
        set sizes   {}
        set moves   {}
        set offsets {}
        dict for {key group} $groups {
            lassign $group domain kind macro input arrivals
            if {$kind ne "macro"} continue
            set arrival [lindex $arrivals 0]
            set offset  [expr {$arrival - [arrival_mean [dict get $sums $domain]]}]
            lappend offsets $offset
            set driver [[[$input getNet] getFirstOutput] getInst]
            set late   [expr {$offset > -$low || $arrival > $::clock_insertion_ceiling}]
            if {$offset < -$high && !$late} {
                lappend pads $input
            } elseif {$late && [string match clkmacro_* [$driver getName]] && [next_buffer_size $driver] ne ""} {
                dict set sizes [$driver getName] $driver
            } elseif {$late && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                lappend moves [list $input $driver]
            }
        }

        # Buffers are inserted before any cell is resized, since insert_buffer stops with EST-0104
        # (inconsistent parasitics state) after a resize in the same round
        set padded 0
        foreach input $pads {
            set name "clkmacro_${round}_$padded"
            insert_buffer -buffer_cell $::macro_delay_buffer -load_pins [get_pins [$input getName]] \
                -buffer_name $name -net_name $name
            [$input getNet] setSigType CLOCK
            incr padded
        }
        dict for {name driver} $sizes {
            $driver swapMaster [[ord::get_db] findMaster [next_buffer_size $driver]]
        }
        foreach move $moves {
            lassign $move input driver
            set parent [[$driver findITerm A] getNet]
            $input disconnect
            $input connect $parent
            set output [[$driver findITerm Y] getNet]
            if {[llength [$output getITerms]] == 1} {
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $output
            }
        }
        set moved [expr {[dict size $sizes] + [llength $moves]}]
        puts [format "clock: macro round %d, pins %+.1f to %+.1f ps from the flop mean, %d padded, %d sped up or moved ahead" \
            $round [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $padded $moved]
        if {!$padded && !$moved} break
        detailed_placement
    }
    unset_disable_timing $disabled
}

# One more copy of a gate or clock buffer, taking the half of its sinks nearest each other
proc clone_gate {inst} {
    set block  [ord::get_db_block]
    set groups [cluster_sinks [clock_sinks [[driver_output $inst] getNet]] 2]
    if {[llength $groups] < 2} {
        return 0
    }
    lassign [lindex $groups 1] centre members
    set index 1
    while {[$block findInst "[$inst getName]_split_$index"] ne "NULL"} {
        incr index
    }
    copy_gate $inst _split_$index $members $centre
    return 1
}

# ----------------------------------------------------------------------------
# OCC placement
# ----------------------------------------------------------------------------

# Flops and macro clock pins below a clock net, through the clock gates
proc leaf_sinks {net} {
    set leaves {}
    foreach iterm [clock_sinks $net] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend leaves {*}[leaf_sinks [[$inst findITerm GCLK] getNet]]
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

# Cells that synthesis left without the unit's name but that sit between its cells: every signal
# net of such a cell reaches a cell of the unit. Left behind, an inverter and a NAND of the fab_clk
# OCC drove 85 um of wire to the moved unit, and its enable came to 358 ps of slew at SS.
proc occ_glue_cells {members} {
    set inside {}
    foreach inst $members {
        dict set inside [$inst getName] 1
    }
    set glue {}
    for {set pass 0} {$pass < 3} {incr pass} {
        set found {}
        foreach inst $members {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[dict exists $inside [$cell getName]] || [$cell isBlock]} continue
                    if {[dict exists $found [$cell getName]]} continue
                    set enclosed 1
                    set signals 0
                    foreach pin [$cell getITerms] {
                        set pin_net [$pin getNet]
                        if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
                        incr signals
                        set touches 0
                        foreach far [$pin_net getITerms] {
                            if {[dict exists $inside [[$far getInst] getName]]} {
                                set touches 1
                                break
                            }
                        }
                        if {!$touches} {
                            set enclosed 0
                            break
                        }
                    }
                    if {$enclosed && $signals} {
                        dict set found [$cell getName] $cell
                    }
                }
            }
        }
        if {![dict size $found]} break
        dict for {name cell} $found {
            dict set inside $name 1
            lappend glue $cell
        }
        set members [dict values $found]
    }
    return $glue
}

# Each OCC is moved whole into the channel beside its clock pin, so that the tree's root buffer
# takes the long wire to the domain's sinks. Left where placement put them, the gate sat by the pin
# and the mux drove about 50 um of wire from it. Moved to the sinks' centroid, the pin's own wire
# took 105 ps to the control flops, and 60 ps just north of the macro row.
proc place_occ_units {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach {unit port} {u_fab_occ fab_clk u_rx_occ rx_clk} {
        set members {}
        foreach inst [$block getInsts] {
            if {[regexp "^${unit}\[./\]" [$inst getName]]} {
                lappend members $inst
            }
        }
        if {![llength $members]} {
            error "clock: no cells in $unit"
        }
        set glue [occ_glue_cells $members]
        foreach inst $glue {
            puts "clock: $unit takes [$inst getName] ([[$inst getMaster] getName])"
        }
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2}]
        set y   [[$block getCoreArea] yMin]
        foreach inst [concat $members $glue] {
            $inst setLocation $x $y
        }
        puts [format "clock: %s, %d cells and %d cells between them, beside %s at (%.1f, %.1f um)" $unit \
            [llength $members] [llength $glue] $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------

# scan_clk enters on the west edge and reaches the register port's clock mux beside it, both OCC
# muxes at the middle of the die and the fab OCC's request flop at the south edge, about 170 um of
# wire. That is under repair_clock_nets' wire length limit, and repair_design leaves clock nets, so
# no stage buffered it: the request flop's clock pin saw 215.7 ps of slew at TT. Release 1.1 had a
# buffer there only because placement's slew repair took the net before the tree. The port now gets
# a clock buffer beside its pin, and the far loads a second one at their centre.
proc buffer_scan_clock {cell} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm scan_clk]
    if {$bterm eq "NULL"} {
        error "clock: no scan_clk port"
    }
    set net        [$bterm getNet]
    set near       {}
    set far        {}
    set far_iterms {}
    set x          0
    set y          0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^u_reg_clock_mux[./]u_cell$} [$inst getName]]} {
            lappend near [get_pins [$iterm getName]]
            continue
        }
        lappend far [get_pins [$iterm getName]]
        lappend far_iterms $iterm
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    if {[llength $near] != 1 || [llength $far] < 3} {
        error "clock: scan_clk reaches [llength $near] register port muxes and [llength $far] other loads, expected 1 and at least 3"
    }
    set location [list [expr {$x / [llength $far] / double($dbu)}] [expr {$y / [llength $far] / double($dbu)}]]
    insert_buffer -buffer_cell $cell -load_pins $far -location $location \
        -buffer_name scan_clock_occ_buffer -net_name scan_clock_occ
    set occ_net [[lindex $far_iterms 0] getNet]
    if {$occ_net eq $net} {
        error "clock: insert_buffer left the far loads of scan_clk on the port net"
    }
    $occ_net setSigType CLOCK

    set box   [$bterm getBBox]
    set pin_x [expr {max([$box xMin], [[$block getCoreArea] xMin]) / double($dbu)}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set loads {}
    set load_iterms [$net getITerms]
    foreach iterm $load_iterms {
        lappend loads [get_pins [$iterm getName]]
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $pin_x $pin_y] \
        -buffer_name scan_clock_port_buffer -net_name scan_clock_port
    set port_net [[lindex $load_iterms 0] getNet]
    if {$port_net eq $net} {
        error "clock: insert_buffer left the loads of scan_clk on the port net"
    }
    $port_net setSigType CLOCK
    $net setSigType CLOCK
    set occ_buffer  [[$occ_net getFirstOutput] getInst]
    set port_buffer [[$port_net getFirstOutput] getInst]
    puts [format "clock: scan_clk buffered by %s at its pin (%.1f, %.1f um) and %s at the %d far loads (%.1f, %.1f um)" \
              [$port_buffer getName] $pin_x $pin_y [$occ_buffer getName] [llength $far] {*}$location]
}
