# ----------------------------------------------------------------------------
# mra_flow.sdc : implementation constraints of mra, test inputs free
# ----------------------------------------------------------------------------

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

# Repair builds high-fanout nets, such as scan_en with its 10,900 loads, as trees of at most 16 loads
# a stage. Slew repair alone strings such a net into a chain of over 900 buffers and 4 ns.
set_max_fanout 16 [current_design]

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

# Shift times the hold of every chain's input against the mean scan_clk arrival over all flops, and
# capture times the register port's chains against the mean over that port's flops alone, which
# comes about 160 ps earlier. Each chain's minimum budget therefore starts from a flop of its own
# domain: a fast domain's flop nearest the mean over all flops, or the register port's flop nearest
# its own mean. A fast domain's own mean is not used, because fab_clk's lies up to 6 ps after the
# mean over all flops, which would leave shift short by that much.
set early [at_mean_arrival reg_clk]
if {[llength $early] == 4} {
    set members {}
    foreach clock {fab_clk rx_clk reg_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            dict set members [get_full_name $pin] $clock
        }
    }

    set references [dict create reg_clk [lindex $early 3]]
    lassign [::clock_arrival::measure scan_clk] name arrivals means
    foreach clock {fab_clk rx_clk} {
        set best ""
        dict for {pin corners} $arrivals {
            set pin_name [get_full_name $pin]
            if {![dict exists $members $pin_name] || [dict get $members $pin_name] ne $clock} continue
            set off 0
            dict for {corner time} $corners {
                set off [expr {max($off, abs($time - [dict get $means $corner]))}]
            }
            if {$best eq "" || $off < $nearest} {
                set best    $pin
                set nearest $off
            }
        }
        if {$best eq ""} {
            error "mra_flow.sdc: no flop of $clock on scan_clk"
        }
        dict set references $clock $best
    }

    # First flop of each chain, through the buffers that repair added
    set chain_references {}
    foreach port [get_ports {scan_in[*]}] {
        set domain ""
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[get_name $pin] ne "SI"} continue
            set clock_pin [get_full_name [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]]
            if {[dict exists $members $clock_pin]} {
                set domain [dict get $members $clock_pin]
            }
        }
        if {$domain eq ""} {
            error "mra_flow.sdc: [get_full_name $port] reaches no scan flop of fab_clk, rx_clk or reg_clk"
        }
        dict set chain_references [get_full_name $port] [dict get $references $domain]
    }
    dict for {port reference} $chain_references {
        set_input_delay -clock scan_clk -reference_pin $reference -min -add_delay 0 [get_ports $port]
    }
} else {
    set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
}

set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# test_mode and scan_en stay free here, so that every flop sees its functional clock and scan_clk,
# and placement and repair time the functional and the shift paths together. test_mode is static in
# every mode and is bounded to one scan_clk period. The tester moves scan_en while scan_clk is low,
# half a period before the next rising edge, so scan_en must reach every scan enable within 4 ns,
# which leaves 1 ns for the tester. Neither has a hold check.
set_input_delay 0 {*}[at_mean_arrival scan_clk] [get_ports {test_mode scan_en}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports test_mode]
set_max_delay -ignore_clock_latency 4000  -from [get_ports scan_en]
set_false_path -hold -from [get_ports {test_mode scan_en}]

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
# synchronizer on the raw fast clock, and with test_mode free both clocks reach every fast flop
# through its OCC mux, of which only one is selected, so each path is bounded to the fast period
# and has no hold check.
set_max_delay -ignore_clock_latency 800     -from [get_clocks scan_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 800     -from [get_clocks fab_clk] -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 1000    -from [get_clocks scan_clk] -to [get_clocks rx_clk]
set_max_delay -ignore_clock_latency 1000    -from [get_clocks rx_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {fab_clk rx_clk}]
set_false_path -hold -from [get_clocks {fab_clk rx_clk}] -to [get_clocks scan_clk]

# With test_mode and scan_en free, scan_clk also captures the fast domains' input port registers
# from their ports and launches their output port registers to their ports. No mode has these paths.
# scan_clk reaches the fast flops only in shift, where scan_en deselects every data pin and the
# tester holds the functional inputs and ignores the functional outputs. In func and capture the
# fast flops see their own clock alone. The fast bounds above, with scan_clk's 300 ps uncertainty,
# would hold the line_cpl_tag, line_cpl_valid and line_credit registers to -8.2 ps of setup, and hold
# repair would then leave their hold misses. These ports take the shift mode's bound instead, one
# scan_clk period, and keep no hold check. Every mode times their paths on the fast clocks as before.
set fast_inputs  [get_ports {link_flit[*] link_flit_valid link_flit_head line_credit line_cpl_valid line_cpl_tag[*]}]
set fast_outputs [get_ports {link_ack_valid link_ack_seq[*] link_ack_epoch[*] link_credit[*] link_up line_valid line_addr[*] line_data[*] line_check[*] line_tag[*]}]
set_max_delay -ignore_clock_latency 10000 -from $fast_inputs -to [get_clocks scan_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to $fast_outputs

# scan_clk and reg_clk are asynchronous. With test_mode free both reach the register port's flops
# through its clock mux, and only one of them is selected, so each path is bounded to one period
# and has no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks scan_clk] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks reg_clk] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks scan_clk]

# The tester reads the chains only in shift, on scan_clk. Where the last flop of a chain or the first
# runs on another clock, the scan port is bounded to one scan_clk period instead of the fast period,
# since its 40% tester budget alone exceeds that period. Neither has a hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_in[*]}] -to [get_clocks {fab_clk rx_clk reg_clk}]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks {fab_clk rx_clk reg_clk}] -to [get_ports {scan_out[*]}]
