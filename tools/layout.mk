# Layout rules (laypnr)

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_LEF_FILES := $(KIT)/platform/lef/sky130_fd_sc_hd.tlef \
	$(KIT)/platform/lef/sky130_fd_sc_hd_merged.lef \
	$(KIT)/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
LAYOUT_LIB_FILES := $(SLOW_LIB) $(MACRO_LIB)
FAST_LIB := $(KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LAYOUT_FAST_LIB_FILES := $(FAST_LIB) $(MACRO_LIB)
LAYOUT_SDC := constraints/func.sdc
LAYOUT_ENV = PLATFORM_DIR=$(KIT)/platform LEF_FILES="$(LAYOUT_LEF_FILES)" LIB_FILES="$(LAYOUT_LIB_FILES)" \
	FAST_LIB_FILES="$(LAYOUT_FAST_LIB_FILES)" NETLIST=$(NETLIST) SDC_FILE=$(LAYOUT_SDC) \
	FUNC_SDC_FILE=constraints/func.sdc SHIFT_SDC_FILE=constraints/shift.sdc LAYOUT_DIR=$(LAYOUT_DIR) \
	POST_DETAIL_ROUTE_TCL=tools/post_route.tcl ROUTE_CHECKS_TCL=tools/route_checks.tcl \
	ECO_ROUTE_TCL=tools/eco_route.tcl SETUP_REPAIR_TCL=tools/setup_repair.tcl
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/reset_trees.tcl flow/buffer_tree.tcl \
	flow/spare_cells.tcl

.PHONY: floorplan place cts route finish final_report gds layout check_floorplan check_floorplan_mutants layout_picture \
	routed_picture signoff_partial power_estimate

# Floorplan, scan swap, taps and power grid
$(STAMPS)/floorplan.sha256: $(NETLIST) FORCE
	$(call write_digest,$(NETLIST) $(FLOORPLAN_SCRIPTS) $(KIT)/MANIFEST.sha256,laypnr -version)

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha256
	mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) laypnr -exit flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan.log

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# Global placement, scan stitching, repair and legalization
$(STAMPS)/place.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call write_digest,$(LAYOUT_DIR)/1_floorplan.odb $(PLACE_SCRIPTS) $(FUNC_SDC),laypnr -version)

$(LAYOUT_DIR)/3_place.def: $(STAMPS)/place.sha256
	$(LAYOUT_ENV) laypnr -exit flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/place.log

place: $(LAYOUT_DIR)/3_place.def

# Floorplan and scan targets on the placed design
check_floorplan: $(LAYOUT_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< $(addprefix --lef ,$(LAYOUT_LEF_FILES)) \
		--netlist $(NETLIST) --settings flow/settings.tcl --pdn flow/pdn.tcl

# Picture of the placed layout
layout_picture: $(LAYOUT_DIR)/3_place.def
	$(PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(LAYOUT_LEF_FILES)) \
		--out $(LAYOUT_DIR)/layout_placed.png --copy doc/layout_placed.png

# The same check, seen to fail on mutated copies of the placed layout
check_floorplan_mutants: $(LAYOUT_DIR)/3_place.def
	$(PYTHON) tests/floorplan_mutants.py --def $< $(addprefix --lef ,$(LAYOUT_LEF_FILES)) \
		--netlist $(NETLIST) --settings flow/settings.tcl --pdn flow/pdn.tcl --work $(LAYOUT_DIR)/mutants

# Clock tree, port buffers and timing repair at both corners in both modes
CTS_SCRIPTS := flow/settings.tcl flow/scenes.tcl flow/cts.tcl flow/clock_tree.tcl flow/buffer_tree.tcl \
	tools/setup_repair.tcl
TIMING_INPUTS := $(FUNC_SDC) $(SHIFT_SDC) $(FAST_LIB)

$(STAMPS)/cts.sha256: $(LAYOUT_DIR)/3_place.def FORCE
	$(call write_digest,$(LAYOUT_DIR)/3_place.def $(CTS_SCRIPTS) $(TIMING_INPUTS),laypnr -version)

$(LAYOUT_DIR)/4_cts.def: $(STAMPS)/cts.sha256
	$(LAYOUT_ENV) laypnr -exit flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/cts.log

cts: $(LAYOUT_DIR)/4_cts.def

# Global route, repair on the routes and antenna repair
ROUTE_SCRIPTS := flow/settings.tcl flow/scenes.tcl flow/route.tcl tools/route_checks.tcl tools/setup_repair.tcl

$(STAMPS)/route.sha256: $(LAYOUT_DIR)/4_cts.def FORCE
	$(call write_digest,$(LAYOUT_DIR)/4_cts.def $(ROUTE_SCRIPTS) $(TIMING_INPUTS),laypnr -version)

$(LAYOUT_DIR)/5_1_grt.def: $(STAMPS)/route.sha256
	$(LAYOUT_ENV) laypnr -exit flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/route.log

# Detailed route, fill and repair on the routes
FINISH_SCRIPTS := flow/settings.tcl flow/scenes.tcl flow/finish.tcl tools/post_route.tcl

$(STAMPS)/finish.sha256: $(LAYOUT_DIR)/5_1_grt.def FORCE
	$(call write_digest,$(LAYOUT_DIR)/5_1_grt.def $(FINISH_SCRIPTS) $(TIMING_INPUTS),laypnr -version)

$(LAYOUT_DIR)/6_1_route.def: $(STAMPS)/finish.sha256
	$(LAYOUT_ENV) laypnr -exit flow/finish.tcl 2>&1 | tee $(LAYOUT_DIR)/finish.log

# Timing on each corner's extraction, one session a mode and corner
# A stage's sessions run side by side, and the report stops on a miss of the
# final layout.
REPORT_SCRIPTS := flow/settings.tcl flow/report.tcl
TT_LIB := $(KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

define timing_reports
$$(STAMPS)/report_$(1).sha256: $(foreach corner,$(2),$$(LAYOUT_DIR)/$(1)_$(corner).spef) FORCE
	$$(call write_digest,$$(LAYOUT_DIR)/$(1).def $(foreach corner,$(2),$$(LAYOUT_DIR)/$(1)_$(corner).spef) \
		$$(REPORT_SCRIPTS) $$(TIMING_INPUTS) $$(TT_LIB),laypnr -version)

$(foreach mode,func shift,$(foreach corner,$(2),$$(LAYOUT_DIR)/reports/$(1)_slack_$(mode)_$(corner).txt)) &: \
		$$(STAMPS)/report_$(1).sha256
	mkdir -p $$(LAYOUT_DIR)/reports
	for mode in func shift; do for corner in $(2); do \
		lib=$$$$(case $$$$corner in ss) echo $$(SLOW_LIB);; tt) echo $$(TT_LIB);; ff) echo $$(FAST_LIB);; esac); \
		$$(LAYOUT_ENV) REPORT_STAGE=$(1) REPORT_MODE=$$$$mode REPORT_CORNER=$$$$corner \
			REPORT_LIB_FILES="$$$$lib $$(MACRO_LIB)" laypnr -exit flow/report.tcl \
			> $$(LAYOUT_DIR)/report_$(1)_$$$${mode}_$$$${corner}.log 2>&1 & \
	done; done; \
	failed=0; for job in $$$$(jobs -p); do wait $$$$job || failed=1; done; \
	grep -h "^Slack of\|^Misses of\|^Error" $$(LAYOUT_DIR)/report_$(1)_*.log; \
	test $$$$failed = 0
endef

$(eval $(call timing_reports,6_1_route,ss ff))
$(eval $(call timing_reports,6_final,ss tt ff))

# Hold repair on the extracted routes, final database, DEF and netlist
ECO_SCRIPTS := flow/settings.tcl flow/scenes.tcl flow/eco.tcl tools/eco_route.tcl
ROUTE_FIGURES := $(foreach mode,func shift,$(foreach corner,ss ff,$(LAYOUT_DIR)/reports/6_1_route_slack_$(mode)_$(corner).txt))

$(STAMPS)/eco.sha256: $(ROUTE_FIGURES) FORCE
	$(call write_digest,$(LAYOUT_DIR)/6_1_route.def $(LAYOUT_DIR)/6_1_route_ss.spef \
		$(LAYOUT_DIR)/6_1_route_ff.spef $(ROUTE_FIGURES) $(ECO_SCRIPTS) $(TIMING_INPUTS),laypnr -version)

$(LAYOUT_DIR)/6_final.def: $(STAMPS)/eco.sha256
	$(LAYOUT_ENV) laypnr -exit flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/eco.log

route: $(LAYOUT_DIR)/5_1_grt.def
finish: $(LAYOUT_DIR)/6_final.def
final_report: $(LAYOUT_DIR)/reports/6_final_slack_func_ss.txt

# GDS merged from the DEF and the kit's cell and macro layouts
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_INPUTS := $(KIT)/platform/gds/sky130_fd_sc_hd.gds $(KIT)/sram/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

$(STAMPS)/gds.sha256: $(LAYOUT_DIR)/6_final.def FORCE
	$(call write_digest,$(LAYOUT_DIR)/6_final.def scripts/merge_gds.py $(GDS_INPUTS) $(LAYOUT_LEF_FILES) $(KIT)/platform/sky130hd.lyt)

$(LAYOUT_DIR)/6_final.gds: $(STAMPS)/gds.sha256
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(LAYOUT_DIR)/6_final.def --tech $(KIT)/platform/sky130hd.lyt \
		$(addprefix --lef ,$(LAYOUT_LEF_FILES)) $(addprefix --gds ,$(GDS_INPUTS)) \
		--top $(TOP) --out $@ 2>&1 | tee $(LAYOUT_DIR)/gds.log

gds: $(LAYOUT_DIR)/6_final.gds
layout: gds routed_picture final_report

# Picture of the routed layout
routed_picture: $(LAYOUT_DIR)/6_final.def
	$(PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(LAYOUT_LEF_FILES)) --routed \
		--out $(LAYOUT_DIR)/layout_routed.png --copy doc/layout_routed.png

# Power of a layout stage at the workload
# The activity is that of an earlier sign-off run, so nets that the stage
# names otherwise take the activity propagated to them.
POWER_STAGE ?= 4_cts
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/$(TOP)/activity/activity.tcl

power_estimate: $(LAYOUT_DIR)/$(POWER_STAGE).odb
	test -s $(POWER_ACTIVITY)
	$(LAYOUT_ENV) POWER_ODB=$< POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_LIB_FILES="$(TT_LIB) $(MACRO_LIB)" \
		POWER_SPEF=$(if $(filter 6_final,$(POWER_STAGE)),$(LAYOUT_DIR)/6_final_tt.spef) \
		laypnr -exit scripts/estimate_power.tcl 2>&1 | tee $(LAYOUT_DIR)/power_$(POWER_STAGE).log

# Sign-off checks that read the routed DEF alone
signoff_partial: $(LAYOUT_DIR)/6_final.def
	signoff run $(CONFIG) --only slack,electrical,clocks,placement,macros,grid,routing,antenna \
		--out $(BUILD)/signoff_partial

# Hand-off views
# Every view is built from the routed database of the release and its
# extraction of each corner. VIEW_SOURCE=$(BUILD)/eco/layout/7_eco builds
# them from a metal-only change (tools/eco.mk).
# The abstract and the netlists take one session, and each corner's timing
# view another.
VIEW_DIR := $(BUILD)/views
VIEW_WORK := $(VIEW_DIR)/work
VIEW_THREADS ?= 4
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
CLEAN_DIRS += $(VIEW_DIR)

# Cell library and extraction of each corner
VIEW_LIB_ss_100C_1v60 := $(SLOW_LIB)
VIEW_LIB_tt_025C_1v80 := $(TT_LIB)
VIEW_LIB_ff_n40C_1v95 := $(FAST_LIB)
VIEW_EXTRACTION_ss_100C_1v60 := ss
VIEW_EXTRACTION_tt_025C_1v80 := tt
VIEW_EXTRACTION_ff_n40C_1v95 := ff

VIEW_SOURCE ?= $(LAYOUT_DIR)/6_final
VIEW_ENV = $(LAYOUT_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_THREADS=$(VIEW_THREADS) VIEW_ODB=$(VIEW_SOURCE).odb
VIEW_STAMP := $(STAMPS)/views.sha256
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/grooming_switch_$(corner).lib)
VIEW_SPEFS := $(VIEW_LIBS:.lib=.spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/grooming_switch_$(mode).sdc)
VIEW_NETLISTS := $(VIEW_DIR)/grooming_switch.v $(VIEW_DIR)/grooming_switch_pg.v
VIEW_FILES := $(VIEW_DIR)/grooming_switch.gds $(VIEW_DIR)/grooming_switch.lef $(VIEW_NETLISTS) \
	$(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

$(VIEW_STAMP): $(VIEW_SOURCE).odb FORCE
	$(call write_digest,$(VIEW_SOURCE).odb $(VIEW_SOURCE).def flow/settings.tcl flow/views.tcl,laypnr -version)

# Abstract and netlists
$(VIEW_WORK)/abstract.lef $(VIEW_NETLISTS) &: $(VIEW_STAMP)
	mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) VIEW_PART=abstract VIEW_RAW_LEF=$(VIEW_WORK)/abstract.lef \
		laypnr -exit flow/views.tcl 2>&1 | tee $(VIEW_WORK)/abstract.log

$(VIEW_DIR)/grooming_switch.lef: $(VIEW_WORK)/abstract.lef scripts/cut_abstract.py
	$(PYTHON) scripts/cut_abstract.py --lef $< --def $(VIEW_SOURCE).def --out $@

# Functional constraints without driving cells, for the timing views
$(VIEW_WORK)/model/func.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	cp constraints/func.sdc $@
	grep -v '^set_driving_cell' constraints/common.sdc > $(@D)/common.sdc
	! grep -n 'set_driving_cell' $(@D)/*.sdc

# SPEF and timing view of each corner
define view_corner
$(VIEW_DIR)/grooming_switch_$(1).spef: $(VIEW_SOURCE)_$(VIEW_EXTRACTION_$(1)).spef
	mkdir -p $$(@D)
	cp $$< $$@

$(VIEW_DIR)/grooming_switch_$(1).lib: $(VIEW_DIR)/grooming_switch_$(1).spef $(VIEW_STAMP) $(VIEW_WORK)/model/func.sdc
	mkdir -p $(VIEW_WORK)
	$$(VIEW_ENV) VIEW_PART=timing VIEW_CORNER=$(1) VIEW_LIB_FILES="$(VIEW_LIB_$(1)) $(MACRO_LIB)" \
		VIEW_SPEF=$$< VIEW_MODEL_SDC=$(VIEW_WORK)/model/func.sdc \
		laypnr -exit flow/views.tcl 2>&1 | tee $(VIEW_WORK)/timing_$(1).log
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))

# Constraints of each mode, with the clock arrival resolved on the routed layout
$(VIEW_DIR)/grooming_switch_%.sdc: constraints/%.sdc constraints/common.sdc scripts/view_sdc.tcl \
		$(VIEW_SPEFS) $(VIEW_DIR)/grooming_switch.v
	VIEW_MODE=$* VIEW_SDC_SOURCE=$< VIEW_SDC=$@ VIEW_CLOCK_REPORT=$(VIEW_DIR)/clock_arrival_$*.rpt \
		VIEW_NETLIST=$(VIEW_DIR)/grooming_switch.v MACRO_LIB=$(MACRO_LIB) \
		VIEW_CORNER_FILES="$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEW_LIB_$(corner)) $(VIEW_DIR)/grooming_switch_$(corner).spef)" \
		sta -no_splash -exit scripts/view_sdc.tcl 2>&1 | tee $(VIEW_WORK)/sdc_$*.log
	test -s $@

$(VIEW_DIR)/grooming_switch.gds: $(VIEW_SOURCE).gds
	mkdir -p $(@D)
	cp $< $@

# Views that chip integration takes, checked
VIEW_CHECK = $(PYTHON) scripts/check_views.py --def $(VIEW_SOURCE).def \
	--tech-lef $(KIT)/platform/lef/sky130_fd_sc_hd.tlef --macro-lib $(MACRO_LIB) \
	$(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEW_LIB_$(corner)))

views: $(VIEW_FILES)
	$(VIEW_CHECK) --lef $(VIEW_DIR)/grooming_switch.lef --netlist $(VIEW_DIR)/grooming_switch.v \
		--pg-netlist $(VIEW_DIR)/grooming_switch_pg.v $(addprefix --sdc ,$(VIEW_SDCS)) \
		$(addprefix --lib ,$(VIEW_LIBS)) $(addprefix --spef ,$(VIEW_SPEFS)) 2>&1 | tee $(VIEW_WORK)/check.log
	ls -l $(VIEW_FILES) $(VIEW_DIR)/clock_arrival_*.rpt

# The same check on the abstract before its notch is cut and on the source constraints
check_views_bad: $(VIEW_WORK)/abstract.lef $(VIEW_DIR)/grooming_switch.v
	if $(VIEW_CHECK) --lef $(VIEW_WORK)/abstract.lef > $(VIEW_WORK)/bad_abstract.log 2>&1; then \
		echo "make: the view check passed the abstract with obstructions in the notch" >&2; exit 1; fi
	grep -n "FAIL .*notch" $(VIEW_WORK)/bad_abstract.log
	if $(VIEW_CHECK) --netlist $(VIEW_DIR)/grooming_switch.v --sdc constraints/func.sdc \
		> $(VIEW_WORK)/bad_sdc.log 2>&1; then \
		echo "make: the view check passed constraints that source an installed file" >&2; exit 1; fi
	grep -n "FAIL .*installed" $(VIEW_WORK)/bad_sdc.log

.PHONY: views check_views_bad

# Stages of the core_clk tree at ss
# The clock tree stage is read on the placement estimate and the routed
# layout on its extraction at ss.
CLOCK_LEVELS_ENV = $(LAYOUT_ENV) LEVELS_LIB_FILES="$(SLOW_LIB) $(MACRO_LIB)"

clock_levels: $(LAYOUT_DIR)/4_cts.odb $(LAYOUT_DIR)/6_final_ss.spef
	mkdir -p $(LAYOUT_DIR)/reports
	$(CLOCK_LEVELS_ENV) LEVELS_STAGE=4_cts LEVELS_REPORT=$(LAYOUT_DIR)/reports/clock_levels_4_cts.txt \
		laypnr -exit flow/clock_levels.tcl > $(LAYOUT_DIR)/clock_levels_4_cts.log 2>&1
	$(CLOCK_LEVELS_ENV) LEVELS_STAGE=6_final LEVELS_SPEF=$(LAYOUT_DIR)/6_final_ss.spef \
		LEVELS_REPORT=$(LAYOUT_DIR)/reports/clock_levels_6_final.txt \
		laypnr -exit flow/clock_levels.tcl > $(LAYOUT_DIR)/clock_levels_6_final.log 2>&1
	cat $(LAYOUT_DIR)/reports/clock_levels_4_cts.txt $(LAYOUT_DIR)/reports/clock_levels_6_final.txt

.PHONY: clock_levels
