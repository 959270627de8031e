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
	POST_DETAIL_ROUTE_TCL=tools/post_route.tcl
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl

.PHONY: floorplan place cts route finish gds layout check_floorplan check_floorplan_mutants layout_picture \
	routed_picture signoff_partial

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
CTS_SCRIPTS := flow/settings.tcl flow/scenes.tcl flow/cts.tcl
TIMING_INPUTS := $(FUNC_SDC) $(SHIFT_SDC) $(FAST_LIB)

$(STAMPS)/cts.sha256: $(LAYOUT_DIR)/3_place.def FORCE
	$(call write_digest,$(LAYOUT_DIR)/3_place.def $(CTS_SCRIPTS) $(TIMING_INPUTS),laypnr -version)

$(LAYOUT_DIR)/4_cts.def: $(STAMPS)/cts.sha256
	$(LAYOUT_ENV) laypnr -exit flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/cts.log

cts: $(LAYOUT_DIR)/4_cts.def

# Global route, repair on the routes and antenna repair
ROUTE_SCRIPTS := flow/settings.tcl flow/scenes.tcl flow/route.tcl

$(STAMPS)/route.sha256: $(LAYOUT_DIR)/4_cts.def FORCE
	$(call write_digest,$(LAYOUT_DIR)/4_cts.def $(ROUTE_SCRIPTS) $(TIMING_INPUTS),laypnr -version)

$(LAYOUT_DIR)/5_1_grt.def: $(STAMPS)/route.sha256
	$(LAYOUT_ENV) laypnr -exit flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/route.log

# Detailed route, fill, final database, DEF and netlist
FINISH_SCRIPTS := flow/settings.tcl flow/scenes.tcl flow/finish.tcl tools/post_route.tcl

$(STAMPS)/finish.sha256: $(LAYOUT_DIR)/5_1_grt.def FORCE
	$(call write_digest,$(LAYOUT_DIR)/5_1_grt.def $(FINISH_SCRIPTS) $(TIMING_INPUTS),laypnr -version)

$(LAYOUT_DIR)/6_final.def: $(STAMPS)/finish.sha256
	$(LAYOUT_ENV) laypnr -exit flow/finish.tcl 2>&1 | tee $(LAYOUT_DIR)/finish.log

route: $(LAYOUT_DIR)/5_1_grt.def
finish: $(LAYOUT_DIR)/6_final.def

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
layout: gds routed_picture

# Picture of the routed layout
routed_picture: $(LAYOUT_DIR)/6_final.def
	$(PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(LAYOUT_LEF_FILES)) --routed \
		--out $(LAYOUT_DIR)/layout_routed.png --copy doc/layout_routed.png

# Sign-off checks that read the routed DEF alone
signoff_partial: $(LAYOUT_DIR)/6_final.def
	signoff run $(CONFIG) --only slack,electrical,clocks,placement,macros,grid,routing,antenna \
		--out $(BUILD)/signoff_partial

# Hand-off views: abstract LEF and a timing view at each corner, one session a corner
VIEW_DIR := $(BUILD)/views
TT_LIB := $(KIT)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
VIEW_CORNERS := ss_100C_1v60:$(SLOW_LIB) tt_025C_1v80:$(TT_LIB) ff_n40C_1v95:$(FAST_LIB)

$(VIEW_DIR)/grooming_switch.lef: $(LAYOUT_DIR)/6_final.def flow/views.tcl $(FUNC_SDC)
	mkdir -p $(VIEW_DIR)
	set -e; for pair in $(VIEW_CORNERS); do \
		corner=$${pair%%:*}; lib=$${pair#*:}; \
		$(LAYOUT_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner VIEW_LIB_FILES="$$lib $(MACRO_LIB)" \
			laypnr -exit flow/views.tcl 2>&1 | tee $(VIEW_DIR)/views_$$corner.log; \
	done

# Views that chip integration takes: GDS, LEF, Liberty, netlist, SPEF and SDC
views: $(LAYOUT_DIR)/6_final.gds $(VIEW_DIR)/grooming_switch.lef
	cp $(LAYOUT_DIR)/6_final.gds $(VIEW_DIR)/grooming_switch.gds
	cp $(LAYOUT_DIR)/6_final.v $(VIEW_DIR)/grooming_switch.v
	cp $(LAYOUT_DIR)/6_final.spef $(VIEW_DIR)/grooming_switch.spef
	cp constraints/func.sdc constraints/shift.sdc constraints/common.sdc $(VIEW_DIR)/
	ls -l $(VIEW_DIR)

.PHONY: views
