# ----------------------------------------------------------------------------
# setup.tcl : OpenROAD session setup for every mra stage
# ----------------------------------------------------------------------------

source flow/libraries.tcl
source flow/settings.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count 6

# Corners
source $::platform_dir/liberty_suppressions.tcl
set ::timing_corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {SS FF}}]
define_corners {*}$::timing_corners

# A library read twice is dropped, so each corner gets its own run-time copy of the typical macro view.
# The sequential views are read with the clock gates' fall arc open (icg_views.tcl).
source flow/icg_views.tcl
file mkdir $build_dir/lib
foreach corner $::timing_corners {
    foreach lib $::lib_files($corner) {
        if {[string match *_SEQ_* $lib]} {
            set lib [icg_open_view $lib $build_dir/lib]
        } elseif {[string match *fakeregfile* $lib]} {
            set copy $build_dir/lib/[file rootname [file tail $lib]]_$corner.lib
            set channel [open $lib]
            set text [read $channel]
            close $channel
            regsub {library\((\w+)\)} $text "library(\\1_$corner)" text
            set channel [open $copy w]
            puts -nonewline $channel $text
            close $channel
            set lib $copy
        }
        read_liberty -corner $corner $lib
    }
}

# Physical views
read_lef $::tech_lef
foreach lef $::cell_lefs {
    read_lef $lef
}

# Cell choices and parasitic estimates, once a design is linked
proc prepare_design {} {
    set_dont_use $::dont_use_layout
    unset_dont_use $::hold_cells
    source $::platform_dir/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which stops the grid checks
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
}

proc load_design {odb} {
    read_db $odb
    prepare_design
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}
