../../../rtl/csu_reset_sync.sv
tb_reset_sync.sv
