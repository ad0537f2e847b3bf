{
  "top": "ammonite_mcc",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/bank_ram.sv",
    "rtl/lib/result_ram.sv",
    "rtl/lib/ratio_unit.sv",
    "rtl/part/als_solver.sv",
    "rtl/part/bank_pipeline.sv",
    "rtl/part/bank_queue.sv",
    "rtl/part/complex_multiplier.sv",
    "rtl/part/context_store.sv",
    "rtl/part/lane_crossbar.sv",
    "rtl/part/memory_bist.sv",
    "rtl/part/pair_decoder.sv",
    "rtl/part/readback.sv",
    "rtl/part/sample_fifo.sv",
    "rtl/part/mcc_part.sv",
    "rtl/top/apb_regfile.sv",
    "rtl/top/coefficient_convert.sv",
    "rtl/top/coefficient_engine.sv",
    "rtl/top/coefficient_stream.sv",
    "rtl/top/column_clock.sv",
    "rtl/top/config_crossing.sv",
    "rtl/top/config_register.sv",
    "rtl/top/delay_line.sv",
    "rtl/top/ingress.sv",
    "rtl/top/pilot_sequencer.sv",
    "rtl/top/tap_controller.sv",
    "rtl/top/test_control.sv",
    "rtl/top/ammonite_mcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ammonite_mcc_tb",
    "files": [
      "tb/frontend_model.sv",
      "tb/ammonite_mcc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=single",
      "+test=readback_stall,readback_stream",
      "+test=back_to_back",
      "+test=resets",
      "+test=reset_all +verilator+rand+reset+2",
      "+test=tap +mem_fault0=stuck1:u_part0.g_bank[4]:45:17 +mem_fault1=flip:u_part3.g_bank[6]:100:40:12:9 +mem_fault2=stuck0:u_part5.u_result:200:63 +mem_fault3=force1:u_part6.u_result:31:0:230:50",
      "+test=mbist,tap_update",
      "+test=shift",
      "+test=stray_symbol,early_symbol",
      "+test=illegal_config",
      "+test=solve_readback"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "mcc_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ammonite_mcc/config.mk",
    "sdc": [
      "constraints/ammonite_mcc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
