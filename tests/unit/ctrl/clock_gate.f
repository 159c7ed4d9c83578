../../../tb/cells/ICGx1_ASAP7_75t_L.v
../../../rtl/csu_clock_gate.sv
tb_clock_gate.sv
