../../../rtl/csu_pkg.sv
../../../rtl/csu_fp_pkg.sv
../../../rtl/csu_fp_add.sv
../../../rtl/csu_fp_mul.sv
../../../rtl/csu_fp_rcp.sv
../../../rtl/csu_clock_gate.sv
../../../tb/cells/ICGx1_ASAP7_75t_L.v
../../../rtl/csu_clip_datapath.sv
../../../rtl/csu_clip_entry.sv
../../../rtl/csu_clip_engine.sv
../../../rtl/csu_sram_clip.sv
../../../tb/macros/fakeregfile_128x64.v
tb_clip_engine.sv
