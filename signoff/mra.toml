# ----------------------------------------------------------------------------
# mra.toml : sign-off configuration of the receive and apply engine
# ----------------------------------------------------------------------------

include = "signoff/mra.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/mra/1_synth.v"
odb   = "build/mra/6_final.odb"
gds   = "build/mra/6_final.gds"

# Reorder buffer macros
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/mra_fault_pkg.sv", "model/fakeregfile_128x64.sv"]
