{
  "top": "dbf_tile",
  "files": [
    "rtl/dbf_tile.v",
    "rtl/dbf_tile_weight.v",
    "rtl/dbf_tile_delay.v",
    "rtl/dbf_tile_fir.v",
    "rtl/dbf_tile_gain.v",
    "rtl/dbf_tile_state.v",
    "rtl/dbf_fir_coeff.v",
    "rtl/dbf_sram_dp256x32.v",
    "rtl/dbf_sram_sp256x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tile",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "covey_dbf_tb",
    "files": [
      "rtl/covey_dbf.v",
      "rtl/dbf_access.v",
      "rtl/dbf_axi_slave.v",
      "rtl/dbf_beam_sum.v",
      "rtl/dbf_casc_align.v",
      "rtl/dbf_casc_flags.v",
      "rtl/dbf_clock_buf.v",
      "rtl/dbf_clock_ctrl.v",
      "rtl/dbf_clock_gate.v",
      "rtl/dbf_clock_inv.v",
      "rtl/dbf_clock_mux.v",
      "rtl/dbf_control.v",
      "rtl/dbf_regs.v",
      "rtl/dbf_reset_ctrl.v",
      "rtl/dbf_reset_sync.v",
      "rtl/dbf_sequencer.v",
      "rtl/dbf_sync2.v",
      "rtl/dbf_tile_ctrl.v",
      "model/dbf_model_pkg.sv",
      "tb/covey_dbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=resets",
      "+test=switch",
      "+test=axi",
      "+test=delays",
      "+test=cascade",
      "+test=prefetch"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/dbf_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbf_tile/config.mk",
    "sdc": [
      "flow/sdc/dbf_tile.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Improved image quality with new ultrasound imaging techniques"
    ]
  }
}
