set shift_period 50.0

# shift clock through the clk_core pad; every domain clock is muxed to it
create_clock -name clk_core -period $shift_period [get_ports clk_core]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock tree transition
set_max_transition -clock_path 0.35 [all_clocks]

# test mode: the clock muxes select clk_core and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports test_mode]

# tester inputs, driven 5 to 15 ns after the rising edge at the clk_core pin
set tester_inputs [get_ports {scan_en scan_in[*] rhcp_i[*] rhcp_q[*] lhcp_i[*] lhcp_q[*] host_rx_d[*] host_rx_frame}]
set_input_delay -clock clk_core -max 15.0 $tester_inputs
set_input_delay -clock clk_core -min 5.0 $tester_inputs

# tester strobes, 10 ns before the next rising edge; host_tx_clk carries clk_core here,
# so its falling edge must also be out by then
set tester_outputs [get_ports {scan_out[*] host_tx_clk host_tx_d[*] host_tx_frame alarm irq bist_status}]
set_output_delay -clock clk_core -max 10.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# asynchronous inputs
set async_inputs [get_ports {rst_n pps spare_e spare_n}]
set_input_delay -clock clk_core 0.0 $async_inputs
# rst_n reaches the registers straight through the bypassed synchronizers and pps and the spare
# inputs still pass a sync2: bound each path to one shift period and leave hold unchecked,
# because the tester changes these pins only while clk_core is stopped
set_max_delay $shift_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

source [file join [file dirname [info script]] chip_board.tcl]
