{
  "top": "gje_top",
  "files": [
    "rtl/gje_pkg.sv",
    "rtl/gje_clock_gate.sv",
    "rtl/gje_data_register.sv",
    "rtl/gje_fifo.sv",
    "rtl/gje_reset_pipe.sv",
    "rtl/gje_sram_rf64x64.sv",
    "rtl/gje_sram_rf128x64.sv",
    "rtl/gje_sram_ram256x128.sv",
    "rtl/gje_slice_operand.sv",
    "rtl/gje_slice_merge.sv",
    "rtl/gje_slice_fifo.sv",
    "rtl/gje_slice_queue.sv",
    "rtl/gje_slice.sv",
    "rtl/gje_combine.sv",
    "rtl/gje_bank_column.sv",
    "rtl/gje_bank.sv",
    "rtl/gje_input_stage.sv",
    "rtl/gje_phase_control.sv",
    "rtl/gje_xbar_matcher.sv",
    "rtl/gje_north_band.sv",
    "rtl/gje_drain_timer.sv",
    "rtl/gje_south_band.sv",
    "rtl/gje_output_arbiter.sv",
    "rtl/gje_output_stage.sv",
    "rtl/gje_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gje_tb",
    "files": [
      "tb/gje_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_bank +then=miss_spread",
      "+test=all_miss +then=store_reuse",
      "+test=forwarding +ready=random +seed=4",
      "+test=overflow",
      "+test=build +ready=random +seed=6",
      "+test=phases +ready=stretch +seed=7",
      "+test=random_a +ready=random +seed=8",
      "+test=random_b +ready=mixed +seed=9",
      "+test=nulls +ready=random +seed=10",
      "+test=reset +ready=random +seed=11",
      "+test=reset +ready=stretch +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gje_model.py",
  "macros": [
    "gje_combine",
    "gje_bank",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common/settings.tcl",
    "sdc": [
      "constraints/gje_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tuples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
