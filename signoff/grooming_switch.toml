# Sign-off configuration of grooming_switch

include = "signoff/grooming_switch.limits.toml"
design = "design.json"

# Double every time-out, for a flat block of some 45,000 cells with ten macros.
patience = 2

[files]
synth = "build/flow/synth/grooming_switch.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "Every APB access is a word access, so the two low bits of the byte address are ignored."

# SRAM macro
# The run-time LEF carries ANTENNAGATEAREA 0.06 on every input pin, which the kit's LEF lacks,
# so that antenna repair sees the gates behind the macro pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_sram/addr0", "*.u_sram/addr1", "*.u_sram/wmask0"]
reason = "The macro's Liberty limits address and mask pins to 0.04 ns, which no sky130hd cell meets on a net of real length (clkinv_16 gives about 0.07 ns at ss). Each macro has its own registers and a strong driver beside each pin. Sign-off holds these pins to the SDC's 1.5 ns, and the layout flow holds every data and control input of the macro to the 0.5 ns of its view, through the run-time copy of the view, and stops on a miss in its final timing report."

# Power
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# The locked limits give every sky130_sram_1kbyte_1rw1r_32x256_8 5 mW. The two VT map macros are
# the same master as the eight data macros and are estimated at 2 mW, but a second value for one
# master can't be added to a locked one, so all ten are counted at 5 mW and the drop of the map
# macros is overestimated.

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through two-flop reset synchronizers (u_core_reset on core_clk, u_apb_reset on apb_clk)."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "With scan_mode at 1 the reset synchronizers are bypassed and the reset pins drive the flops directly. They are timed as inputs of their own clock in shift mode."

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_interface.request", "u_config_bridge.acknowledge", "u_config_bridge.core_ready"]
reason = "Four-phase request and acknowledge, and the core-ready flag, each through a two-flop synchronizer (u_config_bridge.u_request_sync, u_apb_interface.u_acknowledge_sync, u_apb_interface.u_ready_sync)."

[[crossing]]
scheme = "qualified"
from = ["u_apb_interface.held_address", "u_apb_interface.held_wdata", "u_apb_interface.held_write"]
reason = "Loaded only when a request is launched and held until the handshake ends. The core reads them only after the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.answer_rdata", "u_config_bridge.answer_error"]
reason = "Loaded only on core_clk edges while the acknowledge is low (when an access is decoded and, for a VT access, again as the acknowledge rises) and held while it is high. They have no reset, so a core reset does not change them. The APB side reads them only while it sees the synchronized acknowledge high."

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after global placement. The ports stand in the RTL, where scan_in is unread and scan_out is tied low."

# Gated clock check
# The check is bound into the clock gate cells, which the design's own bench must not do, so it
# runs as a second bench. It counts for coverage and mutants, and not at a release.
[[extra_bench]]
top = "grooming_switch_tb"
files = ["tb/grooming_switch_tb.sv", "tb/gated_clock_check.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=swap", "+test=registers", "+test=workload"]
