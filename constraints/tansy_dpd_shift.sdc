# CLOCKS
# Both clock ports carry the tester's 20 MHz scan clock.
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name fab_clk -period 50.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN CONTROL
# Shift mode: scan on, every flop takes its scan input, the SRAMs are disabled.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Both resets are held released while the chains shift.
set_case_analysis 1 [get_ports {rst_n fab_rst_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on fab_clk.
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival fab_clk]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max 10.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_clock -max 10.0 $scan_controls
set_input_delay {*}$core_clock -min 0.0 $scan_controls

set_input_delay {*}$fabric_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[7]}]

# CORE PORTS
# The functional ports keep a fifth of the scan period, as in every mode.
set core_inputs [get_ports {tx_data[*] tx_valid fb_data[*] fb_valid}]
set core_outputs [get_ports {coef_data[*] coef_index[*] coef_write coef_commit}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# PACKET STREAM
set packet_inputs [get_ports {pkt_in_data[*] pkt_in_last pkt_in_valid pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_last pkt_out_valid}]
set_input_delay {*}$fabric_clock -max 10.0 $packet_inputs
set_input_delay {*}$fabric_clock -min 0.0 $packet_inputs
set_output_delay {*}$fabric_clock -max 10.0 $packet_outputs
set_output_delay {*}$fabric_clock -min 0.0 $packet_outputs

# CROSSINGS BETWEEN CLK AND FAB_CLK
# The packet bridge stays asynchronous by design when both ports carry the scan clock. Its
# functional paths between the clocks keep the bounds of mode func: one core period of data path,
# and no hold check across.
proc crossing_endpoints {from to} {
    set launch [all_registers -clock $from -output_pins]
    set capture {}
    foreach pin [concat [all_registers -clock $to -data_pins] [all_registers -clock $to -async_pins]] {
        dict set capture [get_full_name $pin] 1
    }
    set found {}
    foreach pin [get_fanout -from $launch -flat -endpoints_only] {
        set name [get_full_name $pin]
        if {![dict exists $capture $name]} continue
        if {![string match u_bridge.* $name]} { error "$from reaches $name on $to outside the packet bridge" }
        lappend found $pin
    }
    if {![llength $found]} { error "no path from $from registers ends at a $to register" }
    return $found
}

set fabric_endpoints [crossing_endpoints clk fab_clk]
set core_endpoints [crossing_endpoints fab_clk clk]

# Core to fabric: one core period of data path, and no hold check across.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $fabric_endpoints 7.0
set_false_path -hold -from [get_clocks clk] -to $fabric_endpoints

# Fabric to core: one core period of data path, and no hold check across.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to $core_endpoints 7.0
set_false_path -hold -from [get_clocks fab_clk] -to $core_endpoints
