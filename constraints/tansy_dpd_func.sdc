# CLOCKS
create_clock -name clk -period 7.407 [get_ports clk]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN CONTROL
# Functional mode holds scan off. The flow sets ::scan_enable_free before it reads this file,
# so that scan_en stays free there and the shift paths into the scan inputs get hold repair.
set_case_analysis 0 [get_ports scan_mode]
if {!([info exists ::scan_enable_free] && $::scan_enable_free)} {
    # shift paths are timed in mode shift
    set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
# The timing models of the block are written without the driving cell, which write_timing_model
# would otherwise count into every arc from an input.
if {!([info exists ::timing_model] && $::timing_model)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# TRANSMIT TAP
set core_clock [at_mean_arrival clk]
set transmit_inputs [get_ports {tx_data[*] tx_valid}]
set_input_delay {*}$core_clock -max 3.0 $transmit_inputs
set_input_delay {*}$core_clock -min 0.0 $transmit_inputs

# FEEDBACK
set feedback_inputs [get_ports {fb_data[*] fb_valid}]
set_input_delay {*}$core_clock -max 3.3 $feedback_inputs
set_input_delay {*}$core_clock -min 0.0 $feedback_inputs

# COEFFICIENT PORT
set coefficient_outputs [get_ports {coef_data[*] coef_index[*] coef_write coef_commit}]
set_output_delay {*}$core_clock -max 3.0 $coefficient_outputs
set_output_delay {*}$core_clock -min 0.0 $coefficient_outputs

# PACKET STREAM
set fabric_clock [at_mean_arrival fab_clk]
set packet_inputs [get_ports {pkt_in_data[*] pkt_in_last pkt_in_valid pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_last pkt_out_valid}]
set_input_delay {*}$fabric_clock -max 9.0 $packet_inputs
set_input_delay {*}$fabric_clock -min 0.0 $packet_inputs
set_output_delay {*}$fabric_clock -max 9.0 $packet_outputs
set_output_delay {*}$fabric_clock -min 0.0 $packet_outputs

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on fab_clk, so each scan port takes its chain's clock.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget [expr {0.2 * 7.407}]
set_input_delay {*}$core_clock -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_output_delay {*}$core_clock -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs

# With scan_en left free in the flow, its own paths to the scan enables would be held to the
# functional clocks. They switch only at the scan clock and are timed in mode shift, so the flow
# keeps their hold check alone, and none at all into fab_clk, which scan_en reaches from clk.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    set_false_path -setup -from [get_ports scan_en]
    set_false_path -from [get_ports scan_en] -to [get_clocks fab_clk]
}

set fabric_scan_budget [expr {0.2 * 20.0}]
set_input_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
# rst_n and fab_rst_n change at any time and enter each domain through synchronizers, so they have
# no clock. Their paths are bounded to one core period and their hold is not checked.
set reset_inputs [get_ports {rst_n fab_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs 7.0
set_false_path -hold -from $reset_inputs

# CROSSINGS BETWEEN CLK AND FAB_CLK
# Every path between the two clocks ends in the packet bridge: Gray pointers and reset clears into
# synchronizers, and FIFO words that are read only after their pointer has crossed. The endpoints
# are found from the registers of each clock. A crossing outside the bridge stops the read.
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

# The clocks have no phase relation, so hold is not checked across. Each path is bounded to one core
# period of data path, so that the bits of a Gray pointer and a FIFO word settle within one cycle of
# the faster clock.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $fabric_endpoints 7.0
set_false_path -hold -from [get_clocks clk] -to $fabric_endpoints

# The same bound and no hold check from the fabric side into the core.
set_max_delay -ignore_clock_latency -from [get_clocks fab_clk] -to $core_endpoints 7.0
set_false_path -hold -from [get_clocks fab_clk] -to $core_endpoints
