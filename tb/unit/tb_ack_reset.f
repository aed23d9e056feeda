rtl/sic_sync.sv
rtl/sic_reset_sync.sv
rtl/sic_clock_gate.sv
rtl/sic_apb_bridge.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/crossing_watch.sv
tb/unit/tb_ack_reset.sv
