{
 "top": "smx_tile",
 "files": [
  "rtl/smx_pkg.sv",
  "rtl/smx_arith_pkg.sv",
  "rtl/smx_lane_pkg.sv",
  "rtl/smx_tile.sv",
  "rtl/smx_tile_control.sv",
  "rtl/smx_clock_gate.sv",
  "rtl/smx_lane.sv",
  "rtl/smx_scale_convert.sv",
  "rtl/smx_tanh.sv",
  "rtl/smx_reciprocal.sv",
  "rtl/smx_cap_round.sv",
  "rtl/smx_block_store.sv",
  "rtl/smx_exp_fp8.sv",
  "rtl/smx_rescale.sv",
  "rtl/smx_row_sum.sv",
  "rtl/smx_fp32_pack.sv",
  "rtl/smx_shift_round.sv"
 ],
 "inc": [],
 "defines": [
  "SMX_POWER"
 ],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_in",
  "active": "high",
  "sync": true
 },
 "bench": {
  "top": "smx_tile_tb",
  "files": [
   "tests/tile_bench/smx_tile_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/tile"
  ],
  "defines": [
   "SMX_POWER"
  ],
  "plusargs": [
   "+test=workload",
   "+test=steady",
   "+test=stalled",
   "+test=random",
   "+test=stall_phases",
   "+test=special_values",
   "+test=config",
   "+test=sums",
   "+test=reset"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/smx_model.py",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "flow/smx_tile_power/config.mk",
  "sdc": [
   "constraints/smx_tile_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "Dise\u00f1o de una arquitectura eficiente para la Transformada Discreta del Coseno (DCT) en un dispositivo FPGA, chapter 3"
  ]
 }
}
