{
 "top": "pwe",
 "files": [
  "rtl/pwe_pkg.sv",
  "rtl/pwe.sv",
  "rtl/pwe_capture.sv",
  "rtl/pwe_cestore.sv",
  "rtl/pwe_clkctl.sv",
  "rtl/pwe_clock_gate.sv",
  "rtl/pwe_clock_mux.sv",
  "rtl/pwe_estimator.sv",
  "rtl/pwe_fft.sv",
  "rtl/pwe_fft_booth.sv",
  "rtl/pwe_fft_delay.sv",
  "rtl/pwe_fft_mult.sv",
  "rtl/pwe_fft_shift.sv",
  "rtl/pwe_fft_stage.sv",
  "rtl/pwe_fft_twiddle.sv",
  "rtl/pwe_handoff.sv",
  "rtl/pwe_lane.sv",
  "rtl/pwe_lane_multiply.sv",
  "rtl/pwe_refgen.sv",
  "rtl/pwe_regs.sv",
  "rtl/pwe_reset_sync.sv",
  "rtl/pwe_ring.sv",
  "rtl/pwe_rotator.sv",
  "rtl/pwe_sequencer.sv",
  "rtl/pwe_solver.sv",
  "rtl/pwe_sram_rf.sv",
  "rtl/pwe_sram_sp.sv",
  "rtl/pwe_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.70922,
   "target_ns": 0.70922
  },
  {
   "port": "clk_rx",
   "period_ns": 32.5521,
   "target_ns": 32.5521
  },
  {
   "port": "clk_dmd",
   "period_ns": 1.01726,
   "target_ns": 1.01726
  },
  {
   "port": "clk_scan",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_rx_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_dmd_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "pwe_tb",
  "files": [
   "sim/fakeram_256x128.sv",
   "sim/fakeram_256x64.sv",
   "sim/fakeregfile_128x64.sv",
   "sim/fakeregfile_64x64.sv",
   "sim/asap7_cells.sv",
   "tb/pwe_tb_link.sv",
   "tb/pwe_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=long_prefix",
   "+test=sparse",
   "+test=two_path",
   "+test=margins",
   "+test=errors",
   "+test=axi",
   "+test=backpressure",
   "+test=resets",
   "+test=power_on",
   "+test=reset_isolation",
   "+test=reset_crossing"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/engine.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_warmup_ns",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
