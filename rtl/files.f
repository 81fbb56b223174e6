rtl/synchronizer.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/sram_port.sv
rtl/sram_1024x64.sv
rtl/sram_512x64.sv
rtl/sram_64x64.sv
rtl/clock_ctrl.sv
rtl/i2s_rx.sv
rtl/rewind_buf.sv
rtl/filterbank.sv
rtl/log_energy.sv
rtl/feature_window.sv
rtl/weight_mem.sv
rtl/act_mem.sv
rtl/mac_lane.sv
rtl/mac_array.sv
rtl/requant.sv
rtl/sequencer.sv
rtl/array_core.sv
rtl/smoother.sv
rtl/verifier_post.sv
rtl/spi_target.sv
rtl/csr.sv
rtl/mbist.sv
rtl/gopak_core.sv
rtl/pad_in.sv
rtl/pad_out4.sv
rtl/pad_out16.sv
rtl/pad_tri16.sv
rtl/pad_vdd.sv
rtl/pad_vss.sv
rtl/pad_iovdd.sv
rtl/pad_iovss.sv
rtl/gopak_chip.sv
