model/vaf_model.sv
tb/vaf_bench.sv
tb/vaf_apb_master.sv
tb/vaf_tap_master.sv
tb/vaf_tb.sv
