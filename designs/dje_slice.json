{
 "top": "dje_slice",
 "files": [
  "rtl/dje_sram_64x64_2p.sv",
  "rtl/dje_sram_256x128.sv",
  "rtl/dje_clock_gate.sv",
  "rtl/dje_hash.sv",
  "rtl/dje_hit.sv",
  "rtl/dje_replay.sv",
  "rtl/dje_miss.sv",
  "rtl/dje_issue.sv",
  "rtl/dje_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0869,
   "target_ns": 1.0869
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "dje_tb",
  "files": [
   "rtl/dje_sram_256x256.sv",
   "rtl/dje_sync.sv",
   "rtl/dje_reset_sync.sv",
   "rtl/dje_probe_in.sv",
   "rtl/dje_dispatch.sv",
   "rtl/dje_lookup.sv",
   "rtl/dje_merge.sv",
   "rtl/dje_dict_load.sv",
   "rtl/dje_regs.sv",
   "rtl/dje_cdc.sv",
   "rtl/malaga_dje.sv",
   "tb/dje_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 25,
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload",
   "+test=streams",
   "+test=repeat",
   "+test=fill_timing",
   "+test=miss_flood",
   "+test=big_dictionary +verilator+rand+reset+2 +verilator+seed+3",
   "+test=backpressure",
   "+test=mode +verilator+rand+reset+2 +verilator+seed+5",
   "+test=registers",
   "+test=reset_clk +verilator+rand+reset+2 +verilator+seed+7",
   "+test=reset_hclk",
   "+test=admission"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/dje_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dje_slice/config.mk",
  "sdc": [
   "constraints/dje_slice.sdc"
  ]
 },
 "goal": {
  "figure": "bench_spread_hits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}