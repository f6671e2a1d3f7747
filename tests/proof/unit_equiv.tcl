# ----------------------------------------------------------------------------
# unit_equiv.tcl : one unit proved equal to its release 1.1 form
# ----------------------------------------------------------------------------

yosys -import

set out_dir   $::env(PROOF_OUT)
set design    $::env(PROOF_RTL)
set unit      $::env(PROOF_UNIT)
set reference tests/cases/${unit}_1_1.sv

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

read_slang --top ${unit}_1_1 --top $unit rtl/mra_pkg.sv rtl/mra_sync.sv rtl/mra_gray_sync.sv $reference $design
yosys proc

# Immediate assertions of the RTL are checks, not logic, and have no model in the induction
chformal -remove

# The ack table becomes one flop a word, as in synthesis, so that both forms name its words alike
memory -nowiden

# Neither module is the top, so that flatten keeps both
setattr -mod -unset top ${unit}_1_1 $unit
flatten ${unit}_1_1 $unit
opt_clean

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# The proof pairs registers by name, so both forms must hold the same set
proc register_names {out_dir module} {
    tee -q -o $out_dir/$module.registers select -list $module/t:*dff* %co:+\[Q\] $module/w:* %i
    set handle [open $out_dir/$module.registers]
    set names {}
    foreach line [split [read $handle] \n] {
        if {[regexp "^$module/(.+)$" $line -> name]} {
            lappend names $name
        }
    }
    close $handle
    return [lsort $names]
}

# A register that the design adds as a copy is named in PROOF_ADDED. Its value is left free in the
# first step, and the induction over two steps ties it to the logic it copies.
set added               [expr {[info exists ::env(PROOF_ADDED)] ? $::env(PROOF_ADDED) : {}}]
set reference_registers [register_names $out_dir ${unit}_1_1]
set design_registers    [register_names $out_dir $unit]
if {[llength $design_registers] == 0} {
    error "unit_equiv: no registers found in $unit"
}
foreach name $added {
    if {$name ni $design_registers || $name in $reference_registers} {
        error "unit_equiv: added register $name is not a register of the design alone"
    }
}
set paired [lmap name $design_registers {expr {$name in $added ? [continue] : $name}}]
if {$reference_registers ne $paired} {
    error "unit_equiv: registers differ, release 1.1 {$reference_registers}, design {$design_registers}"
}
puts "unit_equiv: [llength $paired] registers paired by name"
if {[llength $added]} {
    puts "unit_equiv: [llength $added] registers added in the design: $added"
}

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equiv_make ${unit}_1_1 $unit equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
tee -o $out_dir/status.txt equiv_status
equiv_status -assert
