# ----------------------------------------------------------------------------
# power_estimate.tcl : power estimate of an unrouted database at TT
# ----------------------------------------------------------------------------

# An estimate before routing, not a sign-off figure. The database is timed in func at TT on
# placement parasitics, with OpenSTA's default activity on data nets and each clock at its period.
# The macro clock pins take the workload's access rate when their clock is gated, so that two
# databases compared on this one estimator differ by what the design changed. Run from the
# repository root:
#   TIMING_CORNERS=TT BUILD_DIR=<folder for run-time views> ESTIMATE_ODB=<odb> \
#   ESTIMATE_ACCESS_NS=<accesses per ns at a gated pin> openroad -exit -no_init runs/power_estimate.tcl

source flow/setup.tcl
if {$::timing_corners ne "TT"} {
    error "power_estimate: run at TT alone (TIMING_CORNERS=TT)"
}
load_design $::env(ESTIMATE_ODB)
set ::clock_tree_built 1
read_sdc constraints/mra_func.sdc
estimate_parasitics -placement

# Macro clock pins: two transitions per access when gated, and two per period of the pin's clock
# (fab_clk for rclk, rx_clk for wclk) when free-running. Set on both, so that the macro's clock
# energy is counted alike on a database with gates and on one without.
set gated 0
set free  0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} continue
    foreach {name clock} {rclk fab_clk wclk rx_clk} {
        set driver [[[$inst findITerm $name] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "power_estimate: [$inst getName]/$name has no driver"
        }
        set pin [get_pins [$inst getName]/$name]
        if {[regexp $::macro_gate_pattern [[$driver getInst] getName]]} {
            set_power_activity -pins $pin -density [expr {2.0 * $::env(ESTIMATE_ACCESS_NS)}] -duty 0.5
            incr gated
        } else {
            set_power_activity -pins $pin -density [expr {2.0 / [get_property [get_clocks $clock] period]}] -duty 0.5
            incr free
        }
    }
}
puts "power_estimate: $gated gated macro clock pins at $::env(ESTIMATE_ACCESS_NS) accesses per ns, $free free-running"
report_power -corner TT -digits 4
