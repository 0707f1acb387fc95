source [file dirname [info script]]/common.tcl

load_stage 6_place
estimate_parasitics -placement

set report $results/reports/place_timing.rpt
report_design_area > $report
report_cell_usage >> $report
report_worst_slack -max -digits 3 >> $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout input_pins} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_worst_slack -max -digits 3
report_tns -digits 3
