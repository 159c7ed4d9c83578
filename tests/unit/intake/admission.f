../../../rtl/csu_pkg.sv
../../../rtl/csu_intake_admission.sv
tb_intake_admission.sv
