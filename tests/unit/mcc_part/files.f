tb/cells/kit_cells.sv
rtl/models/fakeregfile_128x64.sv
rtl/models/fakeram_256x64.sv
rtl/lib/clock_gate.sv
rtl/lib/bank_ram.sv
rtl/lib/result_ram.sv
rtl/part/sample_fifo.sv
rtl/part/context_store.sv
rtl/part/pair_decoder.sv
rtl/part/lane_crossbar.sv
rtl/part/bank_queue.sv
rtl/part/bank_pipeline.sv
rtl/part/readback.sv
rtl/part/memory_bist.sv
rtl/lib/ratio_unit.sv
rtl/part/complex_multiplier.sv
rtl/part/als_solver.sv
rtl/part/mcc_part.sv
tests/unit/mcc_part/tb_mcc_part.sv
