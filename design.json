{
  "top": "conc",
  "files": [
    "rtl/conc_sync.sv",
    "rtl/conc_sync3.sv",
    "rtl/conc_reset_sync.sv",
    "rtl/conc_clock_gate.sv",
    "rtl/conc_sram.sv",
    "rtl/conc_receiver.sv",
    "rtl/conc_align.sv",
    "rtl/conc_sram_port.sv",
    "rtl/conc_downlink_capture.sv",
    "rtl/conc_async_fifo.sv",
    "rtl/conc_packet_decoder.sv",
    "rtl/conc_config.sv",
    "rtl/conc_control.sv",
    "rtl/conc_cluster_centre.sv",
    "rtl/conc_boundary_finder.sv",
    "rtl/conc_duplicate_filter.sv",
    "rtl/conc_group_select.sv",
    "rtl/conc_final_select.sv",
    "rtl/conc_frame_output.sv",
    "rtl/conc_stub_pipe.sv",
    "rtl/conc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "bx_clk",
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
      "port": "bx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "conc_tb",
    "files": [
      "tb/conc_model.sv",
      "tb/conc_strips.sv",
      "tb/conc_scoreboard.sv",
      "tb/conc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_bunch",
      "+test=lost",
      "+test=tags",
      "+test=boundary,edge_stubs,edge_random,edge_offsets",
      "+test=packets",
      "+test=inflight,enable_read,frame_numbers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=cut_restart,enable_lost"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/conc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/conc_func.sdc"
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
