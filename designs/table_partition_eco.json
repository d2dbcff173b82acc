{
  "top": "table_partition",
  "files": [
    "build/eco/src/rtl/hje_pkg.sv",
    "build/eco/src/rtl/hje_clock_gate.sv",
    "build/eco/src/rtl/hje_bank.sv",
    "build/eco/src/rtl/hje_mbist_engine.sv",
    "build/eco/src/rtl/hje_request_queue.sv",
    "build/eco/src/rtl/hje_result_queue.sv",
    "build/eco/src/rtl/table_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "neuquen_hje_tb",
    "instance": "dut.u_partition_0",
    "files": [
      "build/eco/src/rtl/hje_sync_bit.sv",
      "build/eco/src/rtl/hje_reset_sync.sv",
      "build/eco/src/rtl/hje_static_buf.sv",
      "build/eco/src/rtl/hje_round_robin.sv",
      "build/eco/src/rtl/hje_input_port.sv",
      "build/eco/src/rtl/hje_config.sv",
      "build/eco/src/rtl/hje_key_decoder.sv",
      "build/eco/src/rtl/hje_run_collapser.sv",
      "build/eco/src/rtl/hje_tag_free_list.sv",
      "build/eco/src/rtl/hje_hash_dispatch.sv",
      "build/eco/src/rtl/hje_front.sv",
      "build/eco/src/rtl/hje_context_ram.sv",
      "build/eco/src/rtl/hje_slot_select.sv",
      "build/eco/src/rtl/hje_emit_lane.sv",
      "build/eco/src/rtl/hje_match_emitter.sv",
      "build/eco/src/rtl/hje_outbuf_ram.sv",
      "build/eco/src/rtl/hje_output_buffer.sv",
      "build/eco/src/rtl/hje_emission.sv",
      "build/eco/src/rtl/hje_tap.sv",
      "build/eco/src/rtl/hje_mbist_ctrl.sv",
      "build/eco/src/rtl/neuquen_hje.sv",
      "build/eco/src/tb/hje_ref_model.sv",
      "build/eco/src/tb/neuquen_hje_tb.sv"
    ],
    "inc": [
      "build/eco/src"
    ],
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
  "model": "build/eco/src/tb/hje_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/table_partition_func.sdc"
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
