# ----------------------------------------------------------------------------
# check_database.tcl : routed database, DEF and LEF read back in OpenROAD
# ----------------------------------------------------------------------------

source flow/libraries.tcl
set_thread_count 2

set view      $::env(HANDOFF_VIEW)
set views_dir $::env(HANDOFF_DIR)
set out_dir   $::env(HANDOFF_CHECK_DIR)
set findings  {}

proc finding {line} {
    lappend ::findings $line
    puts "$::view: FAIL $line"
}

proc verdict {summary} {
    set line [expr {[llength $::findings] ? "fail [lindex $::findings 0]" : "pass $summary"}]
    puts "$::view: verdict $line"
    set channel [open $::out_dir/$::view.result w]
    puts $channel "$::view: $line"
    close $channel
    exit [expr {[llength $::findings] ? 1 : 0}]
}

# Counts that the database and the DEF must share
proc summary {block} {
    set die    [$block getDieArea]
    set wired  0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    return [list die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
                 instances [llength [$block getInsts]] nets [llength [$block getNets]] \
                 ports [llength [$block getBTerms]] wired $wired]
}

set files [dict create odb mra.odb def mra.def lef mra.lef]
set need  [expr {$view eq "odb" ? {odb lef} : {def}}]
foreach kind $need {
    set path $views_dir/[dict get $files $kind]
    if {![file exists $path] || [file size $path] == 0} {
        finding "[file tail $path] not found or empty in $views_dir"
        verdict ""
    }
}

switch $view {
    odb {
        # --------------------------------------------------------------------
        # Database and abstract
        # --------------------------------------------------------------------

        if {[catch {read_db $views_dir/mra.odb} message]} {
            finding "OpenROAD cannot read mra.odb: $message"
            verdict ""
        }
        set block [ord::get_db_block]
        if {$block eq "NULL" || [$block getName] ne "mra"} {
            finding "mra.odb holds no block mra"
            verdict ""
        }
        set counts [summary $block]
        dict with counts {}
        if {$wired == 0 || $wired < $nets / 2} {
            finding "only $wired of $nets nets have routing in mra.odb"
        }
        set channel [open $out_dir/odb_summary.txt w]
        puts $channel $counts
        close $channel

        # The abstract goes into a library of its own beside the database
        if {[catch {read_lef $views_dir/mra.lef} message]} {
            finding "OpenROAD cannot read mra.lef: $message"
            verdict ""
        }
        set master [[ord::get_db] findMaster mra]
        if {$master eq "NULL"} {
            finding "mra.lef defines no macro mra"
            verdict ""
        }
        lassign $die x0 y0 x1 y1
        set dbu [$block getDbUnitsPerMicron]
        set die_size   [format "%.3f x %.3f" [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        set macro_size [format "%.3f x %.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
        if {[$master getWidth] != $x1 - $x0 || [$master getHeight] != $y1 - $y0} {
            finding "the LEF macro is $macro_size um, the die $die_size um"
        }
        set missing {}
        foreach bterm [$block getBTerms] {
            set mterm [$master findMTerm [$bterm getName]]
            if {$mterm eq "NULL" || ![llength [$mterm getMPins]]} {
                lappend missing [$bterm getName]
            }
        }
        if {[llength $missing]} {
            finding "[llength $missing] ports have no pin in mra.lef, such as [lindex $missing 0]"
        }
        set extra [expr {[llength [$master getMTerms]] - [llength [$block getBTerms]] + [llength $missing]}]
        if {$extra != 0} {
            finding "mra.lef has $extra pins that are no port of the database"
        }

        # Supply pins on M9 alone, signal pins on the signal layers
        set signal_layers {M1 M2 M3 M4 M5 M6 M7}
        set misplaced {}
        foreach mterm [$master getMTerms] {
            set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            }
            set layers [dict keys $layers]
            set outside {}
            foreach layer $layers {
                if {$layer ni $signal_layers} {
                    lappend outside $layer
                }
            }
            if {$supply ? $layers ne {M9} : ![llength $layers] || [llength $outside]} {
                lappend misplaced "[$mterm getName] on [join $layers {, }]"
            }
        }
        if {[llength $misplaced]} {
            finding "[llength $misplaced] pins of mra.lef are on the wrong layers, such as [lindex $misplaced 0]"
        }
        puts "odb: $instances instances, $nets nets ($wired routed), $ports ports, die $die_size um"
        puts "odb: LEF macro mra of $macro_size um with [llength [$master getMTerms]] pins"
        verdict "mra.odb: $instances instances, $wired of $nets nets routed, $ports ports; mra.lef: $macro_size um as the die, every port a pin, supplies on M9 and signals on M1 to M7"
    }
    def {
        # --------------------------------------------------------------------
        # DEF against the database
        # --------------------------------------------------------------------

        read_lef $::tech_lef
        foreach lef $::cell_lefs {
            read_lef $lef
        }
        if {[catch {read_def $views_dir/mra.def} message]} {
            finding "OpenROAD cannot read mra.def: $message"
            verdict ""
        }
        set block [ord::get_db_block]
        if {$block eq "NULL"} {
            finding "mra.def gave no block"
            verdict ""
        }
        set counts [summary $block]
        puts "def: $counts"
        if {![file exists $out_dir/odb_summary.txt]} {
            finding "no summary of mra.odb to compare with"
            verdict ""
        }
        set channel [open $out_dir/odb_summary.txt]
        set expected [string trim [read $channel]]
        close $channel
        dict for {key value} $expected {
            if {[dict get $counts $key] ne $value} {
                finding "$key is [dict get $counts $key] in mra.def and $value in mra.odb"
            }
        }
        dict with counts {}
        verdict "mra.def: $instances instances, $wired of $nets nets routed, $ports ports, as in mra.odb"
    }
    default {
        finding "HANDOFF_VIEW is $view, not odb or def"
        verdict ""
    }
}
