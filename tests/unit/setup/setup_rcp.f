../../../tb/cells/ICGx1_ASAP7_75t_L.v
../../../rtl/csu_fp_pkg.sv
../../../rtl/csu_clock_gate.sv
../../../rtl/csu_setup_rcp.sv
tb_setup_rcp.sv
