# Metal-only change of release 1.4: STATUS bit 18 (SWAP_DONE) and ID revision 0x02

# DEF of the released layout of release 1.3, which the change starts from
base_def_sha256 = "6a36369bf7a934356ed2cd90da150975fa944320abcd57e3e33bbd65fbf1a5f3"

# Registers whose next state the change alters or adds
registers = [
  "u_config_bridge.swap_done",
  "u_config_bridge.answer_rdata[8]",
  "u_config_bridge.answer_rdata[9]",
  "u_config_bridge.answer_rdata[18]",
]

# The scan outputs differ between a netlist with chains and one without.
free_outputs = "^scan_out"

# Spare cells of the released layout, and the masters that the patch may use
spare_cells = "^spare_"
spare_flop = "sky130_fd_sc_hd__dfrtp_1"
spare_buffer = "sky130_fd_sc_hd__buf_4"
spare_masters = [
  "sky130_fd_sc_hd__inv_2",
  "sky130_fd_sc_hd__nand2_2",
  "sky130_fd_sc_hd__nor2_2",
  "sky130_fd_sc_hd__a21oi_2",
  "sky130_fd_sc_hd__o21ai_2",
  "sky130_fd_sc_hd__mux2_2",
  "sky130_fd_sc_hd__buf_4",
]

# Layers whose masks the change keeps, so nets with wiring on them are not cut
held_layers = ["via4", "met5"]

# Functional mode, as sign-off's equivalence check compares it
[constants]
scan_en = 0
