{
 "top": "kite_fe",
 "files": [
  "rtl/pkg/kite_pkg.sv",
  "rtl/common/kite_clock_gate.sv",
  "rtl/common/kite_reset_sync.sv",
  "rtl/common/kite_sram_128x64.sv",
  "rtl/common/kite_sram_32x46.sv",
  "rtl/common/kite_sram_64x64.sv",
  "rtl/common/kite_sync.sv",
  "rtl/fe/kite_fe.sv",
  "rtl/fe/kite_fe_address.sv",
  "rtl/fe/kite_fe_allocate.sv",
  "rtl/fe/kite_fe_axi_hold.sv",
  "rtl/fe/kite_fe_carry_save.sv",
  "rtl/fe/kite_fe_compress.sv",
  "rtl/fe/kite_fe_credit_return.sv",
  "rtl/fe/kite_fe_deliver.sv",
  "rtl/fe/kite_fe_encode.sv",
  "rtl/fe/kite_fe_evict_table.sv",
  "rtl/fe/kite_fe_fill_table.sv",
  "rtl/fe/kite_fe_first_set.sv",
  "rtl/fe/kite_fe_key_match.sv",
  "rtl/fe/kite_fe_line_buffer.sv",
  "rtl/fe/kite_fe_prefix_or.sv",
  "rtl/fe/kite_fe_queue.sv",
  "rtl/fe/kite_fe_read_issue.sv",
  "rtl/fe/kite_fe_release.sv",
  "rtl/fe/kite_fe_round_robin.sv",
  "rtl/fe/kite_fe_slice_link.sv",
  "rtl/fe/kite_fe_surface.sv",
  "rtl/fe/kite_fe_write_issue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "kite_zc_tb",
  "files": [
   "rtl/zs/kite_zs_pkg.sv",
   "rtl/zs/kite_zs.sv",
   "rtl/zs/kite_zs_config.sv",
   "rtl/zs/kite_zs_credit_count.sv",
   "rtl/zs/kite_zs_credit_return.sv",
   "rtl/zs/kite_zs_evict.sv",
   "rtl/zs/kite_zs_fifo.sv",
   "rtl/zs/kite_zs_fill.sv",
   "rtl/zs/kite_zs_flush.sv",
   "rtl/zs/kite_zs_input.sv",
   "rtl/zs/kite_zs_lanes.sv",
   "rtl/zs/kite_zs_pipe.sv",
   "rtl/zs/kite_zs_result.sv",
   "rtl/zs/kite_zs_tag.sv",
   "rtl/zs/kite_zs_victim.sv",
   "rtl/zc/kite_zc.sv",
   "rtl/zc/kite_zc_apb.sv",
   "rtl/zc/kite_zc_arbiter.sv",
   "rtl/zc/kite_zc_crossbar_port.sv",
   "rtl/zc/kite_zc_flush.sv",
   "rtl/zc/kite_zc_input.sv",
   "rtl/zc/kite_zc_mask_port.sv",
   "rtl/zc/kite_zc_regs.sv",
   "rtl/zc/kite_zc_result_queue.sv",
   "tb/kite_tb_pkg.sv",
   "tb/kite_tb_raster.sv",
   "tb/kite_tb_blend.sv",
   "tb/kite_tb_l2.sv",
   "tb/kite_tb_apb.sv",
   "tb/kite_zc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 12,
  "instance": "dut.u_fe",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=random_a +seed=2",
   "+test=random_b +seed=3",
   "+test=slots +seed=4",
   "+test=hazards +seed=5",
   "+test=functions +seed=6",
   "+test=flush +seed=7",
   "+test=core_reset +seed=8",
   "+test=apb_reset +seed=9",
   "+test=axi_error +seed=10"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/kite_model.py",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_32x46",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/kite_fe/config.mk",
  "sdc": [
   "constraints/kite_fe_func.sdc",
   "constraints/kite_fe_shift.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
