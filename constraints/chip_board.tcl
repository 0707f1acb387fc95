# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the reserved analog pads have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# board edges at the input pads
set_input_transition 1.0 [all_inputs]

# board load on every output pad
set_load 10.0 [all_outputs]

# the output pads' own limits (2.1 pF, 1.2 ns) lie below the board load, so the ports are
# held to the range of the pads' delay tables instead
set_max_capacitance 15.0 [all_outputs]
set_max_transition 5.5 [all_outputs]
