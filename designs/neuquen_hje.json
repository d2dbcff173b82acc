{
  "top": "neuquen_hje",
  "files": [
    "rtl/hje_pkg.sv",
    "rtl/hje_clock_gate.sv",
    "rtl/hje_bank.sv",
    "rtl/hje_mbist_engine.sv",
    "rtl/hje_request_queue.sv",
    "rtl/hje_result_queue.sv",
    "rtl/table_partition.sv",
    "rtl/hje_sync_bit.sv",
    "rtl/hje_reset_sync.sv",
    "rtl/hje_static_buf.sv",
    "rtl/hje_round_robin.sv",
    "rtl/hje_input_port.sv",
    "rtl/hje_config.sv",
    "rtl/hje_key_decoder.sv",
    "rtl/hje_run_collapser.sv",
    "rtl/hje_tag_free_list.sv",
    "rtl/hje_hash_dispatch.sv",
    "rtl/hje_front.sv",
    "rtl/hje_context_ram.sv",
    "rtl/hje_slot_select.sv",
    "rtl/hje_emit_lane.sv",
    "rtl/hje_match_emitter.sv",
    "rtl/hje_outbuf_ram.sv",
    "rtl/hje_output_buffer.sv",
    "rtl/hje_emission.sv",
    "rtl/hje_tap.sv",
    "rtl/hje_mbist_ctrl.sv",
    "rtl/neuquen_hje.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "neuquen_hje_tb",
    "files": [
      "tb/hje_ref_model.sv",
      "tb/neuquen_hje_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=formats",
      "+test=runs",
      "+test=stalls +seed=1",
      "+test=resets",
      "+test=tap",
      "+test=mbist_fault +ram_fault=u_partition_1.u_bank_3 +ram_couple=u_bank_2 +ram_rise=u_partition_0.u_bank_1",
      "+test=mbist_fault +ram_fault=u_context_0 +ram_couple=u_context_1 +ram_rise=u_outbuf_0",
      "+test=mbist_fault +ram_fault=u_outbuf_1 +ram_couple=u_outbuf_0 +ram_rise=u_context_0",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hje_ref_model.sv",
  "macros": [
    "table_partition",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/neuquen_hje_func.sdc"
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
