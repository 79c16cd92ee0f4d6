{
 "top": "fec_decoder",
 "files": [
  "rtl/common/fec_clock_gate.v",
  "rtl/common/fec_ram_128x64.v",
  "rtl/common/fec_reset_synchronizer.v",
  "rtl/common/fec_synchronizer.v",
  "rtl/partition/fec_chien_forney.v",
  "rtl/partition/fec_decoder.v",
  "rtl/partition/fec_decoder_control.v",
  "rtl/partition/fec_memory_bist.v",
  "rtl/partition/fec_solver.v",
  "rtl/partition/fec_symbol_buffer.v",
  "rtl/partition/fec_syndrome.v"
 ],
 "inc": [
  "rtl/partition"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "cinclodes_fec_tb",
  "files": [
   "rtl/common/fec_ram_64x64.v",
   "rtl/top/cinclodes_fec.v",
   "rtl/top/flit_assembler.v",
   "rtl/top/lane_align.v",
   "rtl/top/lane_crossbar.v",
   "rtl/top/lane_deskew.v",
   "rtl/top/lane_health.v",
   "rtl/top/lane_map.v",
   "rtl/top/memory_bist.v",
   "rtl/top/register_ring.v",
   "tb/cinclodes_fec_tb_code.sv",
   "tb/cinclodes_fec_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_decoder0",
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=degraded",
   "+test=three_lanes",
   "+test=line_rate",
   "+test=retire",
   "+test=skew",
   "+test=uncorrectable",
   "+test=resets",
   "+test=ring",
   "+test=mbist +ram_fault=128 +fault_path=u_decoder0,u_decoder1,u_decoder2,u_decoder3 +fault_from_ns=1100 +fault_step_ns=3000",
   "+test=mbist_fault +ram_fault=64"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/rs544.py",
 "macros": [
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/fec_decoder/setup.tcl",
  "sdc": [
   "constraints/fec_decoder.sdc"
  ]
 },
 "goal": {
  "figure": "bench_latency_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}