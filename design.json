{
 "top": "fde_slice",
 "files": [
  "rtl/fde_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_sp.sv",
  "rtl/sram_dly.sv",
  "rtl/reset_tree.sv",
  "rtl/fde_input.sv",
  "rtl/fde_config.sv",
  "rtl/fde_sched.sv",
  "rtl/fde_fft_regdelay.sv",
  "rtl/fde_fft_csa.sv",
  "rtl/fde_fft_w16.sv",
  "rtl/fde_fft_w256.sv",
  "rtl/fde_fft_rank.sv",
  "rtl/fde_fft.sv",
  "rtl/fde_store.sv",
  "rtl/fde_fdstage_cmac.sv",
  "rtl/fde_fdstage.sv",
  "rtl/fde_slicer.sv",
  "rtl/fde_phase_corr.sv",
  "rtl/fde_cordic.sv",
  "rtl/fde_wiener.sv",
  "rtl/fde_phase_cfg.sv",
  "rtl/fde_phase.sv",
  "rtl/fde_output.sv",
  "rtl/fde_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "fde_slice_tb",
  "files": [
   "tb/fde_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=half_load",
   "+test=idle",
   "+test=config_change",
   "+test=phase_offset",
   "+test=reset",
   "+test=discards",
   "+test=constellations",
   "+test=corners",
   "+test=side_taps",
   "+test=reset_one_edge",
   "+test=reset_one_edge +verilator+rand+reset+2 +verilator+seed+98"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/fde_model.py",
 "macros": [
  "fakeram7_256x32",
  "fakeregfile_128x64"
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
  "figure": "bench_latency_cycles",
  "claimed": 1649
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Low-area 256-point FFT with CSD multipliers and common sub-expression sharing (Radix-4^2), Journal of the Korea Academia-Industrial cooperation Society, 2011"
  ]
 }
}