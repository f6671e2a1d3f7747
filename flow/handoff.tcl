# ----------------------------------------------------------------------------
# handoff.tcl : abstract, scan, pin and timing views of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
set_thread_count 2
load_design $build_dir/6_final.odb
set out_dir  $build_dir/handoff
set database $build_dir/6_final.odb

switch $::env(HANDOFF_STEP) {
    views {
        # --------------------------------------------------------------------
        # Routed DEF, abstract, scan chains and north pins
        # --------------------------------------------------------------------

        # OpenROAD's DEF reader refuses a non-default rule that lacks a routing layer, and the
        # clock trunks' rule stops at M7. The DEF therefore gets entries for the layers above at
        # their own width and spacing, which no net uses. The database keeps its rule as routed.
        set block [ord::get_db_block]
        foreach rule [$block getNonDefaultRules] {
            foreach layer [[ord::get_db_tech] getLayers] {
                if {[$layer getType] ne "ROUTING" || [$rule getLayerRule $layer] ne "NULL"} continue
                set layer_rule [odb::dbTechLayerRule_create $rule $layer]
                $layer_rule setWidth   [$layer getWidth]
                $layer_rule setSpacing [$layer getSpacing]
                puts "handoff: rule [$rule getName] on [$layer getName] added for the DEF"
            }
        }
        write_def $out_dir/mra.def

        write_abstract_lef -bloat_occupied_layers $out_dir/mra.lef

        source flow/scan.tcl
        source flow/scan_chains.tcl
        source flow/pin_order.tcl
        write_scan_chains $out_dir/mra_scan_chains.txt $database
        write_pin_order   $out_dir/mra_north_pins.txt  $database
    }
    liberty {
        # --------------------------------------------------------------------
        # Timing view of one corner
        # --------------------------------------------------------------------

        # Each corner is written in a session of its own, since with several corners loaded the
        # fast view takes the slow clock-to-output. The hand-off func constraints are read without
        # their port drivers, because the chip's own drivers are timed at the top and would
        # otherwise be counted twice; set_drive 0 does not clear a driving cell.
        if {[llength $::timing_corners] != 1} {
            error "handoff: the timing view needs one corner, not $::timing_corners"
        }
        set corner [lindex $::timing_corners 0]
        set channel [open $out_dir/mra_func.sdc]
        set text [read $channel]
        close $channel
        set drivers [regsub -all -line {^set_driving_cell .*$} $text {} text]
        if {$drivers == 0} {
            error "handoff: $out_dir/mra_func.sdc sets no driving cell to leave out"
        }
        set model_sdc $build_dir/reports/handoff/mra_func_model.sdc
        set channel [open $model_sdc w]
        puts -nonewline $channel $text
        close $channel

        read_spef $build_dir/6_final.spef
        read_sdc $model_sdc

        # OpenSTA passes no clock through an OCC gate whose enable is held at 1, so test_mode is
        # left free here. scan_en stays at 0, which keeps the OCC mux on the fast clock as in
        # functional mode.
        unset_case_analysis [get_ports test_mode]
        write_timing_model -library_name mra_$corner -cell_name mra $out_dir/mra_$corner.lib
    }
    default {
        error "handoff: HANDOFF_STEP is $::env(HANDOFF_STEP), not views or liberty"
    }
}
puts "handoff: $::env(HANDOFF_STEP) of $database written to $out_dir"
