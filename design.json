{
 "top": "cre_top",
 "files": [
  "rtl/cre_pkg.sv",
  "rtl/cre_tables_pkg.sv",
  "rtl/cre_clock_gate.sv",
  "rtl/cre_skid.sv",
  "rtl/cre_state_bank.sv",
  "rtl/cre_log_ram.sv",
  "rtl/cre_bin_queue.sv",
  "rtl/cre_tile_ctrl.sv",
  "rtl/cre_state_lane.sv",
  "rtl/cre_state_loop.sv",
  "rtl/cre_accum.sv",
  "rtl/cre_ctu_log.sv",
  "rtl/cre_totals.sv",
  "rtl/cre_slice_stats.sv",
  "rtl/cre_slice.sv",
  "rtl/cre_sync.sv",
  "rtl/cre_clock_reset.sv",
  "rtl/cre_ingress.sv",
  "rtl/cre_dispatcher.sv",
  "rtl/cre_init_engine.sv",
  "rtl/cre_reduction.sv",
  "rtl/cre_log_merge.sv",
  "rtl/cre_regs.sv",
  "rtl/cre_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.176,
   "target_ns": 1.176
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "cre_tb",
  "files": [
   "tb/cre_tb_pkg.sv",
   "tb/cre_tb_bin_source.sv",
   "tb/cre_tb_axil_master.sv",
   "tb/cre_tb_stream_check.sv",
   "tb/cre_tb_scoreboard.sv",
   "tb/cre_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=shortctu",
   "+test=backpressure",
   "+test=hazards",
   "+test=stalls",
   "+test=sizes",
   "+test=order",
   "+test=candset",
   "+test=counters",
   "+test=reset",
   "+test=regs",
   "+test=logfull"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/cre_model.py",
 "macros": [
  "cre_slice",
  "fakeregfile_128x64",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cre_top/config.mk",
  "sdc": [
   "constraints/cre_top/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_bin_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
