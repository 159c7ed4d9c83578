../../../rtl/csu_pkg.sv
../../../rtl/csu_sync.sv
../../../rtl/csu_reset_sync.sv
../../../rtl/csu_apb_regs.sv
../../../rtl/csu_clock_gate.sv
../../../rtl/csu_mbist.sv
../../../rtl/csu_sram_pcache.sv
../../../rtl/csu_sram_clip.sv
../../../rtl/csu_sram_desc.sv
../../../rtl/csu_sram_pkt.sv
../../../tb/cells/ICGx1_ASAP7_75t_L.v
../../../tb/macros/fakeram_256x64.v
../../../tb/macros/fakeregfile_128x64.v
../../../tb/macros/fakeram7_128x64.v
../../../tb/macros/fakeram7_64x256.v
tb_mbist.sv
