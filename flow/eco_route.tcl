# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of the nets that an ECO touched
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/settings_route.tcl
set_thread_count $::route_threads
set ::clock_tree_built 1

proc read_list {path} {
    set names {}
    if {[file exists $path]} {
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            if {[string trim $line] ne ""} {
                lappend names [string trim $line]
            }
        }
        close $channel
    }
    return $names
}

# The first attempt routes the nets that the ECO touched. Each later one starts from the wires of
# the last attempt that finished, and routes again only the nets listed since: those in the
# markers it left, and the net of a pin that stopped the router (DRT-1231).
set stage       $::env(ECO_STAGE)
set attempt_odb $build_dir/${stage}_attempt.odb
set again_file  $build_dir/${stage}_again.txt
set attempt     $::env(ECO_ATTEMPT)
set routed {}
if {[file exists $attempt_odb]} {
    load_design $attempt_odb
} else {
    load_design $build_dir/${stage}_placed.odb
    foreach name [read_list $build_dir/${stage}_touched.txt] {
        dict set routed $name 1
    }
}
foreach name [read_list $again_file] {
    dict set routed $name 1
}
set block [ord::get_db_block]

# A net that has pins but no wire is routed too. The incremental global route strips the wires of
# some nets next to the touched ones.
proc unrouted_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}
set unrouted [unrouted_nets]
foreach name $unrouted {
    dict set routed $name 1
}
puts "eco: [llength $unrouted] nets without a wire are routed too"

set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::clock_route_min_layer-$::max_signal_layer

# With ECO_WHOLE set, the first attempt takes every signal net's wires away and routes all of them
# on the guides of the ECO's global route, which the placed database holds
set whole [expr {[info exists ::env(ECO_WHOLE)] && $::env(ECO_WHOLE) && $attempt == 1}]
if {$whole} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        dict set routed [$net getName] 1
    }
    puts "eco: every signal net is routed again"
}

# Every kept wire must be the detailed router's own. Extraction rewrites each wire in its own order,
# with junctions and without the router's patches, and the router reads such wires back with
# thousands of breaks.
if {!$whole} {
    set reordered 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        for {set index 0} {$index < [$wire length]} {incr index} {
            if {([$wire getOpcode $index] & 0x1f) == 2} {
                incr reordered
                break
            }
        }
    }
    if {$reordered} {
        error "eco: $reordered kept nets have junctions in their wires, as extraction writes them"
    }
}

# The router routes every net that has a guide, and routes it again over any wires it has. Only the
# routed nets have guides, from the ECO's global route, and lose their wires, so that every other
# net keeps its wires as they are.
set guide_nets [expr {$whole ? {} : [$block getNets]}]
set guide_text ""
if {!$whole} {
    set channel [open $build_dir/$stage.guide]
    set guide_text "\n[read $channel]"
    close $channel
}
foreach net $guide_nets {
    if {[$net isSpecial]} continue
    $net clearGuides
    if {![dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set name  [$net getName]
    set start [string first "\n$name\n(\n" $guide_text]
    if {$start < 0} {
        error "eco: no guide for net $name"
    }
    set body [string range $guide_text [expr {$start + [string length $name] + 4}] end]
    set body [string range $body 0 [expr {[string first ")" $body] - 1}]]
    foreach line [split [string trim $body] \n] {
        lassign $line x0 y0 x1 y1 layer
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        odb::dbGuide_create $net $tech_layer $tech_layer [odb::Rect x $x0 $y0 $x1 $y1] 0
    }
}
puts "eco: attempt $attempt routes [dict size $routed] nets"

proc route_again {names reason} {
    set channel [open $::again_file a]
    foreach name $names {
        puts $channel $name
    }
    close $channel
    puts "eco: $reason, [llength $names] nets are routed again in the next attempt"
}

# A kept wire that blocks a new one leaves markers that no number of iterations clears, so each
# attempt stops early
set eco_route_iterations 20
set drc_report $build_dir/reports/${stage}_drc_$attempt.rpt
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -droute_end_iter $eco_route_iterations \
        -or_seed         $::route_seed \
        -output_drc      $drc_report \
        -verbose         1
} message]
set output [utl::teeStringEnd]
if {$failed} {
    if {[regexp {DRT-1231\] Pin (\S+)/(\w+) does not have access point} $output -> name pin]} {
        set net [[[$block findInst $name] findITerm $pin] getNet]
        route_again [list [$net getName]] "DRT-1231 on $name/$pin"
    }
    error "eco: detailed route stopped: $message"
}

# Every net in a marker is routed again in the next attempt, new or kept. The sources are split on
# white space, because a bus bit's name keeps the backslashes that a Tcl list would take away.
set channel [open $drc_report]
set markers 0
set nets {}
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {\S+} $sources] {
            regsub {^net:} $source {} source
            if {[$block findNet $source] ne "NULL"} {
                dict set nets $source 1
            }
        }
    }
}
close $channel
set unrouted [unrouted_nets]
puts "eco: attempt $attempt left $markers markers and [llength $unrouted] nets without a wire"
file delete $again_file
if {$markers || [llength $unrouted]} {
    save_stage ${stage}_attempt
    if {$markers && ![dict size $nets]} {
        error "eco: $markers markers name no net"
    }
    route_again [lsort [concat [dict keys $nets] $unrouted]] "$markers markers, [llength $unrouted] nets without a wire"
    error "eco: detailed route left $markers markers and [llength $unrouted] nets without a wire"
}

check_antennas -report_file $build_dir/reports/${stage}_antenna.txt
save_stage $stage
