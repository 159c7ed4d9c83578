../../../tb/cells/ICGx1_ASAP7_75t_L.v
../../../rtl/csu_pkg.sv
../../../rtl/csu_clock_gate.sv
../../../rtl/csu_intake_admission.sv
../../../rtl/csu_intake.sv
../../../rtl/csu_reorder_slots.sv
../../../rtl/csu_reorder_ring.sv
../../../rtl/csu_reorder.sv
../../../rtl/csu_oq_descriptors.sv
../../../rtl/csu_output_queue.sv
order_test_pkg.sv
order_ram_model.sv
order_classifier_model.sv
order_pipe_model.sv
order_clip_model.sv
order_tb.sv
