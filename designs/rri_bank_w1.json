{
  "top": "rri_bank",
  "files": [
    "build/w1/src/rtl/rri_pkg.sv",
    "build/w1/src/rtl/rri_sync.sv",
    "build/w1/src/rtl/rri_clock_gate.sv",
    "build/w1/src/rtl/rri_sram.sv",
    "build/w1/src/rtl/rri_secded_dec.sv",
    "build/w1/src/rtl/rri_bank_input.sv",
    "build/w1/src/rtl/rri_bank_arrival.sv",
    "build/w1/src/rtl/rri_bank_scheduler.sv",
    "build/w1/src/rtl/rri_bank_column.sv",
    "build/w1/src/rtl/rri_bank_readout.sv",
    "build/w1/src/rtl/rri_bank.sv"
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
      "build/w1/src/rtl/rri_pkg.sv",
      "build/w1/src/rtl/rri_sync.sv",
      "build/w1/src/rtl/rri_clock_gate.sv",
      "build/w1/src/rtl/rri_sram.sv",
      "build/w1/src/rtl/rri_secded_dec.sv",
      "build/w1/src/rtl/rri_repack_input.sv",
      "build/w1/src/rtl/rri_repack_staging.sv",
      "build/w1/src/rtl/rri_repack_port.sv",
      "build/w1/src/rtl/rri_repack.sv",
      "build/w1/src/rtl/rri_reset.sv",
      "build/w1/src/rtl/rri_dfi_capture.sv",
      "build/w1/src/rtl/rri_dfi_encode.sv",
      "build/w1/src/rtl/rri_release_merge.sv",
      "build/w1/src/rtl/rri_regs.sv",
      "build/w1/src/rtl/rri_reg_crossing.sv",
      "build/w1/src/rtl/rri_ahb_slave.sv",
      "build/w1/src/rtl/rri.sv",
      "build/w1/src/tb/rri_sram_fault_pkg.sv",
      "build/w1/src/tb/rri_tb_pkg.sv",
      "build/w1/src/tb/rri_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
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
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rri_bank_func.sdc"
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
