../../../tb/cells/ICGx1_ASAP7_75t_L.v
../../../rtl/csu_pkg.sv
../../../rtl/csu_fp_pkg.sv
../../../rtl/csu_setup_pkg.sv
../../../rtl/csu_clock_gate.sv
../../../rtl/csu_fp_add.sv
../../../rtl/csu_fp_mul.sv
../../../rtl/csu_fp_rcp.sv
../../../rtl/csu_setup_rcp.sv
../../../rtl/csu_fp_i2f.sv
../../../rtl/csu_fp_f2x.sv
../../../rtl/csu_setup_delay.sv
../../../rtl/csu_setup_hold.sv
../../../rtl/csu_setup_vertex.sv
../../../rtl/csu_setup_edge.sv
../../../rtl/csu_setup_plane.sv
../../../rtl/csu_setup_pipe.sv
tb_setup_pipe.sv
