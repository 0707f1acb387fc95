source [file join [file dirname [info script]] chip_clocks.tcl]

# functional mode: the test clock muxes pass the domain clocks and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] chip_interfaces.tcl]
source [file join [file dirname [info script]] chip_board.tcl]
