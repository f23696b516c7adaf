{
 "top": "ppc_partition",
 "files": [
  "rtl/ppc_partition.v",
  "rtl/ppc_clock_gate.v",
  "rtl/ppc_part_banks.v",
  "rtl/ppc_part_basecall.v",
  "rtl/ppc_part_coef.v",
  "rtl/ppc_part_crosstalk.v",
  "rtl/ppc_part_drain_tx.v",
  "rtl/ppc_part_link_rx.v",
  "rtl/ppc_part_phasing.v",
  "build/eco/src/rtl/ppc_part_record.v",
  "rtl/ppc_part_sequencer.v",
  "rtl/ppc_reset_sync.v",
  "rtl/ppc_sram_256x64.v",
  "rtl/ppc_sync.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 7.14,
   "target_ns": 7.14
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "nazca_ppc_tb",
  "files": [
   "build/bench/nazca_ppc.v",
   "rtl/ppc_top_accumulator.v",
   "rtl/ppc_top_bridge_core.v",
   "rtl/ppc_top_bridge_reg.v",
   "rtl/ppc_top_call.v",
   "rtl/ppc_top_coef.v",
   "rtl/ppc_top_drain.v",
   "rtl/ppc_top_estimator.v",
   "rtl/ppc_top_fifo.v",
   "rtl/ppc_top_intake.v",
   "rtl/ppc_top_link.v",
   "rtl/ppc_top_load.v",
   "rtl/ppc_top_merge_stage.v",
   "rtl/ppc_top_product.v",
   "rtl/ppc_top_regs.v",
   "rtl/ppc_top_solver.v",
   "build/eco/src/tb/nazca_ppc_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 9,
  "instance": "dut.u_part0",
  "plusargs": [
   "+case=workload +workload",
   "+case=smoke",
   "+case=index_errors",
   "+case=estimator",
   "+case=apply_cancel",
   "+case=reset_core",
   "+case=reset_reg",
   "+reset_sweep=all",
   "+case=workload +dma_delay=40 +dma_burst=30 +drain_stall=25 +seed=2",
   "+case=workload +in_gap=20 +call_stall=25 +seed=3",
   "+case=index_errors +in_gap=15 +dma_delay=20 +dma_burst=30 +seed=4",
   "+case=reset_core +in_gap=15 +dma_burst=30 +drain_stall=30 +call_stall=30 +seed=5"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/src/model/ppc_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/ppc_partition_func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
