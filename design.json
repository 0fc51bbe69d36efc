{
 "top": "roc_chip",
 "files": [
  "rtl/roc_8b10b_decoder.sv",
  "rtl/roc_8b10b_encoder.sv",
  "rtl/roc_bist_controller.sv",
  "rtl/roc_bunch_settings.sv",
  "rtl/roc_chip.sv",
  "rtl/roc_clock_gate.sv",
  "rtl/roc_clock_mux.sv",
  "rtl/roc_clocks_resets.sv",
  "rtl/roc_command_encoder.sv",
  "rtl/roc_core.sv",
  "rtl/roc_ddr_out.sv",
  "rtl/roc_event_builder.sv",
  "rtl/roc_event_queue.sv",
  "rtl/roc_flush_handshake.sv",
  "rtl/roc_group_select.sv",
  "rtl/roc_lane_encoder.sv",
  "rtl/roc_link.sv",
  "rtl/roc_link_channel.sv",
  "rtl/roc_link_ram.sv",
  "rtl/roc_link_read.sv",
  "rtl/roc_link_receiver.sv",
  "rtl/roc_link_write.sv",
  "rtl/roc_obuf_ram.sv",
  "rtl/roc_output_crossing.sv",
  "rtl/roc_output_drain.sv",
  "rtl/roc_output_unit.sv",
  "rtl/roc_registers.sv",
  "rtl/roc_reset_sync.sv",
  "rtl/roc_spi_slave.sv",
  "rtl/roc_sync.sv",
  "rtl/roc_sync_vote.sv",
  "rtl/roc_test_mux.sv",
  "rtl/roc_tmr_copy.sv",
  "rtl/roc_tmr_reg.sv",
  "rtl/roc_trigger_decoder.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.3333,
   "target_ns": 8.3333
  },
  {
   "port": "bunch_clk",
   "period_ns": 25.0,
   "target_ns": 25.0
  },
  {
   "port": "spi_sclk",
   "period_ns": 100.0,
   "target_ns": 100.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "bunch_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "roc_tb",
  "files": [
   "tb/roc_tb_pkg.sv",
   "tb/roc_tb_link.sv",
   "tb/roc_tb_lanes.sv",
   "tb/roc_tb_command.sv",
   "tb/roc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 60,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=partial",
   "+test=idle",
   "+test=reset_core",
   "+test=reset_bunch",
   "+test=reset_spi",
   "+test=overflow",
   "+test=backpressure",
   "+test=link_errors",
   "+test=latency",
   "+test=spi",
   "+test=bist"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/roc_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/sdc/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_builder_words_per_kcycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
