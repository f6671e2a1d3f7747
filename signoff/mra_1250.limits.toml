# mra_1250: the specification's limits for the 1.25 GHz speed grade of the block:
# those of mra, with fab_clk at 800 ps in the modes where it runs at speed, and
# from release 2.1 a bound on power
kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 placed cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the grid

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# Clock periods by mode
[[timing.clock]]
name = "fab_clk*"
modes = ["func", "capture"]
period_ns = 0.8                    # 1.25 GHz speed grade

[[timing.clock]]
name = "rx_clk*"
modes = ["func", "capture"]
period_ns = 1.0

[[timing.clock]]
name = "reg_clk*"
period_ns = 10.0

[[timing.clock]]
name = "scan_clk*"
period_ns = 10.0

# Clock uncertainty, every mode: [hold, setup]
[[timing.clock]]
name = "fab_clk*"
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "rx_clk*"
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk*", "scan_clk*"]
uncertainty_ns = [0.008, 0.300]

# Port budgets by interface
[[timing.port]]
name = "link_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "line_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the testbench
[[goal]]
figure = "bench_ingress_lines_per_kcycle"
min = 400                          # two lines per five rx_clk cycles, sustained

[[goal]]
figure = "bench_apply_lines_per_kcycle"
min = 1000                         # one line per fab_clk cycle

[[goal]]
figure = "bench_max_barrier_to_write_cycles"
max = 22                           # fab_clk cycles

[[goal]]
figure = "bench_max_completion_to_ack_cycles"
max = 10                           # rx_clk cycles

# Outline of the block's releases 1.0 and 1.1, kept so that the speed grade
# is a drop-in: a 2.5:1 die of at most 23,800 um2
[[goal]]
figure = "die_area_um2"
max = 23800

# Power of release 2.1 on the workload at TT, each macro at its Liberty power
# plus 3 mW: 57.1 mW besides the macro clock pins, 11.3 mW for 21 gated macro
# clock edges per line at 2,503 lines in 12.52 us, and 10% for the gates, the
# registered enables and the trees
[[goal]]
figure = "power_mw"
max = 75
