rtl/hje_pkg.sv
rtl/hje_clock_gate.sv
rtl/hje_bank.sv
rtl/hje_mbist_engine.sv
rtl/hje_request_queue.sv
rtl/hje_result_queue.sv
rtl/table_partition.sv
rtl/hje_sync_bit.sv
rtl/hje_reset_sync.sv
rtl/hje_static_buf.sv
rtl/hje_round_robin.sv
rtl/hje_input_port.sv
rtl/hje_config.sv
rtl/hje_key_decoder.sv
rtl/hje_run_collapser.sv
rtl/hje_tag_free_list.sv
rtl/hje_hash_dispatch.sv
rtl/hje_front.sv
rtl/hje_context_ram.sv
rtl/hje_slot_select.sv
rtl/hje_emit_lane.sv
rtl/hje_match_emitter.sv
rtl/hje_outbuf_ram.sv
rtl/hje_output_buffer.sv
rtl/hje_emission.sv
rtl/hje_tap.sv
rtl/hje_mbist_ctrl.sv
rtl/neuquen_hje.sv
