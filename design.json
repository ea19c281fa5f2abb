{
  "top": "spb_top",
  "files": [
    "rtl/spb_adc_station.sv",
    "rtl/spb_bank.sv",
    "rtl/spb_bank_writer.sv",
    "rtl/spb_cfg.sv",
    "rtl/spb_cfg_clk.sv",
    "rtl/spb_cfg_sc.sv",
    "rtl/spb_clock_gate.sv",
    "rtl/spb_event_ctrl.sv",
    "rtl/spb_fit_port.sv",
    "rtl/spb_pair.sv",
    "rtl/spb_reset_sync.sv",
    "rtl/spb_row.sv",
    "rtl/spb_row_calib.sv",
    "rtl/spb_row_dispatch.sv",
    "rtl/spb_row_lane.sv",
    "rtl/spb_row_log.sv",
    "rtl/spb_row_merge.sv",
    "rtl/spb_row_peak.sv",
    "rtl/spb_row_regs.sv",
    "rtl/spb_sync.sv",
    "rtl/spb_tag_fifo.sv",
    "rtl/spb_top.sv",
    "rtl/spb_top_counter.sv",
    "rtl/spb_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "sc_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spb_tb",
    "files": [
      "tb/spb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=event_pause",
      "+test=event_long",
      "+test=buffers_full",
      "+test=last_round_column",
      "+test=neighbour_pedestal",
      "+test=full_column",
      "+test=fit_edges",
      "+test=fit_contention",
      "+test=reset_clk",
      "+test=reset_sc",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spb_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "spb_row"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/spb_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
