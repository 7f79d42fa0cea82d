{
 "top": "mrg_slice",
 "files": [
  "rtl/common/mrg_pkg.sv",
  "rtl/common/mrg_clock_gate.sv",
  "rtl/common/mrg_sync.sv",
  "rtl/common/mrg_reset_sync.sv",
  "rtl/common/mrg_rf_128x64.sv",
  "rtl/common/mrg_merge_node.sv",
  "rtl/common/mrg_ring_node.sv",
  "rtl/slice/mrg_lane_rx.sv",
  "rtl/slice/mrg_slice_watermark.sv",
  "rtl/slice/mrg_dup_filter.sv",
  "rtl/slice/mrg_slice_queue.sv",
  "rtl/slice/mrg_slice_out.sv",
  "rtl/slice/mrg_slice_regs.sv",
  "rtl/slice/mrg_slice.sv"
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
  "top": "mrg_slice_tb",
  "files": [
   "tb/macros/fakeregfile_128x64.v",
   "tb/mrg_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 20,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=lane_rate +seed=2",
   "+test=latency +seed=3",
   "+test=parity +seed=4",
   "+test=core_reset +seed=5",
   "+test=ring_reset +seed=6",
   "+test=dup_wrap +seed=7",
   "+test=registers +seed=8",
   "+test=idle +seed=9",
   "+test=random +seed=10",
   "+test=random +seed=11"
  ]
 },
 "spec": "doc/specification.rst",
 "model": null,
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/mrg_slice/config.mk",
  "sdc": [
   "constraints/mrg_slice_func.sdc"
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