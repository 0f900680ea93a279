{
 "top": "palmas_smx",
 "files": [
  "rtl/smx_pkg.sv",
  "rtl/smx_arith_pkg.sv",
  "rtl/smx_lane_pkg.sv",
  "rtl/palmas_smx.sv",
  "rtl/smx_apb_regs.sv",
  "rtl/smx_config_sync.sv",
  "rtl/smx_status_sync.sv",
  "rtl/smx_sync.sv",
  "rtl/smx_reset_stretch.sv",
  "rtl/smx_sequencer.sv",
  "rtl/smx_west_stage.sv",
  "rtl/smx_east_stage.sv",
  "rtl/smx_fifo.sv",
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
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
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
  "top": "palmas_smx_tb",
  "files": [
   "tb/palmas_smx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "defines": [
   "SMX_POWER"
  ],
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=backpressure +seed=2",
   "+test=ready_drop",
   "+test=stall_phases",
   "+test=sums",
   "+test=config",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=apb_errors",
   "+test=special_values"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/smx_model.py",
 "macros": [
  "smx_tile"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/palmas_smx_power/config.mk",
  "sdc": [
   "constraints/palmas_smx_func.sdc"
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
