# Four-state and scan shift simulations (Poppy)

CHECKS_DIR := $(BUILD)/checks
LAYOUT_DIR ?= $(BUILD)/layout
CELL_MODEL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS = -v $(CELL_MODEL_DIR)/primitives.v -v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v
MACRO_MODEL := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
CHECK_TIMEOUT := 900
CLEAN_DIRS += $(CHECKS_DIR)
NEED_PDK = @test -n "$(PDK_ROOT)" || { echo "make: PDK_ROOT must be set" >&2; exit 1; }

# The cell models are read in their functional form without delays, and a run that
# hangs is ended by the time-out, which fails the rule.
SIMULATE = timeout $(CHECK_TIMEOUT) poppy sim --seed 1 --threads 4 -DFUNCTIONAL -DUNIT_DELAY=
GATE_LEVEL := -nospecify

.PHONY: checks xcheck xcheck_rtl xcheck_netlist xcheck_placed xcheck_mutant scan_shift scan_shift_broken

checks: xcheck xcheck_mutant scan_shift scan_shift_broken

# Four-state reset check
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_BENCH := tests/xcheck/xcheck_tb.sv
XCHECK_NETLIST ?= $(NETLIST)

# XCHECK_RTL_FILES can name a patched copy of the RTL, such as that of a metal-only change.
XCHECK_RTL_FILES ?= $(RTL_FILES)

xcheck_rtl:
	$(NEED_PDK)
	mkdir -p $(XCHECK_DIR)
	$(SIMULATE) --top xcheck_tb $(XCHECK_RTL_FILES) $(MACRO_MODEL) $(CELL_MODELS) $(XCHECK_BENCH) 2>&1 \
		| tee $(XCHECK_DIR)/rtl.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/rtl.log

# XCHECK_NETLIST can name a later netlist, such as the placed one with the scan chains.
xcheck_netlist: $(XCHECK_NETLIST)
	$(NEED_PDK)
	mkdir -p $(XCHECK_DIR)
	$(SIMULATE) $(GATE_LEVEL) --top xcheck_tb $(XCHECK_NETLIST) $(MACRO_MODEL) $(CELL_MODELS) $(XCHECK_BENCH) 2>&1 \
		| tee $(XCHECK_DIR)/netlist.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/netlist.log

# The placed netlist, where the chain ends drive scan_out
xcheck_placed: $(LAYOUT_DIR)/3_place.def
	$(NEED_PDK)
	mkdir -p $(XCHECK_DIR)
	$(SIMULATE) $(GATE_LEVEL) --top xcheck_tb $(LAYOUT_DIR)/3_place.v $(MACRO_MODEL) $(CELL_MODELS) $(XCHECK_BENCH) 2>&1 \
		| tee $(XCHECK_DIR)/placed.log
	grep -q "^XCHECK PASS" $(XCHECK_DIR)/placed.log

xcheck: xcheck_rtl xcheck_netlist xcheck_placed

# The same check on a copy of the RTL in which one output register has no reset
# The rule passes only when the simulation fails and names that output.
MUTANT_MODULE ?= apb_interface
MUTANT_REGISTER ?= prdata
MUTANT_PORT ?= apb_prdata

xcheck_mutant:
	$(NEED_PDK)
	$(PYTHON) tests/xcheck/drop_reset.py --files rtl/files.f --module $(MUTANT_MODULE) \
		--register $(MUTANT_REGISTER) --out $(XCHECK_DIR)/mutant
	! $(SIMULATE) --top xcheck_tb -f $(XCHECK_DIR)/mutant/files.f $(MACRO_MODEL) $(CELL_MODELS) $(XCHECK_BENCH) 2>&1 \
		| tee $(XCHECK_DIR)/mutant.log
	grep -q "^XCHECK FAIL" $(XCHECK_DIR)/mutant.log
	grep -q "unknown at .* $(MUTANT_PORT)\[" $(XCHECK_DIR)/mutant.log
	@echo "xcheck_mutant: the check failed on the copy without the reset of $(MUTANT_MODULE).$(MUTANT_REGISTER), as it must"

# Scan shift through every chain
# The netlist is the one that the layout writes beside its DEF, after the chains are
# stitched. SCAN_STAGE=6_final takes the routed one.
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_STAGE ?= 3_place
SCAN_DEF = $(LAYOUT_DIR)/$(SCAN_STAGE).def
SCAN_NETLIST = $(LAYOUT_DIR)/$(SCAN_STAGE).v
SCAN_BENCH := tests/scan/scan_shift_tb.sv
SCAN_SWAP ?= 3:400:401
# Shifting loads arbitrary values into the registers at the macro pins, so the
# macro model's check for a read of a word that is written in the same cycle is
# switched off in both shift simulations.
SCAN_PLUSARGS := +sram_collisions_allowed
SCAN_BROKEN_CHAIN = $(word 1,$(subst :, ,$(SCAN_SWAP)))

# Copy the netlist and trace its chains on every run
# The copy keeps the trace and the simulations on one netlist while the layout is rerun, and
# the lengths never come from an older netlist.
$(SCAN_DIR)/chains.args: $(SCAN_DEF) tests/scan/scan_chains.py FORCE
	$(NEED_PDK)
	@test -f $(SCAN_NETLIST) || { echo "make: $(SCAN_NETLIST) is missing, the layout writes it with $(SCAN_DEF)" >&2; exit 1; }
	@test ! $(SCAN_DEF) -nt $(SCAN_NETLIST) || { echo "make: $(SCAN_NETLIST) is older than $(SCAN_DEF)" >&2; exit 1; }
	mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	$(PYTHON) tests/scan/scan_chains.py $(SCAN_DIR)/netlist.v --report $(SCAN_DIR)/chains.txt --plusargs $@ \
		--swap $(SCAN_SWAP) --out $(SCAN_DIR)/broken.v

scan_shift: $(SCAN_DIR)/chains.args
	$(SIMULATE) $(GATE_LEVEL) --top scan_shift_tb $(SCAN_DIR)/netlist.v $(MACRO_MODEL) $(CELL_MODELS) $(SCAN_BENCH) \
		-f $< $(SCAN_PLUSARGS) 2>&1 | tee $(SCAN_DIR)/shift.log
	grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log

# The same shift on a copy of the netlist with two scan inputs of one chain exchanged
# The lengths stay those of the intact netlist, and the rule passes only when the shift
# fails on the broken chain and on no other.
scan_shift_broken: $(SCAN_DIR)/chains.args
	! $(SIMULATE) $(GATE_LEVEL) --top scan_shift_tb $(SCAN_DIR)/broken.v $(MACRO_MODEL) $(CELL_MODELS) $(SCAN_BENCH) \
		-f $< $(SCAN_PLUSARGS) 2>&1 | tee $(SCAN_DIR)/broken.log
	grep -q "^SCAN FAIL: .* chains in error: $(SCAN_BROKEN_CHAIN)$$" $(SCAN_DIR)/broken.log
	@echo "scan_shift_broken: the shift failed on chain $(SCAN_BROKEN_CHAIN) alone, as it must"
