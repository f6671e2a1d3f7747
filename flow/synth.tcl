# ----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis of mra to ASAP7 LVT cells
# ----------------------------------------------------------------------------

yosys -import
source flow/libraries.tcl

set build_dir $::env(BUILD_DIR)
set top       $::env(DESIGN_TOP)
set rtl_files $::env(RTL_FILES)

# Run-time copies of the slow views, since ABC reads no compressed Liberty
file mkdir $build_dir/lib
set slow_libs {}
foreach lib $::lib_files(SS) {
    if {[file extension $lib] eq ".gz"} {
        set copy $build_dir/lib/[file rootname [file tail $lib]]
        exec gzip -dc $lib > $copy
    } else {
        set copy $build_dir/lib/[file tail $lib]
        file copy -force $lib $copy
    }
    lappend slow_libs $copy
}
set seq_lib [lsearch -inline -glob $slow_libs *SEQ_LVT_SS*]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty -lib -ignore_miss_func $lib
}
read_slang --top $top {*}$rtl_files
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Arrays are mapped to flops one element a word before synth, which would merge adjacent elements
# into wider words (opt_mem_widen) and so give one counter's bits another's name. FSM recoding is
# off because it renames the state register and leaves a copy of the old one without a name.
yosys proc
memory -nowiden
synth -top $top -flatten -nofsm

# Assertions and prints are for simulation only
chformal -remove
delete {t:$print}
opt -purge

# Registers keep their RTL names, for equivalence and for the scan scripts
yosys rename -wire {t:$_*DFF*}

# Clock gates ahead of flop mapping, the test enable tied low until scan
clockgate -pos $::clock_gate ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $::dont_use_synthesis {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set liberty_args {}
foreach lib $slow_libs {
    if {[string match *_RVT_* $lib] || [string match *fakeregfile* $lib]} continue
    lappend liberty_args -liberty $lib
}

# Delay target 90% of the fab_clk period in ps, the share left for logic after uncertainty, setup and wire
abc {*}$liberty_args {*}$dont_use_args -D 720
opt_clean -purge

setundef -zero
hilomap -singleton -hicell {*}$::tie_high_cell H -locell {*}$::tie_low_cell L
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args -liberty [lsearch -inline -glob $slow_libs *fakeregfile*]
check -assert
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
