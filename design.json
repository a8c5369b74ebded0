{
 "top": "tumen_btp",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_256x64.sv",
  "rtl/rf_64x64.sv",
  "rtl/rf_32x46.sv",
  "rtl/lane_rx.sv",
  "rtl/elastic_buffer.sv",
  "rtl/deskew.sv",
  "rtl/core_ctrl.sv",
  "rtl/golay_corr.sv",
  "rtl/combiner.sv",
  "rtl/history.sv",
  "rtl/peak.sv",
  "rtl/interp_divider.sv",
  "rtl/cordic_phase.sv",
  "rtl/tracker.sv",
  "rtl/report.sv",
  "rtl/core_pipe.sv",
  "rtl/core_csr.sv",
  "rtl/ahb_regs.sv",
  "rtl/tumen_btp.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "hclk",
   "period_ns": 2.0,
   "target_ns": 2.0
  },
  {
   "port": "lane_clk0",
   "period_ns": 4.54545,
   "target_ns": 4.54545
  },
  {
   "port": "lane_clk1",
   "period_ns": 4.54545,
   "target_ns": 4.54545
  },
  {
   "port": "lane_clk2",
   "period_ns": 4.54545,
   "target_ns": 4.54545
  },
  {
   "port": "lane_clk3",
   "period_ns": 4.54545,
   "target_ns": 4.54545
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ahb_hresetn",
   "active": "low",
   "sync": true
  },
  {
   "port": "lane_rst_n0",
   "active": "low",
   "sync": true
  },
  {
   "port": "lane_rst_n1",
   "active": "low",
   "sync": true
  },
  {
   "port": "lane_rst_n2",
   "active": "low",
   "sync": true
  },
  {
   "port": "lane_rst_n3",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "tumen_btp_tb",
  "files": [
   "tb/tumen_btp_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 6,
  "plusargs": [
   "+test=workload +seed=1",
   "+test=saturate +seed=2",
   "+test=skew +seed=3",
   "+test=backpressure +seed=4",
   "+test=strobes +seed=5",
   "+test=lockloss +seed=6",
   "+test=lane_reset +seed=7",
   "+test=core_reset +seed=8",
   "+test=ahb_reset +seed=9",
   "+test=all_resets +seed=10",
   "+test=single_path +seed=11",
   "+test=config +seed=12"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/tumen_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeregfile_64x64",
  "fakeregfile_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": 2.0
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
