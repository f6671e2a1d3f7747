# ----------------------------------------------------------------------------
# mra_capture.sdc : at-speed capture mode constraints of mra (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# At-speed capture: each OCC passes two pulses of its fast clock, the reg mux passes scan_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the resets released while it captures
set_case_analysis 1 [get_ports {fab_rst_n rx_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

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
# rx_clk: link flits in, acks and credits out
# ----------------------------------------------------------------------------

set outside [at_mean_arrival rx_clk]
set_input_delay  {*}$outside -max 450 [get_ports {link_flit[*] link_flit_valid link_flit_head}]
set_input_delay  {*}$outside -min 0   [get_ports {link_flit[*] link_flit_valid link_flit_head}]
set_output_delay {*}$outside -max 450 [get_ports {link_ack_valid link_ack_seq[*] link_ack_epoch[*] link_credit[*] link_up}]
set_output_delay {*}$outside -min 0   [get_ports {link_ack_valid link_ack_seq[*] link_ack_epoch[*] link_credit[*] link_up}]

# ----------------------------------------------------------------------------
# fab_clk: line writes out, credits and completions in
# ----------------------------------------------------------------------------

set outside [at_mean_arrival fab_clk]
set_input_delay  {*}$outside -max 400 [get_ports {line_credit line_cpl_valid line_cpl_tag[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {line_credit line_cpl_valid line_cpl_tag[*]}]
set_output_delay {*}$outside -max 400 [get_ports {line_valid line_addr[*] line_data[*] line_check[*] line_tag[*]}]
set_output_delay {*}$outside -min 0   [get_ports {line_valid line_addr[*] line_data[*] line_check[*] line_tag[*]}]

# ----------------------------------------------------------------------------
# scan_clk: scan ports
# ----------------------------------------------------------------------------

set outside [at_mean_arrival scan_clk]

# The chains do not shift in this mode, but their ends keep a tester budget of 40% of scan_clk
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# The register port is not exercised at speed, and the specification gives it no budget in this
# mode. With its flops on scan_clk, each of its ports is bounded to one scan_clk period and has no
# hold check.
set register_inputs  [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay  0 {*}$outside $register_inputs
set_output_delay 0 {*}$outside $register_outputs
set_max_delay -ignore_clock_latency 10000 -from $register_inputs
set_max_delay -ignore_clock_latency 10000 -to   $register_outputs
set_false_path -hold -from $register_inputs
set_false_path -hold -to   $register_outputs

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# fab_clk and rx_clk are asynchronous. Between them cross only Gray counts behind two-stage
# synchronizers and table words that are stable for eight cycles before they are read, so each path
# is bounded to the shorter period to keep the bits of one Gray count apart, and has no hold check.
# The read pointer and the commit count can step every fab_clk cycle, so their bits take 700 ps, the
# period less the 80 ps skew budget and 20 ps, and two steps' bits never arrive out of order.
set_max_delay -ignore_clock_latency 800     -from [get_clocks fab_clk] -to [get_clocks rx_clk]
set_max_delay -ignore_clock_latency 800     -from [get_clocks rx_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 700     -from [get_cells {read_pointer_gray* commit_count_gray*}] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks fab_clk]

# scan_clk is asynchronous to the fast clocks. The capture request reaches each OCC through a
# synchronizer on the raw fast clock, and configuration words and counters cross between the
# register port on scan_clk and the fast domains by handshake, so each path is bounded to the fast
# period and has no hold check.
set_max_delay -ignore_clock_latency 800     -from [get_clocks scan_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 800     -from [get_clocks fab_clk] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 1000    -from [get_clocks scan_clk] -to [get_clocks rx_clk]
set_max_delay -ignore_clock_latency 1000    -from [get_clocks rx_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {fab_clk rx_clk}]
set_false_path -hold -from [get_clocks {fab_clk rx_clk}] -to [get_clocks scan_clk]

# The tester reads the chains only in shift, on scan_clk. Where the last flop of a chain or the first
# runs on another clock, the scan port is bounded to one scan_clk period instead of the fast period,
# since its 40% tester budget alone exceeds that period. Neither has a hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_in[*]}] -to [get_clocks {fab_clk rx_clk}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {fab_clk rx_clk}] -to [get_ports {scan_out[*]}]
