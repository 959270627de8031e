# Grooming switch build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := grooming_switch
CONFIG := signoff/$(TOP).toml
PYTHON ?= python3

BUILD := build
KIT := $(BUILD)/kit
FLOW := $(BUILD)/flow
STAMPS := $(FLOW)/stamps

RTL_FILES = $(shell sed -e 's://.*$$::' -e 's/\#.*$$//' rtl/files.f)
FUNC_SDC := constraints/func.sdc constraints/common.sdc
SHIFT_SDC := constraints/shift.sdc constraints/common.sdc

.PHONY: all kit early floorplan place clean FORCE model_test bench mutants coverage early_place ci signoff \
	check_supplies_bad

all: synth

# Content digests
# A digest file is rewritten only when the content of its inputs changes, and every stage
# depends on its digest, so a stage reruns on new content and never on a newer date alone.
# The first argument lists files, the optional second one is a command whose output counts too.
define write_digest
@mkdir -p $(@D)
@{ sha256sum $(1); $(if $(2),$(2);) } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: inputs of $(basename $(@F)) changed"; fi
endef

FORCE:

# Technology kit
KIT_SOURCES = $(FLOW_HOME)/platforms/sky130hd \
	$(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/,gds lef lib maglef spice verilog) \
	$(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__,ss_100C_1v60.lib ff_n40C_1v95.lib tt_025C_1v80.lib)

$(STAMPS)/kit.sha256: FORCE
	@test -n "$(PDK_ROOT)" -a -n "$(FLOW_HOME)" || { echo "make: PDK_ROOT and FLOW_HOME must be set" >&2; exit 1; }
	$(call write_digest,scripts/make_kit.py $$(find $(KIT_SOURCES) -type f | sort))

$(KIT)/MANIFEST.sha256: $(STAMPS)/kit.sha256
	$(PYTHON) scripts/make_kit.py --out $(KIT)

kit: $(KIT)/MANIFEST.sha256

# Synthesis and equivalence
include tools/synth.mk

# Constraints against the synthesized netlist
early: $(NETLIST)
	signoff run $(CONFIG) --early $(NETLIST) --out $(FLOW)/early

# Layout stages
-include tools/layout.mk
ifeq ($(wildcard tools/layout.mk),)
floorplan place:
	@echo "make: $@ is defined in tools/layout.mk, which is not there yet" >&2; exit 1
endif

# Extraction of the routed layout (OpenROAD)
# Each corner is extracted in a session of its own, side by side, with the
# kit's rules for that corner, as sign-off extracts.
EXTRACT_INPUTS := flow/settings.tcl flow/extract.tcl $(KIT)/MANIFEST.sha256

define extraction
$$(STAMPS)/extract_$(1).sha256: $$(LAYOUT_DIR)/$(1).def FORCE
	$$(call write_digest,$$(LAYOUT_DIR)/$(1).def $$(EXTRACT_INPUTS),openroad -version; echo $(2))

$(foreach corner,$(2),$$(LAYOUT_DIR)/$(1)_$(corner).spef) &: $$(STAMPS)/extract_$(1).sha256
	for corner in $(2); do \
		LEF_FILES="$$(LAYOUT_LEF_FILES)" ROUTED_DEF=$$(LAYOUT_DIR)/$(1).def EXTRACTION_CORNER=$$$$corner \
			SPEF_FILE=$$(LAYOUT_DIR)/$(1)_$$$$corner.spef openroad -no_splash -exit flow/extract.tcl \
			> $$(LAYOUT_DIR)/extract_$(1)_$$$$corner.log 2>&1 & \
	done; \
	failed=0; for job in $$$$(jobs -p); do wait $$$$job || failed=1; done; \
	for corner in $(2); do tail -2 $$(LAYOUT_DIR)/extract_$(1)_$$$$corner.log; done; \
	test $$$$failed = 0
endef

$(eval $(call extraction,6_1_route,ss ff))
$(eval $(call extraction,6_final,ss tt ff))

# Four-state and scan shift simulations
include tools/checks.mk

# Metal-only change on the released layout
include tools/eco.mk

# Clock parity and stages, reset and scan tree depth on the routed netlist
.PHONY: check_trees check_trees_mutants

TREES_NETLIST ?= $(LAYOUT_DIR)/6_final.v
TREES_DEF ?= $(LAYOUT_DIR)/6_final.def

check_trees: $(TREES_NETLIST) $(TREES_DEF)
	$(PYTHON) scripts/check_trees.py --netlist $(TREES_NETLIST) --def $(TREES_DEF) \
		--lib $(SLOW_LIB) --lib $(MACRO_LIB)

# The same check, seen to fail on mutated copies of the routed netlist and DEF
check_trees_mutants: $(TREES_NETLIST) $(TREES_DEF)
	$(PYTHON) tests/trees/tree_mutants.py --netlist $(TREES_NETLIST) --def $(TREES_DEF) \
		--lib $(SLOW_LIB) --lib $(MACRO_LIB) --work $(LAYOUT_DIR)/tree_mutants

# The supply check of the placement, seen to fail on a cut supply pin
check_supplies_bad: $(BUILD)/layout/3_place.def
	LEF_FILES="$(LAYOUT_LEF_FILES)" PLACED_DEF=$< openroad -no_splash -exit tests/supplies/open_supply.tcl

# Picture of the core_clk upper levels over the floorplan
clock_picture: $(LAYOUT_DIR)/6_final.def scripts/clock_picture.py
	$(KLAYOUT_PYTHON) scripts/clock_picture.py --def $< --lef $(KIT)/platform/lef/sky130_fd_sc_hd_merged.lef \
		--lef $(KIT)/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef --out $(LAYOUT_DIR)/clock_upper_levels.png \
		--copy doc/clock_upper_levels.png

.PHONY: clock_picture

# Checks of every landing
SIGNOFF_OUT := $(BUILD)/signoff

model_test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

early_place: $(BUILD)/layout/3_place.def
	signoff run $(CONFIG) --early $< --out $(BUILD)/layout/early

ci: model_test bench mutants coverage place check_floorplan check_floorplan_mutants check_supplies_bad equivalence_place early_place checks

# RTL runs at VT_CAPACITY 12 and 16
# Each capacity is built in its own folder, with its own cases and the bank port monitor
# bound into the scheduler. The monitor fails the same-bank run unless one bank gets a
# full window of requests, and at 16 unless both ports of a bank take fine reads in one clock.
REBANK := $(BUILD)/rebank
REBANK_FIGURES := $(foreach kind,sts1 sts3c sts12c vt15,--expect latency_$(kind)_clocks=432) --expect same_bank_lost_bytes=0

define rebank_run
$(PYTHON) model/make_cases.py --vt-capacity $(1) --out $(REBANK)/vt$(1)/cases
$(PYTHON) tb/run_bench.py --build $(REBANK)/vt$(1) --param VT_CAPACITY=$(1) --cases $(REBANK)/vt$(1)/cases \
	--add tb/bank_port_monitor.sv --run +test=latency --run '$(strip +test=same_bank +bank_requests=$(1) $(2))' $(REBANK_FIGURES)
endef

.PHONY: rebank
rebank:
	$(call rebank_run,12)
	$(call rebank_run,16,+dual_grants)

# Static IR drop with the grid fed only at its met5 strap ends, where the chip can
# join it (outside CI and sign-off, whose ir check feeds every strap over its pin)
IR_ENDS := $(BUILD)/ir_strap_ends

.PHONY: ir_strap_ends grid_current_signoff
ir_strap_ends: layout
	mkdir -p $(IR_ENDS)
	$(PYTHON) scripts/strap_end_sources.py --def $(LAYOUT_DIR)/6_final.def --config $(CONFIG) \
		--out $(IR_ENDS)/ir_strap_ends.toml
	signoff run $(IR_ENDS)/ir_strap_ends.toml --only power,ir --out $(IR_ENDS)/signoff
	$(PYTHON) scripts/grid_current.py --def $(LAYOUT_DIR)/6_final.def \
		--tech-lef $(KIT)/platform/lef/sky130_fd_sc_hd.tlef \
		--macro-lef $(KIT)/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		$(foreach net,VPWR VGND,--net $(net) $(IR_ENDS)/signoff/ir/$(net).current.csv) \
		--report $(IR_ENDS)/grid_current.rpt

# The same current check on the sign-off's own drop analysis, with every strap fed
grid_current_signoff:
	$(PYTHON) scripts/grid_current.py --def $(LAYOUT_DIR)/6_final.def \
		--tech-lef $(KIT)/platform/lef/sky130_fd_sc_hd.tlef \
		--macro-lef $(KIT)/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
		$(foreach net,VPWR VGND,--net $(net) $(SIGNOFF_OUT)/$(TOP)/ir/$(net).current.csv) \
		--report $(SIGNOFF_OUT)/grid_current.rpt

# Whole sign-off of the release from a clean checkout: the layout to GDS from
# the committed RTL and scripts, the project's own checks on the routed
# netlist, and the sign-off command. After a change that moves the recorded
# figures, run it as make signoff SIGNOFF_FLAGS=--record and commit
# runs/signoff.csv. Magic, which the sign-off's lvs check runs, stops on a
# segmentation fault when HOME is unset, so the rule stops first.
SIGNOFF_FLAGS :=

signoff_home:
	@test -n "$$HOME" || { echo "make: HOME is unset; sign-off's LVS needs it, set it (an empty folder will do)" >&2; exit 1; }
	@test -d "$$HOME" -a -w "$$HOME" || { echo "make: HOME ($$HOME) is not a writable folder; sign-off's LVS needs one" >&2; exit 1; }

signoff: signoff_home
	$(MAKE) layout
	$(MAKE) check_floorplan check_trees check_trees_mutants checks SCAN_STAGE=6_final \
		XCHECK_NETLIST=$(LAYOUT_DIR)/6_final.v
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)

.PHONY: signoff_home

clean:
	rm -rf $(KIT) $(STAMPS) $(CLEAN_DIRS) $(FLOW)/early

# Equivalence proofs of surviving mutants
include tests/proofs/proofs.mk
