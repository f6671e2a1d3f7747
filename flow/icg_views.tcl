# ----------------------------------------------------------------------------
# icg_views.tcl : clock gate views with an open fall arc
# ----------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ICG cell whose ENA or SE is held at 1. test_mode = 0 does
# that to each OCC gate in func, test_mode = 1 to each macro gate in shift and capture, and scan_en
# = 1 to every inferred gate in shift. The sequential views are therefore read from a copy whose
# conditional fall arc has no condition, so that every mode measures the trees as they run, as the
# sign-off timer does. Returns the copy's path, and fails on a view with no such arc.
proc icg_open_view {lib out_dir} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        error "icg_open_view: no ICG fall arc with an enable condition found in $lib"
    }
    file mkdir $out_dir
    set copy $out_dir/[file rootname [file tail $lib]]_open_icg.lib
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}
