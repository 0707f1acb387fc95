# The BIST controller runs on clk_core and reaches the macros through their own BIST pins,
# which have timing checks of their own, so this mode shares the functional clocks and budgets.
source [file join [file dirname [info script]] chip_clocks.tcl]

# memory test: the test clock muxes pass the domain clocks and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] chip_interfaces.tcl]
source [file join [file dirname [info script]] chip_board.tcl]
