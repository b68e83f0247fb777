{
 "top": "cns_part",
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
  "rtl/cns_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.666,
   "target_ns": 6.666
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "cns_tb",
  "files": [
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
   "rtl/cns_top.sv",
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
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=config",
   "+test=median",
   "+test=resets",
   "+test=adc_faults",
   "+test=bist",
   "+test=downlink",
   "+test=coefsets",
   "+test=settings",
   "+test=memfault",
   "+test=writes"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/cns_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/cns_part_flow.sdc",
   "constraints/cns_part.sdc"
  ]
 },
 "goal": {
  "figure": "cell_area_um2",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}