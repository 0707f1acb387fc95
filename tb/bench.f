tb/dpsd_tb_pkg.sv
tb/decision_model.sv
tb/test_case.sv
tb/chip_model.sv
tb/sample_source.sv
tb/host_sender.sv
tb/report_monitor.sv
tb/dpsd_tb.sv
