# Constraints of mode func at the slow corner as sign-off reads them, written by flow/timing_model.tcl from the final database
###############################################################################
# Created by write_sdc
###############################################################################
current_design tansy_dpd
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 7.407000 [get_ports {clk}]
set_clock_uncertainty -setup 0.220000 clk
set_clock_uncertainty -hold 0.050000 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name fab_clk -period 20.000000 [get_ports {fab_clk}]
set_clock_uncertainty -setup 0.220000 fab_clk
set_clock_uncertainty -hold 0.050000 fab_clk
set_propagated_clock [get_clocks {fab_clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[0]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[0]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[10]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[10]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[11]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[11]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[12]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[12]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[13]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[13]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[14]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[14]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[15]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[15]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[16]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[16]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[17]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[17]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[18]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[18]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[19]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[19]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[1]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[1]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[20]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[20]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[21]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[21]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[22]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[22]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[23]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[23]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[24]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[24]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[25]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[25]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[26]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[26]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[27]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[27]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[28]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[28]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[29]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[29]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[2]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[2]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[30]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[30]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[31]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[31]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[3]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[3]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[4]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[4]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[5]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[5]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[6]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[6]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[7]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[7]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[8]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[8]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[9]}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_data[9]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_valid}]
set_input_delay 3.300000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {fb_valid}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[0]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[0]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[10]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[10]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[11]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[11]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[12]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[12]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[13]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[13]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[14]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[14]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[15]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[15]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[16]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[16]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[17]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[17]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[18]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[18]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[19]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[19]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[1]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[1]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[20]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[20]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[21]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[21]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[22]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[22]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[23]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[23]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[24]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[24]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[25]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[25]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[26]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[26]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[27]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[27]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[28]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[28]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[29]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[29]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[2]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[2]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[30]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[30]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[31]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[31]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[3]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[3]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[4]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[4]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[5]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[5]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[6]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[6]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[7]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[7]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[8]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[8]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[9]}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_data[9]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_last}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_last}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_valid}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_valid}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_ready}]
set_input_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_ready}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_en}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 4.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_mode}]
set_input_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_mode}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[0]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[0]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[10]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[10]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[11]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[11]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[12]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[12]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[13]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[13]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[14]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[14]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[15]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[15]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[16]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[16]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[17]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[17]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[18]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[18]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[19]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[19]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[1]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[1]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[20]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[20]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[21]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[21]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[22]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[22]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[23]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[23]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[24]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[24]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[25]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[25]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[26]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[26]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[27]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[27]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[28]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[28]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[29]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[29]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[2]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[2]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[30]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[30]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[31]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[31]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[3]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[3]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[4]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[4]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[5]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[5]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[6]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[6]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[7]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[7]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[8]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[8]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[9]}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_data[9]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_valid}]
set_input_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {tx_valid}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_commit}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_commit}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[0]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[0]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[10]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[10]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[11]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[11]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[12]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[12]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[13]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[13]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[14]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[14]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[15]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[15]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[16]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[16]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[17]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[17]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[18]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[18]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[19]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[19]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[1]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[1]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[20]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[20]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[21]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[21]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[22]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[22]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[23]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[23]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[24]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[24]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[25]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[25]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[26]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[26]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[27]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[27]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[28]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[28]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[29]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[29]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[2]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[2]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[30]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[30]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[31]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[31]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[3]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[3]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[4]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[4]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[5]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[5]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[6]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[6]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[7]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[7]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[8]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[8]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[9]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_data[9]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_index[0]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_index[0]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_index[1]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_index[1]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_index[2]}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_index[2]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_write}]
set_output_delay 3.000000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {coef_write}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_ready}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_in_ready}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[0]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[0]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[10]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[10]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[11]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[11]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[12]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[12]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[13]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[13]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[14]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[14]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[15]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[15]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[16]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[16]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[17]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[17]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[18]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[18]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[19]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[19]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[1]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[1]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[20]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[20]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[21]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[21]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[22]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[22]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[23]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[23]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[24]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[24]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[25]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[25]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[26]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[26]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[27]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[27]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[28]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[28]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[29]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[29]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[2]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[2]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[30]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[30]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[31]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[31]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[3]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[3]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[4]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[4]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[5]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[5]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[6]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[6]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[7]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[7]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[8]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[8]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[9]}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_data[9]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_last}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_last}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_valid}]
set_output_delay 9.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {pkt_out_valid}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 1.481400 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bridge.response_fifo_word[0][10]$_DFFE_PP_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.000000 -clock [get_clocks {fab_clk}] -min -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 4.000000 -clock [get_clocks {fab_clk}] -max -add_delay -reference_pin [get_pins {u_bridge.u_response_write_view.stage[3]$_DFF_P_/CLK}] [get_ports {scan_out[7]}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_bridge.out_open$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_last$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.u_command_read_view.stage[10]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_command_read_view.stage[11]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_command_read_view.stage[9]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_core_ack_fabric.stage[1]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_core_running_fabric.stage[1]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_fabric_running_echo.stage[1]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_write_view.stage[10]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_write_view.stage[11]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_write_view.stage[9]$_DFF_P_/D}]] 7.000000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {fab_clk}]\
    -to [list [get_pins {u_bridge.rx_data[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_last$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.u_command_write_view.stage[10]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_command_write_view.stage[11]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_command_write_view.stage[9]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_fabric_running_core.stage[1]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_grant_core.stage[1]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_read_view.stage[10]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_read_view.stage[11]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_read_view.stage[9]$_DFF_P_/D}]] 7.000000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {fab_rst_n}]\
           [get_ports {rst_n}]] 7.000000
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_bridge.out_open$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_data[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.pkt_out_last$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.u_command_read_view.stage[10]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_command_read_view.stage[11]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_command_read_view.stage[9]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_core_ack_fabric.stage[1]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_core_running_fabric.stage[1]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_fabric_running_echo.stage[1]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_write_view.stage[10]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_write_view.stage[11]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_write_view.stage[9]$_DFF_P_/D}]]
set_false_path -hold\
    -from [get_clocks {fab_clk}]\
    -to [list [get_pins {u_bridge.rx_data[0]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[10]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[11]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[12]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[13]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[14]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[15]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[16]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[17]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[18]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[19]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[1]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[20]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[21]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[22]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[23]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[24]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[25]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[26]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[27]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[28]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[29]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[2]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[30]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[31]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[3]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[4]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[5]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[6]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[7]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[8]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_data[9]$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.rx_last$_DFFE_PN0P_/D}]\
           [get_pins {u_bridge.u_command_write_view.stage[10]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_command_write_view.stage[11]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_command_write_view.stage[9]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_fabric_running_core.stage[1]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_grant_core.stage[1]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_read_view.stage[10]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_read_view.stage[11]$_DFF_P_/D}]\
           [get_pins {u_bridge.u_response_read_view.stage[9]$_DFF_P_/D}]]
set_false_path -hold\
    -from [list [get_ports {fab_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.020000 [get_ports {coef_commit}]
set_load -pin_load 0.020000 [get_ports {coef_write}]
set_load -pin_load 0.020000 [get_ports {pkt_in_ready}]
set_load -pin_load 0.020000 [get_ports {pkt_out_last}]
set_load -pin_load 0.020000 [get_ports {pkt_out_valid}]
set_load -pin_load 0.020000 [get_ports {coef_data[31]}]
set_load -pin_load 0.020000 [get_ports {coef_data[30]}]
set_load -pin_load 0.020000 [get_ports {coef_data[29]}]
set_load -pin_load 0.020000 [get_ports {coef_data[28]}]
set_load -pin_load 0.020000 [get_ports {coef_data[27]}]
set_load -pin_load 0.020000 [get_ports {coef_data[26]}]
set_load -pin_load 0.020000 [get_ports {coef_data[25]}]
set_load -pin_load 0.020000 [get_ports {coef_data[24]}]
set_load -pin_load 0.020000 [get_ports {coef_data[23]}]
set_load -pin_load 0.020000 [get_ports {coef_data[22]}]
set_load -pin_load 0.020000 [get_ports {coef_data[21]}]
set_load -pin_load 0.020000 [get_ports {coef_data[20]}]
set_load -pin_load 0.020000 [get_ports {coef_data[19]}]
set_load -pin_load 0.020000 [get_ports {coef_data[18]}]
set_load -pin_load 0.020000 [get_ports {coef_data[17]}]
set_load -pin_load 0.020000 [get_ports {coef_data[16]}]
set_load -pin_load 0.020000 [get_ports {coef_data[15]}]
set_load -pin_load 0.020000 [get_ports {coef_data[14]}]
set_load -pin_load 0.020000 [get_ports {coef_data[13]}]
set_load -pin_load 0.020000 [get_ports {coef_data[12]}]
set_load -pin_load 0.020000 [get_ports {coef_data[11]}]
set_load -pin_load 0.020000 [get_ports {coef_data[10]}]
set_load -pin_load 0.020000 [get_ports {coef_data[9]}]
set_load -pin_load 0.020000 [get_ports {coef_data[8]}]
set_load -pin_load 0.020000 [get_ports {coef_data[7]}]
set_load -pin_load 0.020000 [get_ports {coef_data[6]}]
set_load -pin_load 0.020000 [get_ports {coef_data[5]}]
set_load -pin_load 0.020000 [get_ports {coef_data[4]}]
set_load -pin_load 0.020000 [get_ports {coef_data[3]}]
set_load -pin_load 0.020000 [get_ports {coef_data[2]}]
set_load -pin_load 0.020000 [get_ports {coef_data[1]}]
set_load -pin_load 0.020000 [get_ports {coef_data[0]}]
set_load -pin_load 0.020000 [get_ports {coef_index[2]}]
set_load -pin_load 0.020000 [get_ports {coef_index[1]}]
set_load -pin_load 0.020000 [get_ports {coef_index[0]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[31]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[30]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[29]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[28]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[27]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[26]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[25]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[24]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[23]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[22]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[21]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[20]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[19]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[18]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[17]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[16]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[15]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[14]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[13]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[12]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[11]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[10]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[9]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[8]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[7]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[6]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[5]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[4]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[3]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[2]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[1]}]
set_load -pin_load 0.020000 [get_ports {pkt_out_data[0]}]
set_load -pin_load 0.020000 [get_ports {scan_out[7]}]
set_load -pin_load 0.020000 [get_ports {scan_out[6]}]
set_load -pin_load 0.020000 [get_ports {scan_out[5]}]
set_load -pin_load 0.020000 [get_ports {scan_out[4]}]
set_load -pin_load 0.020000 [get_ports {scan_out[3]}]
set_load -pin_load 0.020000 [get_ports {scan_out[2]}]
set_load -pin_load 0.020000 [get_ports {scan_out[1]}]
set_load -pin_load 0.020000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fab_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fab_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_last}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_out_ready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {fb_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {pkt_in_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {scan_in[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {tx_data[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_mode}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
###############################################################################
# Design Rules
###############################################################################
