tb/fde_slice_tb.sv
