{
  "top": "shader_rf",
  "files": [
    "rtl/rf_secded_encode.sv",
    "rtl/rf_secded_decode.sv",
    "rtl/rf_row_encode.sv",
    "rtl/rf_row_decode.sv",
    "rtl/rf_clock_gate.sv",
    "rtl/rf_bank.sv",
    "rtl/rf_bank_arbiter.sv",
    "rtl/rf_read_request.sv",
    "rtl/rf_issue_stage.sv",
    "rtl/rf_collector.sv",
    "rtl/rf_dispatch.sv",
    "rtl/rf_pred_file.sv",
    "rtl/rf_write_queue.sv",
    "rtl/rf_write_path.sv",
    "rtl/rf_log_queue.sv",
    "rtl/rf_inject.sv",
    "rtl/rf_checkpoint.sv",
    "rtl/rf_warp_status.sv",
    "rtl/rf_error_report.sv",
    "rtl/rf_slice.sv",
    "rtl/rf_sync.sv",
    "rtl/rf_config.sv",
    "rtl/rf_inject_control.sv",
    "rtl/rf_issue_port.sv",
    "rtl/rf_log_ram.sv",
    "rtl/rf_log_control.sv",
    "rtl/rf_rollback.sv",
    "rtl/rf_error_log.sv",
    "rtl/rf_report_send.sv",
    "rtl/rf_report_receive.sv",
    "rtl/shader_rf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "safety_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "safety_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "shader_rf_tb",
    "files": [
      "tb/shader_rf_tb_pkg.sv",
      "tb/shader_rf_tb_slice.sv",
      "tb/shader_rf_tb_safety.sv",
      "tb/shader_rf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=idle",
      "+test=inject_data",
      "+test=inject_parity",
      "+test=reset_core",
      "+test=reset_safety",
      "+test=overflow",
      "+test=hazards",
      "+test=rollback",
      "+test=stream",
      "+test=inject_campaign"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rf_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "rf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shader_rf/config.mk",
    "sdc": [
      "constraints/shader_rf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_cycles_per_100_instr",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Evaluation of Transient Fault Effect in the Register Files of Graphics Processing Units"
    ]
  }
}
