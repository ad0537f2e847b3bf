+incdir+tb
tb/cells/kit_cells.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeregfile_128x64.sv
-y rtl/lib
-y rtl/part
-y rtl/top
+libext+.sv
rtl/top/ammonite_mcc.sv
tb/frontend_model.sv
tb/ammonite_mcc_tb.sv
