-DFUNCTIONAL
-DUNIT_DELAY=
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v ${PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/crc16.sv
rtl/sram_256x32.sv
rtl/sram_512x32.sv
rtl/cog_divider.sv
rtl/lane_pedestal.sv
rtl/lane_common_mode.sv
rtl/lane_merge.sv
rtl/lane_cluster.sv
rtl/lane_fifo.sv
rtl/lane.sv
rtl/reset_control.sv
rtl/command_fifo.sv
rtl/command_decoder.sv
rtl/event_builder.sv
rtl/concentrator.sv
tb/concentrator_tb.sv
