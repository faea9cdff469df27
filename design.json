{
 "top": "garble_resolver",
 "files": [
  "rtl/synchronizer.sv",
  "rtl/reset_synchronizer.sv",
  "rtl/reset_repeater.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x48.sv",
  "rtl/sram_64x64.sv",
  "rtl/event_pipeline.sv",
  "rtl/sample_ingest.sv",
  "rtl/envelope_detector.sv",
  "rtl/signature_builder.sv",
  "rtl/pulse_list.sv",
  "rtl/log2_table.sv",
  "rtl/leading_one_normalizer.sv",
  "rtl/issue_unit.sv",
  "rtl/comparator_lane.sv",
  "rtl/assignment_unit.sv",
  "rtl/cluster_engine.sv",
  "rtl/attribute_store.sv",
  "rtl/bracket_decoder.sv",
  "rtl/reply_output.sv",
  "rtl/core_counters.sv",
  "rtl/apb_registers.sv",
  "rtl/garble_resolver.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 6.25,
   "target_ns": 6.25
  },
  {
   "port": "pclk",
   "period_ns": 20,
   "target_ns": 20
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
  "top": "tb_garble_resolver",
  "files": [
   "tb/tb_garble_resolver.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 10,
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_apb",
   "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
   "+test=backpressure",
   "+test=ring_full",
   "+test=aging",
   "+test=overlap",
   "+test=stream_errors",
   "+test=config_change",
   "+test=codes",
   "+test=corner_values"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/grs_model",
 "macros": [
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": null,
  "sdc": [
   "constraints/func.sdc"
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
