set core_period 6.982

# rhcp sample port
set rhcp_data [get_ports {rhcp_i[*] rhcp_q[*]}]
set_input_delay -clock clk_rhcp -max 22.0 $rhcp_data
set_input_delay -clock clk_rhcp -min 2.0 $rhcp_data

# lhcp sample port
set lhcp_data [get_ports {lhcp_i[*] lhcp_q[*]}]
set_input_delay -clock clk_lhcp -max 22.0 $lhcp_data
set_input_delay -clock clk_lhcp -min 2.0 $lhcp_data

# host receive
set host_rx_data [get_ports {host_rx_d[*] host_rx_frame}]
set_input_delay -clock clk_hrx -max 9.0 $host_rx_data
set_input_delay -clock clk_hrx -min 1.0 $host_rx_data

# host transmit, alarm and status, launched on clk_div4
set host_tx_data [get_ports {host_tx_d[*] host_tx_frame alarm irq bist_status}]
set_output_delay -clock clk_htx -max 12.0 $host_tx_data
set_output_delay -clock clk_htx -min 0.0 $host_tx_data

# asynchronous inputs, each caught by a sync2 on entry
set async_inputs [get_ports {rst_n pps spare_e spare_n}]
set_input_delay -clock clk_core 0.0 $async_inputs
# an edge of rst_n, pps or a spare input may come at any time: bound its path to one core
# period so that every synchronizer sees it within a cycle, and leave hold unchecked
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# rhcp sample fifo, gray pointers and soft reset: each path is bounded to one core period,
# shorter than either clock, so that no two pointer bits change within one sampling window
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_rhcp] -to [get_clocks clk_core]
# the rhcp pointers and data are sampled by sync2 stages, so hold between the clocks has no meaning
set_false_path -hold -from [get_clocks clk_rhcp] -to [get_clocks clk_core]
# core read pointer and soft reset into the rhcp domain, bounded like the write side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rhcp]
# sampled by sync2 stages in the rhcp domain
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rhcp]

# lhcp sample fifo, gray pointers and soft reset, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_lhcp] -to [get_clocks clk_core]
# sampled by sync2 stages in the core
set_false_path -hold -from [get_clocks clk_lhcp] -to [get_clocks clk_core]
# core read pointer and soft reset into the lhcp domain, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_lhcp]
# sampled by sync2 stages in the lhcp domain
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_lhcp]

# host receive fifo from the framer, gray pointers, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_hrx] -to [get_clocks clk_core]
# sampled by sync2 stages in the core
set_false_path -hold -from [get_clocks clk_hrx] -to [get_clocks clk_core]
# core read pointer into the framer's domain, bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_hrx]
# sampled by sync2 stages in the receive domain
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hrx]

# scan_en = 0 deselects the scan data in every register, so the scan inputs start no
# functional path and are set to a constant here
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk_core 0.0 [get_ports {scan_out[*]}]
# scan_out follows the last register of its chain and is read only while shifting
set_false_path -to [get_ports {scan_out[*]}]
