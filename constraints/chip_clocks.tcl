# core clock
create_clock -name clk_core -period 6.982 [get_ports clk_core]

# sample clocks, forwarded by the front ends
create_clock -name clk_rhcp -period 48.875 [get_ports rhcp_clk]
create_clock -name clk_lhcp -period 48.875 [get_ports lhcp_clk]

# host receive clock
create_clock -name clk_hrx -period 20.0 [get_ports host_rx_clk]

# clk_div4 is taken at the test clock mux after the divider, so that the tree builder
# never sees a generated clock on the divider register itself
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 \
    [get_pins u_core/u_clk_rst/u_div4_mux/u_cell/X]

# host transmit clock, clk_div4 forwarded through its pad
create_generated_clock -name clk_htx -source [get_pins u_core/u_clk_rst/u_div4_mux/u_cell/X] \
    -master_clock clk_div4 -divide_by 1 [get_ports host_tx_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock tree transition
set_max_transition -clock_path 0.35 [all_clocks]
