{
 "top": "ldm",
 "files": [
  "rtl/ldm_pkg.sv",
  "rtl/ldm_butterfly.sv",
  "rtl/ldm_clock_gate.sv",
  "rtl/ldm_deinterleave.sv",
  "rtl/ldm_demapper.sv",
  "rtl/ldm_desc_queue.sv",
  "rtl/ldm_gold.sv",
  "rtl/ldm_idft.sv",
  "rtl/ldm_idft_booth.sv",
  "rtl/ldm_idft_drain.sv",
  "rtl/ldm_idft_index.sv",
  "rtl/ldm_idft_partial.sv",
  "rtl/ldm_idft_plan.sv",
  "rtl/ldm_idft_reader.sv",
  "rtl/ldm_idft_writer.sv",
  "rtl/ldm_input_writer.sv",
  "rtl/ldm_regs.sv",
  "rtl/ldm_reset_sync.sv",
  "rtl/ldm_sequencer.sv",
  "rtl/ldm_sram_sb.sv",
  "rtl/ldm_sram_wb.sv",
  "rtl/ldm_sync.sv",
  "rtl/ldm_twiddle.sv",
  "rtl/ldm_weight.sv",
  "rtl/ldm.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "apb_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ldm_tb",
  "files": [
   "tb/ldm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=sizes",
   "+test=codeblocks",
   "+test=slots",
   "+test=backpressure",
   "+test=core_reset_even",
   "+test=core_reset_odd +eq_gap=8",
   "+test=apb_reset_even",
   "+test=apb_reset_odd",
   "+test=reject",
   "+test=ecc",
   "+test=overflow"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/ldm_model.py",
 "macros": [
  "fakeram7_2048x39",
  "fakeram7_256x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/ldm/setup.tcl",
  "sdc": [
   "sdc/ldm_func.sdc"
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