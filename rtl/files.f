rtl/grooming_pkg.sv
rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/ingress.sv
rtl/time_base.sv
rtl/sts_map.sv
rtl/vt_map.sv
rtl/address_generator.sv
rtl/read_scheduler.sv
rtl/ring_bank.sv
rtl/ring_buffer.sv
rtl/byte_crossbar.sv
rtl/reorder_buffer.sv
rtl/apb_interface.sv
rtl/config_bridge.sv
rtl/grooming_switch.sv
