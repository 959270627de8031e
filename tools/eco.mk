# Metal-only change rules (gatesyn, laypnr)

# A change is named on the command line, make eco_layout ECO_NAME=NAME, and
# brings eco/NAME.patch (the RTL and testbench change, a unified diff against
# the tree) and eco/NAME.toml (its settings). None is made by make signoff.
ECO_NAME ?=
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_SYNTH := $(ECO_DIR)/synth
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_NETLIST := $(ECO_SYNTH)/$(TOP).v
ECO_SETTINGS := eco/$(ECO_NAME).toml
ECO_PATCHES := $(if $(ECO_NAME),eco/$(ECO_NAME).patch)
ECO_COPIED := rtl constraints tb tests/xcheck design.json
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(shell sed -e 's://.*$$::' -e 's/\#.*$$//' rtl/files.f))
CLEAN_DIRS += $(ECO_DIR)

.PHONY: eco_source eco_synth eco_layout eco_gds eco_report eco_masks eco_equivalence

# Patched copy of the sources
$(STAMPS)/eco_source.sha256: FORCE
	@test -n "$(ECO_NAME)" || { echo "make: name the change, make $(MAKECMDGOALS) ECO_NAME=NAME" >&2; exit 1; }
	@test -f $(ECO_SETTINGS) -a -f $(ECO_PATCHES) || { echo "make: eco/$(ECO_NAME).patch and $(ECO_SETTINGS) must exist" >&2; exit 1; }
	$(call write_digest,$(ECO_PATCHES) $$(find $(ECO_COPIED) -type f | sort) scripts/eco_design.py)

$(ECO_DIR)/design.json: $(STAMPS)/eco_source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; done
	$(PYTHON) scripts/eco_design.py --copy $(ECO_SOURCE) --out $@

eco_source: $(ECO_DIR)/design.json

# Synthesis of the changed RTL, with the script of the release
$(STAMPS)/eco_synth.sha256: $(ECO_DIR)/design.json $(KIT)/MANIFEST.sha256 FORCE
	$(call write_digest,$(ECO_DIR)/design.json $$(find $(ECO_SOURCE)/rtl $(ECO_SOURCE)/constraints -type f | sort) \
		tools/synth.tcl $(KIT)/MANIFEST.sha256,gatesyn --version)

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha256
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SOURCE) && gatesyn $(CURDIR)/tools/synth.tcl $(abspath $(KIT)) $(abspath $(ECO_SYNTH)) 2>&1 \
		| tee $(abspath $(ECO_SYNTH))/synth.log
	grep -h "\[FLOW-040\]" $(ECO_SYNTH)/synth.log

eco_synth: $(ECO_NETLIST)

# Changed cones, cut down to what the released netlist lacks
$(STAMPS)/eco_cones.sha256: $(ECO_NETLIST) $(LAYOUT_DIR)/6_final.def FORCE
	$(call write_digest,$(ECO_NETLIST) $(LAYOUT_DIR)/6_final.v $(LAYOUT_DIR)/6_final.def $(ECO_SETTINGS) \
		scripts/eco_cones.py scripts/eco_netlist.py $(SLOW_LIB) $(MACRO_LIB))

# The change applies to the released layout alone, so the rebuilt DEF must be
# that of the release, byte for byte.
ECO_BASE_SHA256 = $(shell sed -n 's/^base_def_sha256 = "\(.*\)"/\1/p' $(ECO_SETTINGS))

$(ECO_LAYOUT)/eco_patch.v: $(STAMPS)/eco_cones.sha256
	mkdir -p $(ECO_LAYOUT)
	echo "$(ECO_BASE_SHA256)  $(LAYOUT_DIR)/6_final.def" | sha256sum --check
	$(PYTHON) scripts/eco_cones.py --base $(LAYOUT_DIR)/6_final.v --new $(ECO_NETLIST) --def $(LAYOUT_DIR)/6_final.def \
		--lib $(SLOW_LIB) --lib $(MACRO_LIB) --change $(ECO_SETTINGS) --out $(ECO_LAYOUT) 2>&1 | tee $(ECO_LAYOUT)/cones.log

# Remapping of the patch onto the spare masters
# Every other cell of the library is barred, and no path is timed.
$(ECO_LAYOUT)/eco_mapped.v: $(ECO_LAYOUT)/eco_patch.v
	gatesyn --top eco_patch --lib $(SLOW_LIB) $$(sed 's/^/--dont-use /' $(ECO_LAYOUT)/dont_use.txt) -o $@ $< 2>&1 \
		| tee $(ECO_LAYOUT)/map.log
	grep -h "\[FLOW-040\]" $(ECO_LAYOUT)/map.log

# Rewiring and routing on the released database
# A spare cell with a pin that the held wiring shuts in is left out, and the
# spares are chosen again, up to five times.
ECO_ENV = $(LAYOUT_ENV) ECO_DIR=$(ECO_LAYOUT) ECO_EDITS=$(ECO_LAYOUT)/edits.tcl \
	ECO_DETAILED_ROUTE_TCL=tools/eco_detailed_route.tcl WIRING_CHECK_TCL=tools/wiring_check.tcl
ECO_SCRIPTS := flow/settings.tcl flow/eco_settings.tcl flow/eco_edit.tcl flow/eco_route.tcl flow/eco_check.tcl \
	scripts/eco_spares.py scripts/eco_wires.py tools/eco_detailed_route.tcl tools/wiring_check.tcl
ECO_SPARES = $(PYTHON) scripts/eco_spares.py --base $(LAYOUT_DIR)/6_final.v --def $(LAYOUT_DIR)/6_final.def \
	--lib $(SLOW_LIB) --lib $(MACRO_LIB) --plan $(ECO_LAYOUT)/eco_plan.json --mapped $(ECO_LAYOUT)/eco_mapped.v \
	--change $(ECO_SETTINGS) --edits $(ECO_LAYOUT)/edits.tcl --record $(ECO_LAYOUT)/record.json \
	--exclude $(ECO_LAYOUT)/excluded_spares.txt

$(STAMPS)/eco_layout.sha256: $(ECO_LAYOUT)/eco_mapped.v FORCE
	$(call write_digest,$(ECO_LAYOUT)/eco_mapped.v $(ECO_LAYOUT)/eco_plan.json $(LAYOUT_DIR)/6_final.odb \
		$(LAYOUT_DIR)/6_final.def $(ECO_SCRIPTS) $(ECO_SETTINGS),laypnr -version)

$(ECO_LAYOUT)/7_eco.def: $(STAMPS)/eco_layout.sha256
	: > $(ECO_LAYOUT)/excluded_spares.txt
	for round in 1 2 3 4 5; do \
		$(ECO_SPARES) 2>&1 | tee $(ECO_LAYOUT)/spares.log; \
		$(ECO_ENV) laypnr -exit flow/eco_edit.tcl > $(ECO_LAYOUT)/edit.log 2>&1 || { tail -20 $(ECO_LAYOUT)/edit.log; exit 1; }; \
		tail -3 $(ECO_LAYOUT)/edit.log; \
		$(PYTHON) scripts/eco_wires.py hold --def $(ECO_LAYOUT)/7_edit.def \
			--tech-lef $(KIT)/platform/lef/sky130_fd_sc_hd.tlef --nets $(ECO_LAYOUT)/rerouted_nets.txt \
			--out $(ECO_LAYOUT)/7_hold.def; \
		if $(ECO_ENV) laypnr -exit flow/eco_route.tcl > $(ECO_LAYOUT)/route.log 2>&1; then break; fi; \
		shut=$$(grep -o "DRT-0073\] No access point for [^/]*" $(ECO_LAYOUT)/route.log | awk '{print $$NF}'); \
		if [ -z "$$shut" ] || [ $$round = 5 ]; then tail -20 $(ECO_LAYOUT)/route.log; exit 1; fi; \
		echo "round $$round: the router can't reach a pin of $$shut"; \
		echo "$$shut" >> $(ECO_LAYOUT)/excluded_spares.txt; \
	done
	grep -h "GRT-0018\|violation\|DRT-9" $(ECO_LAYOUT)/route.log | tail -8
	$(PYTHON) scripts/eco_wires.py splice --def $(ECO_LAYOUT)/7_edit.def --routed $(ECO_LAYOUT)/7_routed_nets.def \
		--nets $(ECO_LAYOUT)/rerouted_nets.txt --drc $(ECO_LAYOUT)/reports/eco_route_drc.rpt --out $@.new
	mv -f $@.new $@

# Checks of the changed layout, its database and netlist
$(ECO_LAYOUT)/7_eco.odb $(ECO_LAYOUT)/7_eco.v &: $(ECO_LAYOUT)/7_eco.def
	$(ECO_ENV) laypnr -exit flow/eco_check.tcl 2>&1 | tee $(ECO_LAYOUT)/check.log

eco_layout: $(ECO_LAYOUT)/7_eco.odb

# Extraction and timing of the changed layout at each corner
ECO_CORNERS := ss tt ff

$(STAMPS)/eco_extract.sha256: $(ECO_LAYOUT)/7_eco.def FORCE
	$(call write_digest,$(ECO_LAYOUT)/7_eco.def $(EXTRACT_INPUTS),openroad -version)

$(foreach corner,$(ECO_CORNERS),$(ECO_LAYOUT)/7_eco_$(corner).spef) &: $(STAMPS)/eco_extract.sha256
	for corner in $(ECO_CORNERS); do \
		LEF_FILES="$(LAYOUT_LEF_FILES)" ROUTED_DEF=$(ECO_LAYOUT)/7_eco.def EXTRACTION_CORNER=$$corner \
			SPEF_FILE=$(ECO_LAYOUT)/7_eco_$$corner.spef openroad -no_splash -exit flow/extract.tcl \
			> $(ECO_LAYOUT)/extract_$$corner.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	for corner in $(ECO_CORNERS); do tail -2 $(ECO_LAYOUT)/extract_$$corner.log; done; \
	test $$failed = 0

ECO_REPORTS := $(foreach mode,func shift,$(foreach corner,$(ECO_CORNERS),$(ECO_LAYOUT)/reports/7_eco_slack_$(mode)_$(corner).txt))

$(STAMPS)/eco_report.sha256: $(foreach corner,$(ECO_CORNERS),$(ECO_LAYOUT)/7_eco_$(corner).spef) $(ECO_LAYOUT)/7_eco.odb FORCE
	$(call write_digest,$(ECO_LAYOUT)/7_eco.def $(foreach corner,$(ECO_CORNERS),$(ECO_LAYOUT)/7_eco_$(corner).spef) \
		$(REPORT_SCRIPTS) $(TIMING_INPUTS) $(TT_LIB),laypnr -version)

$(ECO_REPORTS) &: $(STAMPS)/eco_report.sha256
	mkdir -p $(ECO_LAYOUT)/reports
	for mode in func shift; do for corner in $(ECO_CORNERS); do \
		lib=$$(case $$corner in ss) echo $(SLOW_LIB);; tt) echo $(TT_LIB);; ff) echo $(FAST_LIB);; esac); \
		$(LAYOUT_ENV) LAYOUT_DIR=$(ECO_LAYOUT) REPORT_STAGE=7_eco REPORT_MODE=$$mode REPORT_CORNER=$$corner \
			REPORT_LIB_FILES="$$lib $(MACRO_LIB)" laypnr -exit flow/report.tcl \
			> $(ECO_LAYOUT)/report_$${mode}_$${corner}.log 2>&1 & \
	done; done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	grep -h "^Slack of\|^Misses of\|^Error" $(ECO_LAYOUT)/report_*.log; \
	test $$failed = 0

eco_report: $(ECO_REPORTS)

# GDS of the changed layout, and the layers in which it differs from the release
$(STAMPS)/eco_gds.sha256: $(ECO_LAYOUT)/7_eco.def FORCE
	$(call write_digest,$(ECO_LAYOUT)/7_eco.def scripts/merge_gds.py $(GDS_INPUTS) $(LAYOUT_LEF_FILES) \
		$(KIT)/platform/sky130hd.lyt)

$(ECO_LAYOUT)/7_eco.gds: $(STAMPS)/eco_gds.sha256
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(ECO_LAYOUT)/7_eco.def --tech $(KIT)/platform/sky130hd.lyt \
		$(addprefix --lef ,$(LAYOUT_LEF_FILES)) $(addprefix --gds ,$(GDS_INPUTS)) \
		--top $(TOP) --out $@ 2>&1 | tee $(ECO_LAYOUT)/gds.log

eco_gds: $(ECO_LAYOUT)/7_eco.gds

eco_masks: $(ECO_LAYOUT)/7_eco.gds $(LAYOUT_DIR)/6_final.gds
	$(KLAYOUT_PYTHON) scripts/compare_masks.py --before $(LAYOUT_DIR)/6_final.gds --after $(ECO_LAYOUT)/7_eco.gds \
		--held via4 met5 --lowest-changed mcon --report $(ECO_LAYOUT)/masks.txt

# Equivalence of the changed layout's netlist and the changed RTL
ECO_EQCHECK_DIR := $(ECO_DIR)/eqcheck

$(STAMPS)/eco_reference.sha256: $(ECO_DIR)/design.json $(KIT)/MANIFEST.sha256 FORCE
	$(call write_digest,$(ECO_DIR)/design.json $(ECO_RTL_FILES) $(KIT)/MANIFEST.sha256,gatesyn --version)

$(ECO_EQCHECK_DIR)/reference.v: $(STAMPS)/eco_reference.sha256
	mkdir -p $(ECO_EQCHECK_DIR)
	gatesyn ref --top $(TOP) --lib $(SLOW_LIB) --lib $(MACRO_LIB) --threads 8 \
		$(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(ECO_EQCHECK_DIR)/reference.findings -o $@ $(ECO_RTL_FILES)

$(STAMPS)/eco_eqcheck.sha256: $(ECO_LAYOUT)/7_eco.v $(ECO_EQCHECK_DIR)/reference.v FORCE
	$(call write_digest,$(ECO_LAYOUT)/7_eco.v $(ECO_EQCHECK_DIR)/reference.v $(ECO_EQCHECK_DIR)/reference.findings \
		tools/eqcheck_job.py,eqcheck --version)

$(ECO_EQCHECK_DIR)/passed: $(STAMPS)/eco_eqcheck.sha256
	rm -f $@
	$(PYTHON) tools/eqcheck_job.py --top $(TOP) --netlist $(ECO_LAYOUT)/7_eco.v \
		--reference $(ECO_EQCHECK_DIR)/reference.v --findings $(ECO_EQCHECK_DIR)/reference.findings \
		--stages $(ECO_SYNTH)/stages --lib $(SLOW_LIB) --lib $(MACRO_LIB) \
		--clock core_clk --clock apb_clk $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
		--constant scan_en=0 --budget 3600 --threads 8 --out $(ECO_EQCHECK_DIR)
	cd "$$(realpath $(ECO_EQCHECK_DIR))" && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
	grep -h "Verdict:" $(ECO_EQCHECK_DIR)/eqcheck.out > $@

eco_equivalence: $(ECO_EQCHECK_DIR)/passed

# The change's own paths at each mode and corner
# The rule fails where a path of the change has less than +1.0 ns of setup at
# ss or less than +0.05 ns of hold at ff.
ECO_PATH_TABLES := $(foreach mode,func shift,$(foreach corner,$(ECO_CORNERS),$(ECO_LAYOUT)/reports/eco_paths_$(mode)_$(corner).txt))

$(ECO_PATH_TABLES) &: $(ECO_REPORTS) flow/eco_paths.tcl
	for mode in func shift; do for corner in $(ECO_CORNERS); do \
		lib=$$(case $$corner in ss) echo $(SLOW_LIB);; tt) echo $(TT_LIB);; ff) echo $(FAST_LIB);; esac); \
		$(ECO_ENV) REPORT_MODE=$$mode REPORT_CORNER=$$corner REPORT_LIB_FILES="$$lib $(MACRO_LIB)" \
			laypnr -exit flow/eco_paths.tcl > $(ECO_LAYOUT)/paths_$${mode}_$${corner}.log 2>&1 & \
	done; done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	grep -h "of the change\|^Error" $(ECO_LAYOUT)/paths_*.log; \
	test $$failed = 0
	awk 'FILENAME ~ /_ss.txt$$/ && $$1 == "setup" && $$4 < 1.0 { print "setup miss: " $$0; bad = 1 } \
		FILENAME ~ /_ff.txt$$/ && $$1 == "hold" && $$4 < 0.05 { print "hold miss: " $$0; bad = 1 } \
		END { exit bad }' $(ECO_LAYOUT)/reports/eco_paths_*_ss.txt $(ECO_LAYOUT)/reports/eco_paths_*_ff.txt

eco_paths: $(ECO_PATH_TABLES)
.PHONY: eco_paths

# Picture of the changed layout
eco_picture: $(ECO_LAYOUT)/7_eco.def
	$(PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(LAYOUT_LEF_FILES)) --routed \
		--out $(ECO_LAYOUT)/layout_routed.png --copy doc/layout_routed.png
.PHONY: eco_picture
