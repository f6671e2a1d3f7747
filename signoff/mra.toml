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

# Scan ports keep a tester budget of 40% of scan_clk
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Reorder buffer macros
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/mra_fault_pkg.sv", "model/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mra_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mra_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mra_capture.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n", "rx_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["fab_rst_n", "rx_rst_n", "reg_rst_n"]
modes  = ["shift", "capture"]
reason = "in test modes the tester drives each domain's reset directly past its synchronizer, and holds it released"

[[crossing]]
scheme = "synchroniser"
from   = ["read_pointer_gray", "ready_count_gray", "commit_count_gray"]
reason = "Gray counts, one bit changing per step, into two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fab_port.config_req", "u_fab_port.snapshot_req", "u_rx_port.config_req", "u_rx_port.snapshot_req",
          "u_fab_port.config_ack", "u_fab_port.snapshot_ack", "u_rx_port.config_ack", "u_rx_port.snapshot_ack"]
reason = "four-phase request and acknowledge between the register port and each fast domain"

[[crossing]]
scheme = "synchroniser"
from   = ["fab_restart_req", "fab_restart_ack", "rx_restart"]
reason = "link restart handshake between the fast domains, levels held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fab_occ.request", "scan_en"]
reason = "capture request and scan enable into each OCC's synchronizer on its raw fast clock"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is set before a test starts and held through it"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added after synthesis"
