{
  "top": "gopak_core",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_port.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_ctrl.sv",
    "rtl/i2s_rx.sv",
    "rtl/rewind_buf.sv",
    "rtl/filterbank.sv",
    "rtl/log_energy.sv",
    "rtl/feature_window.sv",
    "rtl/weight_mem.sv",
    "rtl/act_mem.sv",
    "rtl/mac_lane.sv",
    "rtl/mac_array.sv",
    "rtl/requant.sv",
    "rtl/sequencer.sv",
    "rtl/array_core.sv",
    "rtl/smoother.sv",
    "rtl/verifier_post.sv",
    "rtl/spi_target.sv",
    "rtl/csr.sv",
    "rtl/mbist.sv",
    "rtl/gopak_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sck",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gopak_tb",
    "files": [
      "rtl/pad_in.sv",
      "rtl/pad_out4.sv",
      "rtl/pad_out16.sv",
      "rtl/pad_tri16.sv",
      "rtl/pad_vdd.sv",
      "rtl/pad_vss.sv",
      "rtl/pad_iovdd.sv",
      "rtl/pad_iovss.sv",
      "rtl/gopak_chip.sv",
      "tb/gopak_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=reset_race",
      "+test=rarity +seed=1",
      "+test=rarity +seed=2",
      "+test=mbist",
      "+test=privacy",
      "+test=privacy_frames",
      "+test=review"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_core"
  },
  "spec": "doc/specification.rst",
  "model": "model/gopak_model.py",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": [
      "Semi-Formal Verification (rarity-guided simulation, used for the random bench run)"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gopak_core.sdc"
    ]
  },
  "goal": {
    "figure": "verify_cycles_per_16_lanes",
    "claimed": null
  }
}
