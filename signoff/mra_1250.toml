# ----------------------------------------------------------------------------
# mra_1250.toml : sign-off configuration of the 1.25 GHz speed grade
# ----------------------------------------------------------------------------

include = "signoff/mra_1250.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/mra_1250/1_synth.v"
odb   = "build/mra_1250/6_final.odb"
gds   = "build/mra_1250/6_final.gds"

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
from   = ["config_busy"]
reason = "level held from a register write until its transfer's acknowledges drop, into a two-stage synchronizer in rx_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["fab_restart_req", "fab_restart_ack", "rx_restart"]
reason = "link restart handshake between the fast domains, levels held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fab_occ.request"]
reason = "capture request into each OCC's synchronizer on its raw fast clock; scan_en is constant in every mode"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is set before a test starts and held through it"

[[crossing]]
scheme = "qualified"
from   = ["ready_table"]
to     = ["u_fab_domain.u_apply.ready_pointer", "u_fab_domain.u_apply.read_enable_copy"]
reason = "ready table entry, written eight rx_clk cycles before it can be overwritten and read after the synchronized ready count steps; the read enable copies take the same entry one cycle ahead, as the next ready pointer"

[[crossing]]
scheme = "qualified"
from   = ["ack_table"]
to     = ["link_ack_seq", "link_ack_epoch"]
reason = "acknowledge table entry, stable for eight fab_clk cycles and read after the synchronized commit count steps"

[[crossing]]
scheme = "qualified"
from   = ["config_word"]
to     = ["rx_config", "u_fab_domain.apply_enable", "u_restart.link_enable", "u_rx_port.counter_clear",
          "u_fab_port.counter_clear", "u_fab_domain.u_apply.read_enable_copy"]
reason = "configuration word, held while the four-phase request is synchronized into each fast domain; the read enable copies take its apply_enable bit one cycle ahead, as the next configuration copy"

[[crossing]]
scheme = "qualified"
from   = ["rx_snapshot", "fab_snapshot"]
to     = ["u_csr.rx_copy", "u_csr.fab_copy", "u_csr.config_pending", "config_busy"]
reason = "counter and status snapshot, held while the acknowledge is synchronized into reg_clk"

# Every chain ends on a bit of its domain's end register, which the scan stage chooses by rule
[[crossing]]
scheme = "other"
from   = ["line_data", "flit", "csr_rdata"]
to     = ["scan_out"]
reason = "the last flop of each chain drives its scan_out port, which the tester reads only in shift, on scan_clk"

[[crossing]]
scheme = "other"
from   = ["csr_req", "csr_write", "csr_addr", "csr_wdata"]
modes  = ["capture"]
reason = "the tester holds the register port's inputs while it captures, and the mode bounds them to one scan_clk period"

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["csr_rdata"]
reason = "read data bits that no register drives read as 0, and the ID register's bits are constants (register map)"

[[allow]]
what   = "constant_output"
names  = ["line_tag[6]"]
reason = "OUTSTANDING = 36 gives 40 tags, which six bits name, so the top bit of the seven-bit tag port is 0"

[[allow]]
what   = "unread_input"
names  = ["csr_wdata"]
reason = "only CTRL is writable, and it takes bits 0, 1, 2 and 15:8; the other write data bits are ignored (register map)"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added after synthesis"
