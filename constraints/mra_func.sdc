# ----------------------------------------------------------------------------
# mra_func.sdc : functional mode constraints of mra (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional operation: every OCC mux passes its fast clock and the reg mux passes reg_clk
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name fab_clk  -period 800     [get_ports fab_clk]
create_clock -name rx_clk   -period 1000    [get_ports rx_clk]
create_clock -name reg_clk  -period 10000   [get_ports reg_clk]
create_clock -name scan_clk -period 10000   [get_ports scan_clk]

set_clock_uncertainty -setup 25  [get_clocks fab_clk]
set_clock_uncertainty -setup 30  [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks {reg_clk scan_clk}]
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
# reg_clk: register port
# ----------------------------------------------------------------------------

set outside [at_mean_arrival reg_clk]
set_input_delay  {*}$outside -max 4000 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$outside -min 0    [get_ports {csr_ack csr_rdata[*]}]

# ----------------------------------------------------------------------------
# scan_clk: scan ports
# ----------------------------------------------------------------------------

# The chains do not shift in this mode, but their ends keep a tester budget of 40% of scan_clk
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each reset is asserted asynchronously and reaches only its domain's two-stage reset synchronizers,
# and has no hold check. The release (rising edge) must reach each synchronizer within one period of
# its domain, so that the domain leaves reset by the edge that the interface description states. The
# assertion (falling edge) also runs on through the synchronizers' clear arcs into the domain, and is
# bounded to the reset's minimum held length less one period (3.6 ns less 0.8, 4 less 1, 40 less 10),
# so that every register of a domain sees the reset together for at least one cycle. The zero input
# delays only give the paths a clock, so that their ends count as constrained.
set_input_delay 0 {*}[at_mean_arrival fab_clk] [get_ports fab_rst_n]
set_input_delay 0 {*}[at_mean_arrival rx_clk]  [get_ports rx_rst_n]
set_input_delay 0 {*}[at_mean_arrival reg_clk] [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 800     -rise_from [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency 1000    -rise_from [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency 10000   -rise_from [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 2800    -fall_from [get_ports fab_rst_n]
set_max_delay -ignore_clock_latency 3000    -fall_from [get_ports rx_rst_n]
set_max_delay -ignore_clock_latency 30000   -fall_from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {fab_rst_n rx_rst_n reg_rst_n}]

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

# reg_clk is asynchronous to both fast clocks. Configuration words are held while a synchronized
# handshake qualifies them, counters cross by handshake, and the register port's busy flag reaches
# rx_clk through a two-stage synchronizer, so each path is bounded to the fast period and has no
# hold check.
set_max_delay -ignore_clock_latency 800     -from [get_clocks reg_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 800     -from [get_clocks fab_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 1000    -from [get_clocks reg_clk] -to [get_clocks rx_clk]
set_max_delay -ignore_clock_latency 1000    -from [get_clocks rx_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks {fab_clk rx_clk}]
set_false_path -hold -from [get_clocks {fab_clk rx_clk}] -to [get_clocks reg_clk]

# scan_clk is asynchronous to the fast clocks. The capture request reaches each OCC through a
# synchronizer on the raw fast clock, and the scan inputs reach the first flop of each chain, so each
# path is bounded to the fast period and has no hold check.
set_max_delay -ignore_clock_latency 800     -from [get_clocks scan_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 800     -from [get_clocks fab_clk] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 1000    -from [get_clocks scan_clk] -to [get_clocks rx_clk]
set_max_delay -ignore_clock_latency 1000    -from [get_clocks rx_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {fab_clk rx_clk}]
set_false_path -hold -from [get_clocks {fab_clk rx_clk}] -to [get_clocks scan_clk]

# scan_clk and reg_clk are asynchronous. Only the scan ports meet the register port's flops, at the
# ends of its chains, so each path is bounded to one period and has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks scan_clk]

# The tester reads the chains only in shift, on scan_clk. Where the last flop of a chain or the first
# runs on another clock, the scan port is bounded to one scan_clk period instead of the fast period,
# since its 40% tester budget alone exceeds that period. Neither has a hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_in[*]}] -to [get_clocks {fab_clk rx_clk reg_clk}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {fab_clk rx_clk reg_clk}] -to [get_ports {scan_out[*]}]
