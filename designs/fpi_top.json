{
  "top": "fpi_top",
  "files": [
    "rtl/common/fpi_pkg.sv",
    "rtl/common/fpi_clock_gate.sv",
    "rtl/common/fpi_reset_sync.sv",
    "rtl/common/fpi_sram_256x32.sv",
    "rtl/common/fpi_sram_256x64.sv",
    "rtl/common/fpi_sync.sv",
    "rtl/slice/fpi_slice.sv",
    "rtl/slice/fpi_slice_compare.sv",
    "rtl/slice/fpi_slice_fill.sv",
    "rtl/slice/fpi_slice_issue.sv",
    "rtl/slice/fpi_slice_miss.sv",
    "rtl/slice/fpi_slice_read.sv",
    "rtl/slice/fpi_slice_response.sv",
    "rtl/slice/fpi_slice_tracker.sv",
    "rtl/slice/fpi_slice_walk.sv",
    "rtl/slice/fpi_slice_write_queue.sv",
    "rtl/slice/fpi_token_stage.sv",
    "rtl/top/fpi_apb_interface.sv",
    "rtl/top/fpi_distribution.sv",
    "rtl/top/fpi_first_one.sv",
    "rtl/top/fpi_hold_buffer.sv",
    "rtl/top/fpi_ingress.sv",
    "rtl/top/fpi_lock_table.sv",
    "rtl/top/fpi_memory_unit.sv",
    "rtl/top/fpi_notice_arbiter.sv",
    "rtl/top/fpi_registers.sv",
    "rtl/top/fpi_request_queue.sv",
    "rtl/top/fpi_request_row.sv",
    "rtl/top/fpi_reset_test.sv",
    "rtl/top/fpi_response_merge.sv",
    "rtl/top/fpi_response_queue.sv",
    "rtl/top/fpi_round_robin.sv",
    "rtl/top/fpi_steering.sv",
    "rtl/top/fpi_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fpi_top_tb",
    "files": [
      "tb/fpi_tb_pkg.sv",
      "tb/fpi_memory_model.sv",
      "tb/fpi_scan_enable_check.sv",
      "tb/fpi_top_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=directed_order +seed=1",
      "+test=directed_hold +seed=2",
      "+test=directed_miss +seed=3",
      "+test=directed_epoch +seed=4",
      "+test=directed_flush +seed=5",
      "+test=directed_resets +seed=6",
      "+test=directed_apb +seed=7",
      "+test=random_backpressure +seed=8",
      "+test=random_backpressure +seed=9",
      "+test=workload +seed=10",
      "+test=workload_inserts +seed=11",
      "+test=uncontended +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fpi_slice"],
  "platform": "asap7",
  "flow": null,
  "goal": {"figure": "requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
