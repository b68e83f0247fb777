{
 "top": "cns_top",
 "files": [
  "rtl/cns_part_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_2p_256x32.sv",
  "rtl/csa_tree.sv",
  "rtl/part_sequencer.sv",
  "rtl/fir_lms.sv",
  "rtl/notch_filter.sv",
  "rtl/write_buffer.sv",
  "rtl/part_bist.sv",
  "rtl/cns_part.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_sp_256x32.sv",
  "rtl/adc_fifo.sv",
  "rtl/frame_assembler.sv",
  "rtl/median_unit.sv",
  "rtl/dispatch.sv",
  "rtl/frame_path.sv",
  "rtl/downlink_decoder.sv",
  "rtl/config_regs.sv",
  "rtl/frame_info_queue.sv",
  "rtl/output_buffer.sv",
  "rtl/uplink_framer.sv",
  "rtl/buffer_bist.sv",
  "rtl/bist_sequencer.sv",
  "rtl/tap_controller.sv",
  "rtl/cns_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.518,
   "target_ns": 7.518
  },
  {
   "port": "adc0_clk",
   "period_ns": 15.625,
   "target_ns": 15.625
  },
  {
   "port": "adc1_clk",
   "period_ns": 15.625,
   "target_ns": 15.625
  },
  {
   "port": "adc2_clk",
   "period_ns": 15.625,
   "target_ns": 15.625
  },
  {
   "port": "adc3_clk",
   "period_ns": 15.625,
   "target_ns": 15.625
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
   "port": "adc0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "adc1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "adc2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "adc3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cns_tb",
  "files": [
   "tb/cns_tb_pkg.sv",
   "tb/tap_driver.sv",
   "tb/cns_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "defines": {
   "CASE_FOLDER": "\"tests/cases\""
  },
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=adc_faults",
   "+test=config",
   "+test=settings",
   "+test=writes"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/cns_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "cns_part"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cns_top_flow.sdc",
   "constraints/cns_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
