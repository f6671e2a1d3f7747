# ----------------------------------------------------------------------------
# finish.tcl : fill, final database, netlist and parasitics of mra
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/report.tcl
source flow/report_clock.tcl
source flow/settings_route.tcl
load_design $build_dir/$::env(FINISH_FROM).odb
set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells carry only the rails, so they go in after routing and every row is filled
filler_placement $::fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the router's patches
save_stage 6_final
write_def $build_dir/6_final.def
# Fill and taps have no function, so the netlists leave them out
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build_dir/6_final.v
write_verilog -remove_cells $physical_only -include_pwr_gnd $build_dir/6_final_pg.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $::timing_corners {
    read_spef -corner $corner $build_dir/6_final.spef
}
# The constraints count port budgets from the registers' mean clock arrival, measured when they are
# read, so they are read once the wires' parasitics are in place. On the third pass's final
# database, read before the parasitics they gave the worst shift hold at SS as +5.4 ps, and read
# after them -6.2 ps, on a chain input that sign-off found at -8.5 ps.
read_sdc $::env(FLOW_SDC)
write_sdc $build_dir/6_final.sdc
report_stage 6_final
report_clock_latencies 6_final

# ----------------------------------------------------------------------------
# Hold buffers on macro inputs
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold*. Each macro input is traced back through them to its logic.
set block      [ord::get_db_block]
set pins       0
set buffered   0
set buffers    0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr pins
        set chain 0
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
            incr chain
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$chain} {
            incr buffered
            incr buffers $chain
        }
    }
}
set report [open $build_dir/reports/6_macro_hold.txt w]
puts $report "macro input pins $pins, with hold buffers $buffered, hold buffers on them $buffers"
close $report
puts "finish: macro input pins $pins, with hold buffers $buffered, hold buffers on them $buffers"
