../../../rtl/csu_pkg.sv
../../../rtl/csu_sync.sv
../../../rtl/csu_reset_sync.sv
../../../rtl/csu_apb_regs.sv
tb_apb_regs.sv
