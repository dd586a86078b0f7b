xbar_tb.sv
../../../rtl/xbar.sv
../../../rtl/xbar_input_fifo.sv
../../../rtl/xbar_arbiter.sv
../../../rtl/gated_fifo.sv
../../../rtl/cg_gate.sv
../../../tb/cells/ICGx1_ASAP7_75t_R.v
