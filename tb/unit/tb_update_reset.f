rtl/sic_tables_pkg.sv
rtl/sic_sync.sv
rtl/sic_reset_sync.sv
rtl/sic_clock_gate.sv
rtl/sic_ram_1p_128x64.sv
rtl/sic_cmac_lane.sv
rtl/sic_cordic.sv
rtl/sic_regs.sv
rtl/sic_measure.sv
rtl/sic_solver.sv
rtl/sic_core.sv
rtl/sic_tap_out.sv
tb/macros/fakeram7_128x64.sv
tb/macros/fakeregfile_128x64.sv
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/unit/crossing_watch.sv
tb/unit/tb_update_reset.sv
