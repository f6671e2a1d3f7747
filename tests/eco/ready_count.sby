# ----------------------------------------------------------------------------
# ready_count.sby : k-induction of the ready pointer miter
# ----------------------------------------------------------------------------

[tasks]
proof
flush_removed

[options]
mode prove
depth 20

[engines]
smtbmc yices

[script]
read_verilog -sv -formal mra_sync.sv mra_fab_restart.sv
proof: read_verilog -sv -formal ready_count.sv
flush_removed: read_verilog -sv -formal -DFLUSH_REMOVED ready_count.sv
prep -top miter

[files]
build/mra_eco1/proof/mra_sync.sv
build/mra_eco1/proof/mra_fab_restart.sv
tests/eco/ready_count.sv
