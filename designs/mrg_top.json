{
 "top": "mrg_top",
 "files": [
  "rtl/common/mrg_pkg.sv",
  "rtl/common/mrg_clock_gate.sv",
  "rtl/common/mrg_sync.sv",
  "rtl/common/mrg_reset_sync.sv",
  "rtl/common/mrg_rf_128x64.sv",
  "rtl/common/mrg_ram_256x64.sv",
  "rtl/common/mrg_ram_2048x39.sv",
  "rtl/common/mrg_merge_node.sv",
  "rtl/common/mrg_ring_node.sv",
  "rtl/slice/mrg_lane_rx.sv",
  "rtl/slice/mrg_slice_watermark.sv",
  "rtl/slice/mrg_dup_filter.sv",
  "rtl/slice/mrg_slice_queue.sv",
  "rtl/slice/mrg_slice_out.sv",
  "rtl/slice/mrg_slice_regs.sv",
  "rtl/slice/mrg_slice.sv",
  "rtl/top/mrg_link_rx.sv",
  "rtl/top/mrg_overlap_filter.sv",
  "rtl/top/mrg_secded_encode.sv",
  "rtl/top/mrg_secded_decode.sv",
  "rtl/top/mrg_rule_check.sv",
  "rtl/top/mrg_result_queue.sv",
  "rtl/top/mrg_top_regs.sv",
  "rtl/top/mrg_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mrg_top_tb",
  "files": [
   "tb/macros/fakeregfile_128x64.v",
   "tb/macros/fakeram_256x64.v",
   "tb/macros/fakeram7_2048x39.v",
   "tb/mrg_ref_model.sv",
   "tb/mrg_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=latency",
   "+test=flow",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=random +seed=3",
   "+test=rules",
   "+test=resets +seed=1",
   "+test=resets +seed=2",
   "+test=ring",
   "+test=wrap"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": null,
 "macros": [
  "mrg_slice",
  "fakeregfile_128x64",
  "fakeram_256x64",
  "fakeram7_2048x39"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/mrg_top/config.mk",
  "sdc": [
   "constraints/mrg_top_func.sdc"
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