{
  "top": "pectolite_chip",
  "files": [
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/spi_hold_latch.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_64x64.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/adc_rx.sv",
    "build/eco/src/rtl/afe_ctrl_out.sv",
    "build/eco/src/rtl/correlator_slice.sv",
    "build/eco/src/rtl/correlator.sv",
    "build/eco/src/rtl/t_arbiter.sv",
    "build/eco/src/rtl/offset_tracker.sv",
    "build/eco/src/rtl/divider.sv",
    "build/eco/src/rtl/matrix_unit.sv",
    "build/eco/src/rtl/mac_lane.sv",
    "build/eco/src/rtl/decorrelator.sv",
    "build/eco/src/rtl/position_unit.sv",
    "build/eco/src/rtl/frame_sequencer.sv",
    "build/eco/src/rtl/spi_target.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/jtag_tap.sv",
    "build/eco/src/rtl/mbist_collar.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/pectolite_core.sv",
    "build/eco/src/rtl/pectolite_chip.sv"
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
      "build/eco/src/tb/adc_source.sv",
      "build/eco/src/tb/spi_host.sv",
      "build/eco/src/tb/jtag_host.sv",
      "build/eco/src/tb/pectolite_tb.sv"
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
