{
  "top": "vdv",
  "files": [
    "rtl/vdv_pkg.sv",
    "rtl/vdv_clock_gate.sv",
    "rtl/vdv_sync.sv",
    "rtl/vdv_reset_sync.sv",
    "rtl/vdv_line_ram.sv",
    "rtl/vdv_cam_in.sv",
    "rtl/vdv_fetch_fifo.sv",
    "rtl/vdv_fetch.sv",
    "rtl/vdv_render.sv",
    "rtl/vdv_ring_write.sv",
    "rtl/vdv_line_ring.sv",
    "rtl/vdv_track_lookup.sv",
    "rtl/vdv_track_window.sv",
    "rtl/vdv_track_row.sv",
    "rtl/vdv_track_argmin.sv",
    "rtl/vdv_track.sv",
    "rtl/vdv_compare_tiles.sv",
    "rtl/vdv_compare_fifo.sv",
    "rtl/vdv_compare.sv",
    "rtl/vdv_regs.sv",
    "rtl/vdv_cdc.sv",
    "rtl/vdv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.904,
      "target_ns": 11.904
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdv_tb",
    "files": [
      "model/vdv_model.sv",
      "tb/vdv_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drift +then=wrap_core_reset,wrap_read_stall",
      "+test=limits +then=wrap_base_before",
      "+test=missed_base +then=late_band",
      "+test=core_reset +then=page_wrap,wrap_fabric_reset",
      "+test=fabric_reset +then=reset_commit,page_alias",
      "+test=axi +latency=64",
      "+test=records +then=record_stall",
      "+test=camera",
      "+test=regs +then=rearm",
      "+test=exact +then=ready_edge",
      "+test=page_carry +then=wrap_late_base"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdv_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/vdv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
