../../../rtl/csu_pkg.sv
../../../rtl/csu_classifier.sv
tb_classifier.sv
