source /opt/signoff/sdc.tcl

set shift_period 50.0

# shift clock
create_clock -name clk_core -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock tree transition
set_max_transition -clock_path 0.35 [all_clocks]

# test mode: the top's reset synchronizers are bypassed and scan_en opens the clock gates
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] corr_boundary.tcl]

# at 50 ns each level takes 20 ns of the cycle at the boundary, against the mean clock arrival
set outside [at_mean_arrival clk_core]
set data_inputs [get_ports {scan_en slot_start slot_ch[*] st_* rhcp_sample[*] lhcp_sample[*] rhcp_valid lhcp_valid}]
set_input_delay {*}$outside -max 20.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set data_outputs [get_ports {sum_* nxt_* scan_out[*]}]
set_output_delay {*}$outside -max 20.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# scan data comes from a lockup latch of the top, which opens on the low phase of the clock
set_input_delay {*}$outside -clock_fall -max 1.2 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {scan_in[*]}]

# asynchronous reset
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# test mode bypasses the top's reset synchronizers, so rst_n follows the chip's pin and the tester
# changes it only while the clock is stopped: bound its path to one shift period and leave
# removal unchecked
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
