{
  "top": "rsm_top",
  "files": [
    "rtl/common/rsm_clock_gate.sv",
    "rtl/common/rsm_reset_sync.sv",
    "rtl/common/rsm_sram_64x256.sv",
    "rtl/common/rsm_sram_256x64.sv",
    "rtl/common/rsm_rf_64x64.sv",
    "rtl/common/rsm_rf_128x64.sv",
    "rtl/slice/rsm_slice_first_one.sv",
    "rtl/slice/rsm_slice_queue.sv",
    "rtl/slice/rsm_slice_dedup.sv",
    "rtl/slice/rsm_slice_ack.sv",
    "rtl/slice/rsm_slice_coverage.sv",
    "rtl/slice/rsm_slice_window.sv",
    "rtl/slice/rsm_slice_retire.sv",
    "rtl/slice/rsm_slice_regs.sv",
    "rtl/slice/rsm_slice.sv",
    "rtl/top/rsm_top_queue.sv",
    "rtl/top/rsm_top_intake.sv",
    "rtl/top/rsm_top_init.sv",
    "rtl/top/rsm_top_sweeper.sv",
    "rtl/top/rsm_top_ack_merge.sv",
    "rtl/top/rsm_top_cmp_merge.sv",
    "rtl/top/rsm_top_regs.sv",
    "rtl/top/rsm_top_axi.sv",
    "rtl/top/rsm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.96, "target_ns": 0.96},
    {"port": "axi_clk", "period_ns": 1.92, "target_ns": 1.92}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rsm_tb",
    "files": ["tb/rsm_bench_pkg.sv", "tb/rsm_ref_model.sv", "tb/rsm_sender.sv", "tb/rsm_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=loss,expire_rows",
      "+test=expire_race",
      "+test=peer_init,init_base",
      "+test=window,window_spacing,coverage_carry",
      "+test=backpressure,retire_fairness",
      "+test=errors,credit_caps",
      "+test=axi",
      "+test=models,init_reread",
      "+test=workload,init_credit_order,axi_core_reset +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rsm_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64", "rsm_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rsm_top.func.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
