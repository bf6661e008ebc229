{
  "top": "rri_repack",
  "files": [
    "rtl/rri_pkg.sv",
    "rtl/rri_sync.sv",
    "rtl/rri_clock_gate.sv",
    "rtl/rri_sram.sv",
    "rtl/rri_secded_dec.sv",
    "rtl/rri_repack_input.sv",
    "rtl/rri_repack_staging.sv",
    "rtl/rri_repack_port.sv",
    "rtl/rri_repack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ctrl_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rri_tb",
    "files": [
      "rtl/rri_pkg.sv",
      "rtl/rri_sync.sv",
      "rtl/rri_clock_gate.sv",
      "rtl/rri_sram.sv",
      "rtl/rri_secded_dec.sv",
      "rtl/rri_bank_input.sv",
      "rtl/rri_bank_arrival.sv",
      "rtl/rri_bank_scheduler.sv",
      "rtl/rri_bank_column.sv",
      "rtl/rri_bank_readout.sv",
      "rtl/rri_bank.sv",
      "rtl/rri_reset.sv",
      "rtl/rri_dfi_capture.sv",
      "rtl/rri_dfi_encode.sv",
      "rtl/rri_release_merge.sv",
      "rtl/rri_regs.sv",
      "rtl/rri_reg_crossing.sv",
      "rtl/rri_ahb_slave.sv",
      "rtl/rri.sv",
      "tb/rri_sram_fault_pkg.sv",
      "tb/rri_tb_pkg.sv",
      "tb/rri_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_repack",
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=protocol",
      "+test=ecc",
      "+test=credit",
      "+test=directed",
      "+test=reset_ctrl",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rri_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rri_repack_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
