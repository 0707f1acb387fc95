source /opt/signoff/sdc.tcl

# core clock at the partition's pin
create_clock -name clk_core -period 6.982 [get_ports clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clock tree transition
set_max_transition -clock_path 0.35 [all_clocks]

# functional mode: scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] corr_boundary.tcl]

# The top's share of each path at the slow corner, with 5% derate and 0.15 ns of skew between
# the levels: state inputs leave read registers beside the state macros, up to 600 um away
# (clock to output 0.45 ns, buffered wire 0.55 ns, 1.15 ns in all); next-state outputs cross the
# same distance into the masked write select (1.0 ns); sums reach registers beside the south
# edge (0.5 ns). A budget of 2.0 ns at every pin leaves the top at least 0.85 ns of margin and
# corr 6.982 - 2.0 - 0.21 = 4.77 ns between its pins and its registers. rst_n arrives through
# the top's reset tree and gets half the period. Hold budgets are zero, so each level repairs
# hold against its own skew.
set outside [at_mean_arrival clk_core]
set data_inputs [get_ports {slot_start slot_ch[*] st_* rhcp_sample[*] lhcp_sample[*] rhcp_valid lhcp_valid}]
set_input_delay {*}$outside -max 2.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_input_delay {*}$outside -max 3.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
set data_outputs [get_ports {sum_* nxt_* scan_out[*]}]
set_output_delay {*}$outside -max 2.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# scan data comes from a lockup latch of the top, which opens on the low phase of the clock
set_input_delay {*}$outside -clock_fall -max 1.2 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports {scan_in[*]}]
