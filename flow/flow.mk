# Layout stages of rsd, included by the top Makefile after tools/tools.mk

LAYOUT_REPORTS := $(RESULTS)/reports
LAYOUT_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(LAYOUT_REPORTS) NETLIST=$(RESULTS)/1_synth.v SDC_FILE=$(FUNC_SDC)
LAYOUT_COMMON := flow/setup.tcl $(FUNC_SDC)

.PHONY: floorplan place cts route final layout check-floorplan check-m7 layout-image

# Each stage reads the database of the one before and saves its own, so a
# change reruns only the stages from the one that it touches.
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.v $(LAYOUT_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl
	@mkdir -p $(LAYOUT_REPORTS)
	$(LAYOUT_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(RESULTS)/2_floorplan.log
	python3 scripts/check_m7.py --supply-only $(RESULTS)/2_floorplan.def --lef $(TECH_LEF) | tee -a $(RESULTS)/2_floorplan.log

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan.tcl
	$(LAYOUT_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(RESULTS)/3_place.log

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(LAYOUT_COMMON) flow/cts.tcl
	$(LAYOUT_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(RESULTS)/4_cts.log

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(LAYOUT_COMMON) flow/route.tcl
	$(LAYOUT_ENV) $(PNR) flow/route.tcl 2>&1 | tee $(RESULTS)/5_route.log

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(LAYOUT_COMMON) flow/final.tcl
	$(LAYOUT_ENV) $(PNR) flow/final.tcl 2>&1 | tee $(RESULTS)/6_final.log

$(RESULTS)/2_floorplan.def: $(RESULTS)/2_floorplan.odb
$(RESULTS)/3_place.def $(RESULTS)/3_place.v $(RESULTS)/scan_chains.txt: $(RESULTS)/3_place.odb
$(RESULTS)/5_route.def: $(RESULTS)/5_route.odb

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
layout: final check-floorplan check-m7

# own checks of the floorplan, the scan chains and the M7 reservation
check-floorplan: $(RESULTS)/3_place.def $(RESULTS)/2_floorplan.def $(RESULTS)/scan_chains.txt
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def \
	  --floorplan $(RESULTS)/2_floorplan.def \
	  --chains $(RESULTS)/scan_chains.txt \
	  --settings flow/setup.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-m7: $(RESULTS)/5_route.def
	python3 scripts/check_m7.py $(RESULTS)/5_route.def --lef $(TECH_LEF)

# picture of the placed block for the documents
$(RESULTS)/layout.png: $(RESULTS)/3_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/3_place.def IMAGE_FILE=$@ openroad -exit -no_splash flow/image.tcl

layout-image: $(RESULTS)/layout.png
