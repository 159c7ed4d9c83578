../../../tb/cells/ICGx1_ASAP7_75t_L.v
../../../rtl/csu_fp_pkg.sv
../../../rtl/csu_clock_gate.sv
../../../rtl/csu_fp_i2f.sv
tb_fp_i2f.sv
