# Layout stages of rsd, included by the top Makefile after tools/tools.mk

LAYOUT_REPORTS := $(RESULTS)/reports
LAYOUT_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(LAYOUT_REPORTS) NETLIST=$(RESULTS)/1_synth.v SDC_FILE=$(FUNC_SDC) \
             FLOW_SETTINGS=$(FLOW_SETTINGS) PIN_REFERENCE_DEF=$(PIN_REFERENCE_DEF)

# Every stage reads the settings and the functional constraints, with the files that these source. A speed grade
# names its own settings (FLOW_SETTINGS) and the constraints that its own files read in (SDC_INCLUDES).
FLOW_SETTINGS ?=
SDC_INCLUDES ?=
# A speed grade also takes its pins from the block's floorplan DEF (PIN_REFERENCE_DEF). A derivative with another
# arrangement names its own floorplan script (FLOORPLAN_SCRIPT), which sources what it shares with rsd's.
PIN_REFERENCE_DEF ?=
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_SOURCES := flow/floorplan_lib.tcl flow/pins.tcl flow/pdn.tcl tools/pdn_stacks.tcl flow/scan.tcl
SDC_SOURCES := $(shell sed -n 's/^source \([^ ]*\)$$/\1/p' $(FUNC_SDC))
LAYOUT_COMMON := flow/setup.tcl $(FUNC_SDC) $(SDC_SOURCES) $(SDC_INCLUDES) $(FLOW_SETTINGS)
LAYOUT_SETTINGS = $(TOOL_VERSIONS) $(PNR) $(PLATFORM_DIR) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS)

.PHONY: floorplan place cts route eco final layout check-floorplan check-m7 layout-image

# Each stage reads the database of the one before and saves its own. Its stamp holds the sums of that database,
# its scripts and the settings, so a stage reruns when one of these changes, and new dates alone rerun nothing.
$(RESULTS)/2_floorplan.inputs: $(RESULTS)/1_synth.v FORCE
	$(call stamp,$(RESULTS)/1_synth.v $(LAYOUT_COMMON) $(FLOORPLAN_SCRIPT) $(FLOORPLAN_SOURCES) scripts/check_m7.py $(PIN_REFERENCE_DEF),$(LAYOUT_SETTINGS))

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_floorplan.inputs
	@mkdir -p $(LAYOUT_REPORTS)
	$(LAYOUT_ENV) $(PNR) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(RESULTS)/2_floorplan.log
	python3 scripts/check_m7.py --supply-only $(RESULTS)/2_floorplan.def --lef $(TECH_LEF) | tee -a $(RESULTS)/2_floorplan.log

# A derivative can name a script that runs before global placement (PRE_GLOBAL_PLACE_TCL), such as one that pads
# cells, and one that runs after it (POST_GLOBAL_PLACE_TCL), such as one that writes the placement for the review of
# its regions.
PRE_GLOBAL_PLACE_TCL ?=
POST_GLOBAL_PLACE_TCL ?=
# A tape-out revision names the script that makes its spare cells (SPARE_CELLS_TCL), which runs after global
# placement and before the scan chains are stitched.
SPARE_CELLS_TCL ?=

$(RESULTS)/3_place.inputs: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(RESULTS)/2_floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan.tcl $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(SPARE_CELLS_TCL),$(LAYOUT_SETTINGS))

$(RESULTS)/3_place.odb: $(RESULTS)/3_place.inputs
	$(LAYOUT_ENV) PRE_GLOBAL_PLACE_TCL=$(PRE_GLOBAL_PLACE_TCL) POST_GLOBAL_PLACE_TCL=$(POST_GLOBAL_PLACE_TCL) SPARE_CELLS_TCL=$(SPARE_CELLS_TCL) $(PNR) flow/place.tcl 2>&1 | tee $(RESULTS)/3_place.log

$(RESULTS)/4_cts.inputs: $(RESULTS)/3_place.odb FORCE
	$(call stamp,$(RESULTS)/3_place.odb $(LAYOUT_COMMON) flow/cts.tcl flow/scan.tcl,$(LAYOUT_SETTINGS))

$(RESULTS)/4_cts.odb: $(RESULTS)/4_cts.inputs
	$(LAYOUT_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(RESULTS)/4_cts.log

$(RESULTS)/5_route.inputs: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$(RESULTS)/4_cts.odb $(LAYOUT_COMMON) flow/route.tcl,$(LAYOUT_SETTINGS))

$(RESULTS)/5_route.odb: $(RESULTS)/5_route.inputs
	$(LAYOUT_ENV) $(PNR) flow/route.tcl 2>&1 | tee $(RESULTS)/5_route.log

$(RESULTS)/5_eco.inputs: $(RESULTS)/5_route.odb FORCE
	$(call stamp,$(RESULTS)/5_route.odb $(LAYOUT_COMMON) flow/eco.tcl flow/extract.tcl flow/scan.tcl,$(LAYOUT_SETTINGS))

$(RESULTS)/5_eco.odb: $(RESULTS)/5_eco.inputs
	$(LAYOUT_ENV) $(PNR) flow/eco.tcl 2>&1 | tee $(RESULTS)/5_eco.log

$(RESULTS)/6_final.inputs: $(RESULTS)/5_eco.odb FORCE
	$(call stamp,$(RESULTS)/5_eco.odb $(LAYOUT_COMMON) flow/final.tcl flow/extract.tcl flow/scan.tcl,$(LAYOUT_SETTINGS))

$(RESULTS)/6_final.odb: $(RESULTS)/6_final.inputs
	$(LAYOUT_ENV) $(PNR) flow/final.tcl 2>&1 | tee $(RESULTS)/6_final.log

$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb
$(RESULTS)/3_place.def $(RESULTS)/3_place.v $(RESULTS)/scan_chains.txt: $(RESULTS)/3_place.odb
$(RESULTS)/5_route.def: $(RESULTS)/5_route.odb
$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.odb

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
eco: $(RESULTS)/5_eco.odb
final: $(RESULTS)/6_final.odb
layout: final check-floorplan check-m7

# own checks of the floorplan, the scan chains and the M7 reservation
check-floorplan: $(RESULTS)/3_place.def $(RESULTS)/2_floorplan.def $(RESULTS)/scan_chains.txt
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def \
	  --floorplan $(RESULTS)/2_floorplan.def \
	  --chains $(RESULTS)/scan_chains.txt \
	  --settings flow/setup.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-m7: $(RESULTS)/6_final.def
	python3 scripts/check_m7.py $(RESULTS)/6_final.def --lef $(TECH_LEF)

# picture of the routed block for the documents, with a strip of M7 where the signal nets use it most, and a small
# copy of the block alone for the README
IMAGE_RESOLUTION := 0.2
IMAGE_SMALL_WIDTH := 600

$(RESULTS)/layout.inputs: $(RESULTS)/6_final.odb FORCE
	$(call stamp,$(RESULTS)/6_final.def flow/image.tcl scripts/layout_image.py,$(PLATFORM_DIR) $(IMAGE_RESOLUTION) $(IMAGE_SMALL_WIDTH))

$(RESULTS)/layout.png: $(RESULTS)/layout.inputs
	area="$$(python3 scripts/layout_image.py window $(RESULTS)/6_final.def)"; \
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_FILE=$(RESULTS)/layout_block.png \
	  IMAGE_PLAIN_FILE=$(RESULTS)/layout_plain.png \
	  IMAGE_DETAIL_FILE=$(RESULTS)/layout_m7.png IMAGE_DETAIL_AREA="$$area" IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  openroad -exit -no_splash -gui flow/image.tcl 2>&1 | tee $(RESULTS)/image.log
	python3 scripts/layout_image.py stack $(RESULTS)/layout_block.png $(RESULTS)/layout_m7.png --out $@
	python3 scripts/layout_image.py shrink $(RESULTS)/layout_plain.png --width $(IMAGE_SMALL_WIDTH) \
	  --out $(RESULTS)/layout_small.png

layout-image: $(RESULTS)/layout.png
	cp $(RESULTS)/layout.png doc/layout.png
	cp $(RESULTS)/layout_small.png doc/layout_small.png
