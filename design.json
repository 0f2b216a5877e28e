{
  "top": "pectolite_chip",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/latch_array.sv",
    "rtl/spi_hold_latch.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/async_fifo.sv",
    "rtl/adc_rx.sv",
    "rtl/afe_ctrl_out.sv",
    "rtl/correlator_slice.sv",
    "rtl/correlator.sv",
    "rtl/t_arbiter.sv",
    "rtl/offset_tracker.sv",
    "rtl/divider.sv",
    "rtl/matrix_unit.sv",
    "rtl/mac_lane.sv",
    "rtl/decorrelator.sv",
    "rtl/position_unit.sv",
    "rtl/frame_sequencer.sv",
    "rtl/spi_target.sv",
    "rtl/reg_file.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist.sv",
    "rtl/pectolite_core.sv",
    "rtl/pectolite_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "adc_clk",
      "period_ns": 30.0,
      "target_ns": 30.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pectolite_tb",
    "files": [
      "tb/adc_source.sv",
      "tb/spi_host.sv",
      "tb/jtag_host.sv",
      "tb/pectolite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=mbist_stuck +stuck_macro=u_sram_b3 +stuck_addr=77 +stuck_bit=13 +stuck_value=1",
      "+test=mbist_traffic",
      "+test=mbist_faults +sram_faults=march",
      "+test=singular",
      "+test=split_carry",
      "+test=edges",
      "+test=markers",
      "+test=resets",
      "+test=reset_sweep +seed=3",
      "+test=spi"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pectolite_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "sg13g2_IOPadIn",
    "sg13g2_IOPadOut16mA",
    "sg13g2_IOPadTriOut16mA",
    "sg13g2_IOPadVdd",
    "sg13g2_IOPadVss",
    "sg13g2_IOPadIOVdd",
    "sg13g2_IOPadIOVss",
    "pectolite_bond_pad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
