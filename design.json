{
  "top": "chubut_ddc",
  "files": [
    "rtl/ddc_pkg.sv",
    "rtl/array_schedule_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_64x64.sv",
    "rtl/lane_input.sv",
    "rtl/elastic_buffer.sv",
    "rtl/deskew.sv",
    "rtl/polyphase_demod.sv",
    "rtl/halfband_front.sv",
    "rtl/nco_mixer.sv",
    "rtl/sine_table.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/array_unit.sv",
    "rtl/write_queue.sv",
    "rtl/filter_array.sv",
    "rtl/phase_centre.sv",
    "rtl/lms_canceller.sv",
    "rtl/framer.sv",
    "rtl/axi_regs.sv",
    "rtl/chubut_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.849,
      "target_ns": 6.849
    },
    {
      "port": "axi_clk",
      "period_ns": 13.698,
      "target_ns": 13.698
    },
    {
      "port": "lane0_clk",
      "period_ns": 13.698,
      "target_ns": 13.698
    },
    {
      "port": "lane1_clk",
      "period_ns": 13.698,
      "target_ns": 13.698
    },
    {
      "port": "lane2_clk",
      "period_ns": 13.698,
      "target_ns": 13.698
    },
    {
      "port": "lane3_clk",
      "period_ns": 13.698,
      "target_ns": 13.698
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chubut_ddc_tb",
    "files": [
      "tb/lane_sources.sv",
      "tb/axi_master.sv",
      "tb/frame_monitor.sv",
      "tb/chubut_ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=raw",
      "+test=resets_alone",
      "+test=axi",
      "+test=lms",
      "+test=offset",
      "+test=resync",
      "+test=lanes",
      "+test=nco",
      "+test=axi_reset",
      "+test=lms_tracking"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Polyphase Filter Approach for High Performance, FPGA-Based Quadrature Demodulation"
    ]
  }
}
