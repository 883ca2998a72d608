# Hand-off views of rsd for chip integration, included by the top Makefile after flow/flow.mk and flow/signoff.mk

HANDOFF := $(RESULTS)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(LAYOUT_REPORTS) HANDOFF_DIR=$(HANDOFF) SDC_FILE=$(FUNC_SDC)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_COPIES := $(addprefix $(HANDOFF)/$(DESIGN),.v .spef .sdc .gds)

.PHONY: handoff handoff-lef handoff-lib handoff-files check-views

# abstract with the pins and the layers in use blocked
$(HANDOFF)/$(DESIGN).lef: $(RESULTS)/6_final.odb flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) $(PNR) flow/handoff_lef.tcl 2>&1 | tee $(RESULTS)/handoff_lef.log

# timing model, one corner a session
$(HANDOFF)/$(DESIGN)_%.lib: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(FUNC_SDC) $(SDC_SOURCES) flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(PNR) flow/handoff.tcl 2>&1 | tee $(RESULTS)/handoff_$*.log

# the layout's own files under the design's name
$(HANDOFF)/$(DESIGN).v: $(RESULTS)/6_final.v
$(HANDOFF)/$(DESIGN).spef: $(RESULTS)/6_final.spef
$(HANDOFF)/$(DESIGN).sdc: $(RESULTS)/6_final.sdc
$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/6_final.gds
$(HANDOFF_COPIES):
	@mkdir -p $(HANDOFF)
	cp $< $@

handoff-lef: $(HANDOFF)/$(DESIGN).lef
handoff-lib: $(HANDOFF_LIBS)
handoff-files: $(HANDOFF_COPIES)

check-views: handoff-lef handoff-lib handoff-files $(RESULTS)/6_final.def
	python3 scripts/check_views.py --handoff $(HANDOFF) --design $(DESIGN) \
	  --netlist $(HANDOFF)/$(DESIGN).v --def $(RESULTS)/6_final.def --tech-lef $(TECH_LEF) \
	  --settings flow/setup.tcl --config $(SIGNOFF_CONFIG) --reports $(LAYOUT_REPORTS)

handoff: check-views
