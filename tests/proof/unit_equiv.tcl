# ----------------------------------------------------------------------------
# unit_equiv.tcl : one unit proved equal to an earlier release's form
# ----------------------------------------------------------------------------

yosys -import

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set out_dir   $::env(PROOF_OUT)
set design    $::env(PROOF_RTL)
set unit      $::env(PROOF_UNIT)
set release   [env_or PROOF_RELEASE 1_1]
set frame     [env_or PROOF_FRAME {}]
set frame_rtl [env_or PROOF_FRAME_RTL {}]
set exports   [env_or PROOF_EXPORTS {}]
set ports     [env_or PROOF_PORTS {}]
set reference tests/cases/${unit}_${release}.sv

# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

# A unit that takes next-state terms of other units is proved inside a frame that holds their
# registers, or the units themselves (PROOF_FRAME_RTL), which both frames share. The reference
# frame is the same file with the module renamed, the reference form instantiated and REFERENCE
# set, each replacement made exactly once.
proc replace_once {text from to} {
    set count [regsub -all -- $from $text $to text]
    if {$count != 1} {
        error "unit_equiv: frame pattern '$from' matched $count times, not once"
    }
    return $text
}

if {$frame ne {}} {
    set frame_module [file rootname [file tail $frame]]
    set handle [open $frame]
    set text   [read $handle]
    close $handle
    set text [replace_once $text "\nmodule ${frame_module}\n" "\nmodule ${frame_module}_${release}\n"]
    set text [replace_once $text "\n  ${unit} u_unit " "\n  ${unit}_${release} u_unit "]
    set text [replace_once $text {localparam bit REFERENCE = 1'b0;} {localparam bit REFERENCE = 1'b1;}]
    set frame_reference $out_dir/${frame_module}_${release}.sv
    set handle [open $frame_reference w]
    puts -nonewline $handle $text
    close $handle
    set gold ${frame_module}_${release}
    set gate $frame_module
    set frame_files [list {*}$frame_rtl $frame_reference $frame]
} else {
    set gold ${unit}_${release}
    set gate $unit
    set frame_files {}
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set sources [list rtl/mra_pkg.sv rtl/mra_sync.sv rtl/mra_gray_sync.sv $reference $design {*}$frame_files]
puts "unit_equiv: sources $sources"
read_slang --top $gold --top $gate {*}$sources
yosys proc

# Immediate assertions of the RTL are checks, not logic, and have no model in the induction
chformal -remove

# The ack table becomes one flop a word, as in synthesis, so that both forms name its words alike
memory -nowiden
opt_clean

# ----------------------------------------------------------------------------
# Exported next states
# ----------------------------------------------------------------------------

# An output that the design adds as the next state of one of its registers (port:register) must be
# that register's D input, taken by one flop whose output is the register and by no other flop.
proc selected {out_dir args} {
    tee -q -o $out_dir/selected.txt select -list {*}$args
    set handle [open $out_dir/selected.txt]
    set names [lsearch -all -inline -not [split [string trim [read $handle]] \n] {}]
    close $handle
    return $names
}

foreach pair $exports {
    lassign [split $pair :] port register
    set takers [llength [selected $out_dir $unit/w:$port %co:+\[D\] $unit/t:\$dff %i]]
    set loads  [llength [selected $out_dir $unit/w:$port %co:+\[D\] $unit/t:\$dff %i %co:+\[Q\] $unit/w:$register %i]]
    if {$takers != 1 || $loads != 1} {
        error "unit_equiv: export $port is not the D input of register $register alone ($takers flops take it)"
    }
    puts "unit_equiv: export $port is the D input of register $register"
}

# Added output ports, exports included, are compared no further as ports. A wire of the same name in
# the reference is still paired with the design's.
foreach port [concat [lmap pair $exports {lindex [split $pair :] 0}] $ports] {
    delete -port $unit/w:$port
}

# Neither module is the top, so that flatten keeps both
setattr -mod -unset top $gold $gate
flatten $gold $gate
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
set added               [env_or PROOF_ADDED {}]
set reference_registers [register_names $out_dir $gold]
set design_registers    [register_names $out_dir $gate]
if {[llength $design_registers] == 0} {
    error "unit_equiv: no registers found in $gate"
}
foreach name $added {
    if {$name ni $design_registers || $name in $reference_registers} {
        error "unit_equiv: added register $name is not a register of the design alone"
    }
}
set paired [lmap name $design_registers {expr {$name in $added ? [continue] : $name}}]
if {$reference_registers ne $paired} {
    error "unit_equiv: registers differ, release $release {$reference_registers}, design {$design_registers}"
}
puts "unit_equiv: [llength $paired] registers paired by name"
if {[llength $added]} {
    puts "unit_equiv: [llength $added] registers added in the design: $added"
}

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

equiv_make $gold $gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
tee -o $out_dir/status.txt equiv_status
equiv_status -assert
