{
 "top": "sed_shank",
 "files": [
  "rtl/lib/sed_clock_gate.sv",
  "rtl/shank/sed_beat_counter.sv",
  "rtl/shank/sed_event_stage.sv",
  "rtl/shank/sed_lowest_first.sv",
  "rtl/shank/sed_shank.sv",
  "rtl/shank/sed_suppression_window.sv",
  "rtl/shank/sed_threshold_unit.sv",
  "rtl/shank/sed_trough_detector.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.195,
   "target_ns": 12.195
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "sed_tb",
  "files": [
   "rtl/lib/sed_clock_mux.sv",
   "rtl/lib/sed_reset_sync.sv",
   "rtl/lib/sed_sram.sv",
   "rtl/lib/sed_sync.sv",
   "rtl/top/sed_apb_regs.sv",
   "rtl/top/sed_core_control.sv",
   "rtl/top/sed_event_landing.sv",
   "rtl/top/sed_history_writer.sv",
   "rtl/top/sed_output_framer.sv",
   "rtl/top/sed_snippet_extractor.sv",
   "rtl/top/sed_snippet_queue.sv",
   "rtl/top/sed_top.sv",
   "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
   "model/sed_model_pkg.sv",
   "tb/sed_tb_pkg.sv",
   "tb/sed_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_shank0",
  "plusargs": [
   "+test=workload",
   "+test=latency,sites,bursts",
   "+test=retire,edges",
   "+test=config",
   "+test=resets",
   "+test=stall",
   "+test=window",
   "+test=wrap",
   "+test=apb,apb_resets",
   "+test=random_resets +verilator+rand+reset+2 +verilator+seed+178",
   "+test=limits",
   "+test=queue"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/sed_model_pkg.sv",
 "macros": [],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/shank/settings.tcl",
  "sdc": [
   "constraints/sed_shank.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}