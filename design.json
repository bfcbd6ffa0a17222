{
 "top": "sed_top",
 "files": [
  "rtl/lib/sed_clock_gate.sv",
  "rtl/lib/sed_clock_mux.sv",
  "rtl/lib/sed_reset_sync.sv",
  "rtl/lib/sed_sram.sv",
  "rtl/lib/sed_sync.sv",
  "rtl/shank/sed_beat_counter.sv",
  "rtl/shank/sed_event_stage.sv",
  "rtl/shank/sed_lowest_first.sv",
  "rtl/shank/sed_shank.sv",
  "rtl/shank/sed_suppression_window.sv",
  "rtl/shank/sed_threshold_unit.sv",
  "rtl/shank/sed_trough_detector.sv",
  "rtl/top/sed_apb_regs.sv",
  "rtl/top/sed_core_control.sv",
  "rtl/top/sed_event_landing.sv",
  "rtl/top/sed_history_writer.sv",
  "rtl/top/sed_output_framer.sv",
  "rtl/top/sed_snippet_extractor.sv",
  "rtl/top/sed_snippet_queue.sv",
  "rtl/top/sed_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 12.195,
   "target_ns": 12.195
  },
  {
   "port": "pclk",
   "period_ns": 100.0,
   "target_ns": 100.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sed_tb",
  "files": [
   "model/sed_model_pkg.sv",
   "tb/sed_tb_pkg.sv",
   "tb/sed_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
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
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sed_shank"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/top/settings.tcl",
  "sdc": [
   "constraints/sed_top_func.sdc"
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