# Hand-off views of a final database for chip integration, included by the top Makefile after flow/flow.mk and flow/signoff.mk
# HANDOFF_RESULTS: folder of the final database (6_final.odb, .def, .gds, scan_chains.txt) whose views are built, default $(RESULTS)
# HANDOFF_DESIGN: top module of that database, which names every view (rsd, or rsd_eco for the ECO database), default $(DESIGN)
# HANDOFF: folder that receives the views, default $(HANDOFF_RESULTS)/handoff
# HANDOFF_CONFIG: sign-off configuration of that database, for its clocks and exempt ports, default $(SIGNOFF_CONFIG)
# HANDOFF_FUNC_SDC, HANDOFF_SHIFT_SDC: constraints of the two modes for that database, default $(FUNC_SDC) and $(SHIFT_SDC)
# HANDOFF_SETTINGS: layout settings that change rsd's for that database (a derivative's die), default none
# HANDOFF_EXTRA: further databases that `make handoff` also builds, as FOLDER:DESIGN:CONFIG[:FUNC_SDC:SHIFT_SDC[:SETTINGS]],
# e.g.
# $(BUILD)/rsd_eco:rsd_eco:signoff/rsd_eco.toml

HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_DESIGN ?= $(DESIGN)
HANDOFF ?= $(HANDOFF_RESULTS)/handoff
HANDOFF_CONFIG ?= $(SIGNOFF_CONFIG)
HANDOFF_FUNC_SDC ?= $(FUNC_SDC)
HANDOFF_SHIFT_SDC ?= $(SHIFT_SDC)
HANDOFF_SETTINGS ?=
HANDOFF_EXTRA ?=

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_REPORTS := $(HANDOFF_RESULTS)/reports
HANDOFF_LOGS := $(HANDOFF_RESULTS)/handoff_logs
HANDOFF_NAME := $(HANDOFF)/$(HANDOFF_DESIGN)
HANDOFF_SDC_INPUTS := $(HANDOFF_FUNC_SDC) $(HANDOFF_SHIFT_SDC) $(SDC_SOURCES)
HANDOFF_ENV = RESULTS_DIR=$(HANDOFF_RESULTS) REPORTS_DIR=$(HANDOFF_REPORTS) HANDOFF_DIR=$(HANDOFF) \
              HANDOFF_DESIGN=$(HANDOFF_DESIGN)

HANDOFF_ABSTRACT := $(HANDOFF_NAME).lef $(HANDOFF_NAME).v $(HANDOFF_NAME)_pg.v
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_NAME).gds $(HANDOFF_ABSTRACT) $(HANDOFF_SPEFS) $(HANDOFF_LIBS) $(HANDOFF_SDCS) \
                 $(HANDOFF_NAME)_scan_chains.txt

.PHONY: handoff handoff-views check-views

# layout and scan chains
$(HANDOFF_NAME).gds: $(HANDOFF_RESULTS)/6_final.gds
$(HANDOFF_NAME)_scan_chains.txt: $(HANDOFF_RESULTS)/scan_chains.txt
$(HANDOFF_NAME).gds $(HANDOFF_NAME)_scan_chains.txt:
	@mkdir -p $(HANDOFF)
	cp $< $@

# abstract with the pins and the layers in use blocked, and the netlists without and with supplies
$(HANDOFF_ABSTRACT) &: $(HANDOFF_RESULTS)/6_final.odb flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) $(PNR) flow/handoff_lef.tcl 2>&1 | tee $(HANDOFF_LOGS)/abstract.log

# The final stage extracts the routed wires as sign-off does. The kit has one set of extraction rules, so sign-off's
# three corners read the same parasitics, and each corner's file is a copy of that extraction.
$(HANDOFF_SPEFS): $(HANDOFF_RESULTS)/6_final.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

# timing model, one corner a session
$(HANDOFF_NAME)_%.lib: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_NAME)_%.spef $(HANDOFF_SDC_INPUTS) flow/handoff.tcl
	@mkdir -p $(HANDOFF_REPORTS) $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* SDC_FILE=$(HANDOFF_FUNC_SDC) $(PNR) flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/lib_$*.log

# constraints of each mode as timed on the layout, with the reference pins of the port budgets written out
$(HANDOFF_NAME)_%.sdc: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_SPEFS) $(HANDOFF_SDC_INPUTS) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_MODE=$* SDC_FILE=$(if $(filter shift,$*),$(HANDOFF_SHIFT_SDC),$(HANDOFF_FUNC_SDC)) \
	  $(PNR) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_LOGS)/sdc_$*.log

$(HANDOFF)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF) && sha256sum $(notdir $^) > SHA256SUMS

check-views: $(HANDOFF)/SHA256SUMS $(HANDOFF_RESULTS)/6_final.def
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/check_views.py --handoff $(HANDOFF) --design $(HANDOFF_DESIGN) \
	  --def $(HANDOFF_RESULTS)/6_final.def --tech-lef $(TECH_LEF) --settings flow/setup.tcl \
	  $(addprefix --settings ,$(HANDOFF_SETTINGS)) \
	  --config $(HANDOFF_CONFIG) --reports $(HANDOFF_REPORTS) 2>&1 | tee $(HANDOFF_LOGS)/check_views.log

handoff-views: check-views

# Each database in HANDOFF_EXTRA gets a make of its own, so that its folders and names stay apart.
handoff: handoff-views
	@for entry in $(HANDOFF_EXTRA); do \
	  IFS=: read -r folder design config func_sdc shift_sdc settings <<< "$$entry"; \
	  $(MAKE) --no-print-directory handoff-views HANDOFF_EXTRA= HANDOFF_RESULTS=$$folder HANDOFF_DESIGN=$$design \
	    HANDOFF=$$folder/handoff HANDOFF_CONFIG=$${config:-$(SIGNOFF_CONFIG)} \
	    HANDOFF_FUNC_SDC=$${func_sdc:-$(FUNC_SDC)} HANDOFF_SHIFT_SDC=$${shift_sdc:-$(SHIFT_SDC)} \
	    HANDOFF_SETTINGS="$$settings" || exit 1; \
	done
