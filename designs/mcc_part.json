{
  "top": "mcc_part",
  "files": [
    "rtl/lib/clock_gate.sv",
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
    "rtl/part/mcc_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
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
    "top": "mcc_part_tb",
    "files": [
      "tests/bench/mcc_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=traffic",
      "+test=stalls",
      "+test=control",
      "+test=solve",
      "+test=shift",
      "+test=bist_fault +mem_fault0=stuck1:g_bank[4]:45:17",
      "+test=bist_fault +mem_fault0=stuck0:g_bank[1]:100:2",
      "+test=bist_fault +mem_fault0=flip:g_bank[6]:100:40:12:9",
      "+test=bist_fault +mem_fault0=force0:g_bank[3]:90:5:20:5",
      "+test=bist_fault +mem_fault0=stuck0:u_result:200:63",
      "+test=bist_fault +mem_fault0=flip:u_result:31:0:230:50"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcc_part/config.mk",
    "sdc": [
      "constraints/mcc_part.func.sdc"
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
