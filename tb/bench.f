tb/ats_ref_model.sv
tb/ats_traffic.sv
tb/ats_tracer_tb.sv
