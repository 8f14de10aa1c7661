{
 "top": "fhgw",
 "files": [
  "rtl/fhgw.sv",
  "rtl/fhgw_apb_bridge.sv",
  "rtl/fhgw_apb_hop.sv",
  "rtl/fhgw_clock_gate.sv",
  "rtl/fhgw_complex_multiplier.sv",
  "rtl/fhgw_egress.sv",
  "rtl/fhgw_expander.sv",
  "rtl/fhgw_ifft.sv",
  "rtl/fhgw_ifft_butterfly.sv",
  "rtl/fhgw_ifft_counter.sv",
  "rtl/fhgw_ifft_delay.sv",
  "rtl/fhgw_ifft_delay_memory.sv",
  "rtl/fhgw_ifft_rotator.sv",
  "rtl/fhgw_ifft_stage.sv",
  "rtl/fhgw_ifft_twiddle.sv",
  "rtl/fhgw_ingress.sv",
  "rtl/fhgw_regs.sv",
  "rtl/fhgw_reset_sync.sv",
  "rtl/fhgw_scheduler.sv",
  "rtl/fhgw_sram_2048x39.sv",
  "rtl/fhgw_sram_256x256.sv",
  "rtl/fhgw_sram_64x256.sv",
  "rtl/fhgw_symbol_buffer.sv",
  "rtl/fhgw_sync.sv",
  "rtl/fhgw_tie.sv",
  "rtl/fhgw_timing_hop.sv",
  "rtl/fhgw_twiddle_rom_1024.sv",
  "rtl/fhgw_twiddle_rom_16.sv",
  "rtl/fhgw_twiddle_rom_2048.sv",
  "rtl/fhgw_twiddle_rom_256.sv",
  "rtl/fhgw_twiddle_rom_64.sv",
  "rtl/fhgw_weight_buffer.sv",
  "rtl/fhgw_weight_loader.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "pclk",
   "period_ns": 8.0,
   "target_ns": 8.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "fhgw_tb",
  "files": [
   "tb/models/fakeram7_2048x39.v",
   "tb/models/fakeram7_256x256.v",
   "tb/models/fakeram7_64x256.v",
   "tb/fhgw_tb_neighbour.sv",
   "tb/fhgw_tb_stream.sv",
   "tb/fhgw_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ready",
   "+test=errors",
   "+test=handover",
   "+test=stall",
   "+test=reset_core",
   "+test=apb",
   "+test=reset_apb +verilator+rand+reset+2",
   "+test=reset_ready"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/fhgw_model.py",
 "macros": [
  "fakeram7_2048x39",
  "fakeram7_256x256",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/fhgw_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
