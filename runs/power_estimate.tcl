# ----------------------------------------------------------------------------
# power_estimate.tcl : power estimate of an unrouted database at TT
# ----------------------------------------------------------------------------

# An estimate before routing, not a sign-off figure. The database is timed in func at TT on
# placement parasitics, with OpenSTA's default activity on data nets and each clock at its period.
# Two databases compared on this one estimator differ by what the design changed. Only the logic's
# groups (sequential, combinational, clock) are read from it. Its macro group is not the workload's:
# on release 2.0's tree database it gave 28.8 mW of macro internal power where the sign-off command
# measured 60.5 mW, so the macro clock pins are taken from the sign-off command's power figures and
# the workload's access count instead (runs/power_trial_1.rst).
# Run from the repository root:
#   TIMING_CORNERS=TT BUILD_DIR=<folder for run-time views> ESTIMATE_ODB=<odb> \
#   openroad -exit -no_init runs/power_estimate.tcl

source flow/setup.tcl
if {$::timing_corners ne "TT"} {
    error "power_estimate: run at TT alone (TIMING_CORNERS=TT)"
}
load_design $::env(ESTIMATE_ODB)
set ::clock_tree_built 1
read_sdc constraints/mra_func.sdc
estimate_parasitics -placement
report_power -corner TT -digits 4
