{
 "top": "cinclodes_fec",
 "files": [
  "build/eco2/src/rtl/common/fec_clock_gate.v",
  "build/eco2/src/rtl/common/fec_ram_128x64.v",
  "build/eco2/src/rtl/common/fec_ram_64x64.v",
  "build/eco2/src/rtl/common/fec_reset_synchronizer.v",
  "build/eco2/src/rtl/common/fec_synchronizer.v",
  "build/eco2/src/rtl/partition/fec_chien_forney.v",
  "build/eco2/src/rtl/partition/fec_decoder.v",
  "build/eco2/src/rtl/partition/fec_decoder_control.v",
  "build/eco2/src/rtl/partition/fec_memory_bist.v",
  "build/eco2/src/rtl/partition/fec_solver.v",
  "build/eco2/src/rtl/partition/fec_symbol_buffer.v",
  "build/eco2/src/rtl/partition/fec_syndrome.v",
  "build/eco2/src/rtl/top/cinclodes_fec.v",
  "build/eco2/src/rtl/top/flit_assembler.v",
  "build/eco2/src/rtl/top/lane_align.v",
  "build/eco2/src/rtl/top/lane_crossbar.v",
  "build/eco2/src/rtl/top/lane_deskew.v",
  "build/eco2/src/rtl/top/lane_health.v",
  "build/eco2/src/rtl/top/lane_map.v",
  "build/eco2/src/rtl/top/memory_bist.v",
  "build/eco2/src/rtl/top/register_ring.v"
 ],
 "inc": [
  "build/eco2/src/rtl/partition"
 ],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "ring_clk",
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
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cinclodes_fec_tb",
  "files": [
   "build/eco2/src/tb/cinclodes_fec_tb_code.sv",
   "build/eco2/src/tb/cinclodes_fec_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco2/src/tests/cases"
  ],
  "seconds": 40,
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
 "model": "build/eco2/src/model/stream.py",
 "macros": [
  "fakeregfile_64x64",
  "fakeregfile_128x64",
  "fec_decoder"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cinclodes_fec_eco2/setup.tcl",
  "sdc": [
   "constraints/cinclodes_fec.sdc"
  ]
 },
 "goal": {
  "figure": "bench_codeword_interval_cycles",
  "claimed": 17
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}