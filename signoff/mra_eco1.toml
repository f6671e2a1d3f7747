# ----------------------------------------------------------------------------
# mra_eco1.toml : sign-off configuration of release 1.1, ECO 1 on release 1.0
# ----------------------------------------------------------------------------

include = "signoff/mra_eco1.limits.toml"
design  = "build/mra_eco1/src/design.json"
patience = 4

[files]
synth = "build/mra_eco1/1_synth_eco.v"
odb   = "build/mra_eco1/6_final.odb"
gds   = "build/mra_eco1/6_final.gds"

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
to     = ["u_fab_domain.u_apply.ready_pointer"]
reason = "ready table entry, written eight rx_clk cycles before it can be overwritten and read after the synchronized ready count steps"

[[crossing]]
scheme = "qualified"
from   = ["ack_table"]
to     = ["link_ack_seq", "link_ack_epoch"]
reason = "acknowledge table entry, stable for eight fab_clk cycles and read after the synchronized commit count steps"

[[crossing]]
scheme = "qualified"
from   = ["config_word"]
to     = ["rx_config", "u_fab_domain.apply_enable", "u_restart.link_enable", "u_rx_port.counter_clear",
          "u_fab_port.counter_clear"]
reason = "configuration word, held while the four-phase request is synchronized into each fast domain"

[[crossing]]
scheme = "qualified"
from   = ["rx_snapshot", "fab_snapshot"]
to     = ["u_csr.rx_copy", "u_csr.fab_copy", "u_csr.config_pending"]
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

# ----------------------------------------------------------------------------
# ECO against release 1.0
# ----------------------------------------------------------------------------

# The ECO adds cells in free rows and routes only the nets whose pins changed. Every start cell
# keeps its place, the tree keeps its cells and places, and the supply layers keep their shapes.
[frozen]
start  = "build/mra/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the new registers of the counter clear join the tree at a leaf net of their clock group, and the old next-state cells of the changed registers are removed"
# Begin of the list written by flow/eco_frozen.py from the ECO's plan and removed cells
except = [
    # New registers of the counter clear, on a leaf net of a flop of their clock group
    "config_word\\[2\\]$_DFFE_PP_",
    "u_csr.clear_request$_SDFFE_PP0P_",
    "u_fab_port.counter_clear$_SDFF_PP0_",
    "u_rx_port.counter_clear$_SDFF_PP0_",
    # Old next-state cells of the changed registers, swept once nothing read them
    "_61624_",
    "_61626_",
    "_61627_",
    "_61628_",
    "_61629_",
    "_61630_",
    "_61631_",
    "_61632_",
    "_61633_",
    "_61634_",
    "_61635_",
    "_61639_",
    "_61640_",
    "_61647_",
    "_61648_",
    "_61649_",
    "_61723_",
    "_61726_",
    "_61728_",
    "_61749_",
    "_61762_",
    "_61767_",
    "_61780_",
    "_61783_",
    "_61785_",
    "_61788_",
    "_61791_",
    "_61793_",
    "_61796_",
    "_61798_",
    "_61800_",
    "_61807_",
    "_61809_",
    "_61810_",
    "_61813_",
    "_61815_",
    "_61817_",
    "_61820_",
    "_61821_",
    "_61822_",
    "_61825_",
    "_61827_",
    "_61830_",
    "_61833_",
    "_61847_",
    "_61849_",
    "_61851_",
    "_61852_",
    "_61853_",
    "_61854_",
    "_61855_",
    "_61857_",
    "_61859_",
    "_61861_",
    "_61895_",
    "_61918_",
    "_61921_",
    "_61923_",
    "_61924_",
    "_61939_",
    "_61941_",
    "_61947_",
    "_61949_",
    "_61952_",
    "_61954_",
    "_61956_",
    "_62997_",
    "_63088_",
    "_63090_",
    "_63093_",
    "_63095_",
    "_63098_",
    "_63118_",
    "_63120_",
    "_63122_",
    "_63125_",
    "_63127_",
    "_63129_",
    "_63130_",
    "_63145_",
    "_63147_",
    "_63149_",
    "_63151_",
    "_63153_",
    "_63155_",
    "_63175_",
    "_63183_",
    "_63184_",
    "_63198_",
    "_64754_",
    "_64755_",
    "_64756_",
    "_64757_",
    "_64758_",
    "_64759_",
    "_64763_",
    "_64766_",
    "_64779_",
    "_64781_",
    "_64783_",
    "_64786_",
    "_64788_",
    "_64803_",
    "_64807_",
    "_64809_",
    "_64811_",
    "_64813_",
    "_64816_",
    "_64828_",
    "_64830_",
    "_64833_",
    "_64836_",
    "_64838_",
    "_64840_",
    "_64842_",
    "_64845_",
    "_64847_",
    "_64849_",
    "_64852_",
    "_64854_",
    "_64856_",
    "_64858_",
    "_64861_",
    "_64876_",
    "_64877_",
    "_64885_",
    "_64887_",
    "_64889_",
    "_64891_",
    "_64893_",
    "_64895_",
    "_64897_",
    "_64899_",
    "_64901_",
    "_64903_",
    "_64905_",
    "_64907_",
    "_64909_",
    "_64911_",
    "_64913_",
    "_64915_",
    "_64993_",
    "_65004_",
    "_65006_",
    "_65009_",
    "_65012_",
    "_65014_",
    "_65019_",
    "_65021_",
    "_65023_",
    "_65029_",
    "_65031_",
    "_65047_",
    "_65049_",
    "_65052_",
    "_65059_",
    "_65062_",
    "_65064_",
    "_65070_",
    "_65072_",
    "_65074_",
    "_65078_",
    "_65080_",
    "_65083_",
    "_65085_",
    "_65087_",
    "_65088_",
    "_65091_",
    "_65094_",
    "_65095_",
    "_65096_",
    "_65124_",
    "_65273_",
    "_65274_",
    "_65275_",
    "_65276_",
    "_65281_",
    "_65282_",
    "_65284_",
    "_65285_",
    "_65286_",
    "_65289_",
    "_65294_",
    "_65312_",
    "_65317_",
    "_65318_",
    "_65325_",
    "_65330_",
    "_65335_",
    "_65337_",
    "_65339_",
    "_65345_",
    "_65347_",
    "_65350_",
    "_65352_",
    "_65358_",
    "_65363_",
    "_65365_",
    "_65378_",
    "_65393_",
    "_65398_",
    "_65400_",
    "_65402_",
    "_65403_",
    "_65407_",
    "_65410_",
    "_65414_",
    "_65417_",
    "_65421_",
    "_65424_",
    "_65425_",
    "_65426_",
    "_65430_",
    "place9271",
    "place9272",
    "place9274",
    "place9285",
    "place9286",
    "place9287",
]
# End of the list written by flow/eco_frozen.py

# ECO targets (specification, section 9.2)
[[goal]]
figure = "cells_added"
max    = 260

[[goal]]
figure = "cells_removed"
max    = 260

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2625
