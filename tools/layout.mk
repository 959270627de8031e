# Layout rules (laypnr)

LAYOUT_DIR := $(BUILD)/layout
LAYOUT_LEF_FILES := $(KIT)/platform/lef/sky130_fd_sc_hd.tlef \
	$(KIT)/platform/lef/sky130_fd_sc_hd_merged.lef \
	$(KIT)/sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
LAYOUT_LIB_FILES := $(SLOW_LIB) $(MACRO_LIB)
LAYOUT_SDC := constraints/func.sdc
LAYOUT_ENV = PLATFORM_DIR=$(KIT)/platform LEF_FILES="$(LAYOUT_LEF_FILES)" LIB_FILES="$(LAYOUT_LIB_FILES)" \
	NETLIST=$(NETLIST) SDC_FILE=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR)
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/scan_replace.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl

.PHONY: floorplan place check_floorplan check_floorplan_mutants layout_picture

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
