# ----------------------------------------------------------------------------
# mra_shift.sdc : scan shift mode constraints of mra (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every chain flop gets scan_clk through the OCC muxes and the reg mux
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the resets released while it shifts
set_case_analysis 1 [get_ports {fab_rst_n rx_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The fast clocks run on to the OCC control flops, which stay off the chains
create_clock -name fab_clk  -period 800     [get_ports fab_clk]
create_clock -name rx_clk   -period 1000    [get_ports rx_clk]
create_clock -name scan_clk -period 10000   [get_ports scan_clk]

set_clock_uncertainty -setup 25  [get_clocks fab_clk]
set_clock_uncertainty -setup 30  [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file has only a typical view, so it takes twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk: scan ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# scan_clk: functional ports
# ----------------------------------------------------------------------------

# The tester holds the functional inputs and ignores the functional outputs while it shifts, and the
# specification gives them no budget in this mode. Each is bounded to one scan_clk period from or to
# the port and has no hold check.
set functional_inputs  [get_ports {link_flit[*] link_flit_valid link_flit_head line_credit line_cpl_valid line_cpl_tag[*] csr_req csr_write csr_addr[*] csr_wdata[*]}]
set functional_outputs [get_ports {link_ack_valid link_ack_seq[*] link_ack_epoch[*] link_credit[*] link_up line_valid line_addr[*] line_data[*] line_check[*] line_tag[*] csr_ack csr_rdata[*]}]
set_input_delay  0 {*}$outside $functional_inputs
set_output_delay 0 {*}$outside $functional_outputs
set_max_delay -ignore_clock_latency 10000 -from $functional_inputs
set_max_delay -ignore_clock_latency 10000 -to   $functional_outputs
set_false_path -hold -from $functional_inputs
set_false_path -hold -to   $functional_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# scan_clk is asynchronous to the fast clocks, which reach only the OCC control flops here. The
# capture request reaches each OCC through a synchronizer, so each path is bounded to the fast
# period and has no hold check. Nothing on a fast clock reaches a scan_clk flop in this mode.
set_max_delay -ignore_clock_latency 800     -from [get_clocks scan_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 1000    -from [get_clocks scan_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {fab_clk rx_clk}]

# ----------------------------------------------------------------------------
# Data pins
# ----------------------------------------------------------------------------

# scan_en is 1 in this mode, so every scan flop captures its scan input and none its data pin. The
# data pins lose their hold checks and keep setup at one scan_clk period. make check-scan proves the
# premise, since it traces every SDFH SE pin back to scan_en through buffers and inverter pairs alone
# and reads from the cell's Liberty function that SE = 1 selects SI.
set_false_path -hold -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == D"]
