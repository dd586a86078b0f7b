bank_tb.sv
bank_harness.sv
../../../rtl/bank_ingress.sv
../../../rtl/bank_append.sv
../../../rtl/bank_drain.sv
../../../rtl/sram_256x64.sv
../../../rtl/rf_128x64.sv
../../../rtl/rf_32x46.sv
../../../rtl/cg_gate.sv
../../../tb/cells/ICGx1_ASAP7_75t_R.v
../../../tb/macros/fakeram_256x64.v
../../../tb/macros/fakeregfile_128x64.v
../../../tb/macros/fakeregfile_32x46.v
