{
  "top": "genista_tex",
  "files": [
    "rtl/tex_pkg.sv",
    "rtl/genista_tex.sv",
    "rtl/tex_ag_level.sv",
    "rtl/tex_ag_window.sv",
    "rtl/tex_apb.sv",
    "rtl/tex_apb_slave.sv",
    "rtl/tex_cache.sv",
    "rtl/tex_clock_gate.sv",
    "rtl/tex_control.sv",
    "rtl/tex_crossbar.sv",
    "rtl/tex_data_array.sv",
    "rtl/tex_datapath.sv",
    "rtl/tex_entry_control.sv",
    "rtl/tex_fill.sv",
    "rtl/tex_filter_lane.sv",
    "rtl/tex_front.sv",
    "rtl/tex_l2_queue.sv",
    "rtl/tex_lane_scheduler.sv",
    "rtl/tex_lerp.sv",
    "rtl/tex_merge.sv",
    "rtl/tex_registers.sv",
    "rtl/tex_request_queue.sv",
    "rtl/tex_reset_sync.sv",
    "rtl/tex_result_port.sv",
    "rtl/tex_sram.sv",
    "rtl/tex_sync.sv",
    "rtl/tex_tag_array.sv",
    "rtl/tex_tile_addr.sv",
    "rtl/tex_trf.sv",
    "rtl/tex_window_axis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low"
    }
  ],
  "bench": {
    "top": "genista_tex_tb",
    "files": [
      "tb/tex_tb_pkg.sv",
      "tb/tex_tb_apb_master.sv",
      "tb/tex_tb_l2_model.sv",
      "tb/genista_tex_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=edges",
      "+test=resets",
      "+test=review +also=trilinear_reuse",
      "+test=registers",
      "+test=status",
      "+test=hazards +also=cache_capacity,cache_replacement",
      "+test=survivors +also=stall_capacity"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tex_ref.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of a Multi-Port Non-Blocking Texture Cache (Radio Engineering, 2018)"
    ]
  }
}