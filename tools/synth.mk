# Synthesis and equivalence rules

SYNTH_DIR := $(FLOW)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
EQCHECK_DIR := $(FLOW)/eqcheck
EQCHECK_NETLIST ?= $(NETLIST)
SLOW_LIB := $(KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
MACRO_LIB := $(KIT)/sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SCAN_OUTPUTS := scan_out
CLEAN_DIRS += $(SYNTH_DIR) $(EQCHECK_DIR)

.PHONY: synth equivalence

# Synthesis
$(STAMPS)/synth.sha256: $(KIT)/MANIFEST.sha256 FORCE
	@test -n "$(RTL_FILES)" || { echo "make: rtl/files.f lists no sources" >&2; exit 1; }
	$(call write_digest,rtl/files.f $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(KIT)/MANIFEST.sha256,gatesyn --version)

$(NETLIST): $(STAMPS)/synth.sha256
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(KIT) $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt
	grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# Reference for the equivalence check, without the scan outputs that the layout drives
$(STAMPS)/reference.sha256: $(KIT)/MANIFEST.sha256 FORCE
	@test -n "$(RTL_FILES)" || { echo "make: rtl/files.f lists no sources" >&2; exit 1; }
	$(call write_digest,rtl/files.f $(RTL_FILES) $(KIT)/MANIFEST.sha256,gatesyn --version)

$(EQCHECK_DIR)/reference.v: $(STAMPS)/reference.sha256
	mkdir -p $(EQCHECK_DIR)
	gatesyn ref --top $(TOP) --lib $(SLOW_LIB) --lib $(MACRO_LIB) --threads 8 \
		$(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQCHECK_DIR)/reference.findings -o $@ $(RTL_FILES)

# Equivalence of a netlist and the RTL
# EQCHECK_NETLIST can name a later netlist of the same design, such as one with the scan chains.
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs
# in the real folder with its inputs copied one folder below.
$(STAMPS)/eqcheck.sha256: $(EQCHECK_NETLIST) $(EQCHECK_DIR)/reference.v FORCE
	$(call write_digest,$(EQCHECK_NETLIST) $(EQCHECK_DIR)/reference.v $(EQCHECK_DIR)/reference.findings tools/eqcheck_job.py,eqcheck --version)

$(EQCHECK_DIR)/passed: $(STAMPS)/eqcheck.sha256
	rm -f $@
	$(PYTHON) tools/eqcheck_job.py --top $(TOP) --netlist $(EQCHECK_NETLIST) \
		--reference $(EQCHECK_DIR)/reference.v --findings $(EQCHECK_DIR)/reference.findings \
		--stages $(SYNTH_DIR)/stages --lib $(SLOW_LIB) --lib $(MACRO_LIB) \
		--clock core_clk --clock apb_clk $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
		--constant scan_en=0 --budget 3600 --threads 8 --out $(EQCHECK_DIR)
	cd "$$(realpath $(EQCHECK_DIR))" && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
	grep -h "Verdict:" $(EQCHECK_DIR)/eqcheck.out > $@

equivalence: $(EQCHECK_DIR)/passed

# Equivalence of the placed netlist, with its scan chains, and the RTL
PLACED_NETLIST := $(BUILD)/layout/3_place.v
EQCHECK_PLACE_DIR := $(FLOW)/eqcheck_place

$(PLACED_NETLIST): $(BUILD)/layout/3_place.def ;

$(STAMPS)/eqcheck_place.sha256: $(PLACED_NETLIST) $(EQCHECK_DIR)/reference.v FORCE
	$(call write_digest,$(PLACED_NETLIST) $(EQCHECK_DIR)/reference.v $(EQCHECK_DIR)/reference.findings tools/eqcheck_job.py,eqcheck --version)

$(EQCHECK_PLACE_DIR)/passed: $(STAMPS)/eqcheck_place.sha256 $(NETLIST)
	rm -f $@
	$(PYTHON) tools/eqcheck_job.py --top $(TOP) --netlist $(PLACED_NETLIST) \
		--reference $(EQCHECK_DIR)/reference.v --findings $(EQCHECK_DIR)/reference.findings \
		--stages $(SYNTH_DIR)/stages --lib $(SLOW_LIB) --lib $(MACRO_LIB) \
		--clock core_clk --clock apb_clk $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
		--constant scan_en=0 --budget 3600 --threads 8 --out $(EQCHECK_PLACE_DIR)
	cd "$$(realpath $(EQCHECK_PLACE_DIR))" && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
	grep -h "Verdict:" $(EQCHECK_PLACE_DIR)/eqcheck.out > $@

equivalence_place: $(EQCHECK_PLACE_DIR)/passed
.PHONY: equivalence_place
