# The late change as an ECO of rsd's routed database, included by the top Makefile after the other flow files.
# The frozen RTL and flow stay as they are. eco/*.patch go onto a copy, which is synthesized as the frozen RTL was,
# and the stages below make its changes in the frozen routed database.

include tools/eco.mk

ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb tests constraints signoff design.json
ECO_SRC := $(BUILD)/eco/src
ECO_RESULTS := $(BUILD)/$(DESIGN)_eco
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_FUNC_SDC := $(ECO_SRC)/$(FUNC_SDC)
ECO_SHIFT_SDC := $(ECO_SRC)/$(SHIFT_SDC)
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)_eco

# The copy's file list is read when a recipe runs, once the copy is there.
ECO_RTL_FILES = $(shell sed -e 's|//.*||' $(ECO_SRC)/files.f)
ECO_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) FUNC_SDC=$(ECO_FUNC_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) \
           RTL_FILES="$(ECO_RTL_FILES)"

# Sign-off's reference netlist of a change: the base's synthesized netlist, whose gates the routed database keeps,
# with the cones of the changed points taken from the resynthesis. It is proved equal to the patched RTL, every
# point and register accounted for, before it takes its name; the resynthesis's register record guides the proof.
# $(call change_reference,BASE,CHANGE,RTL_FILES,RTL_DEFINES,OUT,MORE) with the result folders of the base and of
# the change; MORE are further arguments of the script.
REFERENCE_SCRIPT := scripts/reference_netlist.py

define change_reference
@mkdir -p $(dir $(5))
python3 $(REFERENCE_SCRIPT) --base $(1)/1_synth.v --resynthesis $(2)/1_synth.v --points $(2)/points.txt \
  --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(basename $(5))_unproved.v --report $(basename $(5)).rpt $(6)
RTL_FILES="$(3)" RTL_DEFINES="$(4)" $(EQUIV_RUNNER) --every-point --netlist $(basename $(5))_unproved.v \
  --stages $(2)/synth/stages --work $(basename $(5))_equiv
mv $(basename $(5))_unproved.v $(5)
endef

# The same steps with one changed register left as the base has it must end in a difference (tests/reference).
REFERENCE_STALE = bash tests/reference/stale.sh

# a check that must fail on a bad input: $(MUST_FAIL) NAME MESSAGE LOG COMMAND...
MUST_FAIL = bash tests/must_fail.sh

# The synthesis and equivalence rules of the top Makefile serve the copy in a make of their own, with RESULTS set to
# the ECO's folder, which must not see the rules below.
ifneq ($(RESULTS),$(ECO_RESULTS))

.PHONY: eco-copy eco-synth eco-equiv eco-reference eco-reference-stale eco-reference-stale-build eco-netlist eco-place \
        eco-repair eco-route eco-final eco-gds eco-check-floorplan eco-check-m7 eco-check-except eco-except eco-scan-shift eco-check-vt eco-xprop eco-latency \
        eco-signoff

# patched copy
$(BUILD)/eco/src.inputs: FORCE
	$(call stamp,$(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')) $(ECO_PATCHES) scripts/late_change_copy.py,$(ECO_PATCHES))

$(ECO_SRC)/files.f: $(BUILD)/eco/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --fuzz=0 --no-backup-if-mismatch -i $$(realpath $$patch) || exit 1; \
	done
	python3 scripts/late_change_copy.py $(ECO_SRC) --list $(XPROP_BENCH)

eco-copy: $(ECO_SRC)/files.f

# synthesis and equivalence of the copy, by the frozen rules
$(ECO_RESULTS)/1_synth.v: $(ECO_SRC)/files.f FORCE
	@$(ECO_MAKE) $@

$(ECO_RESULTS)/equiv/passed: $(ECO_RESULTS)/1_synth.v FORCE
	@$(ECO_MAKE) $@

eco-synth: $(ECO_RESULTS)/1_synth.v

# Points whose function the change alters, by the equivalence checker on both synthesized netlists
$(ECO_RESULTS)/points.inputs: $(RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v FORCE
	$(call stamp,$(RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v $(ECO_POINTS_SCRIPT),$(TOOL_VERSIONS) $(LIBS_SS) $(MACRO_LIBS))

$(ECO_RESULTS)/points.txt: $(ECO_RESULTS)/points.inputs
	$(ECO_POINTS) --before $(RESULTS)/1_synth.v --after $(ECO_RESULTS)/1_synth.v --work $(ECO_RESULTS)/points --out $@

$(ECO_RESULTS)/reference.inputs: $(ECO_RESULTS)/points.txt FORCE
	$(call stamp,$(RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v $(ECO_RESULTS)/points.txt $(ECO_RTL_FILES) \
	  $(REFERENCE_SCRIPT) scripts/late_change_cones.py tools/equiv.py tools/equiv.yaml,$(TOOL_VERSIONS) $(CELL_LEFS) $(MACRO_LEFS))

$(ECO_RESULTS)/reference.v: $(ECO_RESULTS)/reference.inputs
	$(call change_reference,$(RESULTS),$(ECO_RESULTS),$(ECO_RTL_FILES),,$@)

eco-reference: $(ECO_RESULTS)/reference.v

ECO_STALE_POINT := u_regs.s_axil_rdata[0]

eco-reference-stale: $(ECO_RESULTS)/reference.inputs
	$(REFERENCE_STALE) $(BUILD)/eco/reference_stale/reference.v "$(ECO_STALE_POINT)" \
	  $(MAKE) --no-print-directory eco-reference-stale-build ECO_STALE_OUT=$(BUILD)/eco/reference_stale/reference.v

eco-reference-stale-build:
	$(call change_reference,$(RESULTS),$(ECO_RESULTS),$(ECO_RTL_FILES),,$(ECO_STALE_OUT),--keep-base '$(ECO_STALE_POINT)')

# the edits: changed cones, with the frozen layout's gates where they serve
$(RESULTS)/5_eco.def: $(RESULTS)/5_eco.odb

$(ECO_RESULTS)/change.inputs: $(ECO_RESULTS)/points.txt $(RESULTS)/5_eco.def FORCE
	$(call stamp,$(ECO_RESULTS)/points.txt $(RESULTS)/1_synth.v $(ECO_RESULTS)/1_synth.v $(RESULTS)/5_eco.def \
	  scripts/late_change_cones.py $(ECO_POINTS_SCRIPT),$(CELL_LEFS) $(MACRO_LEFS) $(LIBS_SS) $(TOOL_VERSIONS))

# Gates of the new cones are also taken from frozen nets with the same values under random patterns. The checker
# compares the layout's netlist with the edits against the new netlist before any step touches the layout, and the
# cones of the points where a match proved wrong are built again by structure alone; a second check must then find
# nothing.
ECO_CONES = python3 scripts/late_change_cones.py --before $(RESULTS)/1_synth.v --after $(ECO_RESULTS)/1_synth.v \
            --layout $(RESULTS)/5_eco.def --points $(ECO_RESULTS)/points.txt --lef $(CELL_LEFS) $(MACRO_LEFS) \
            --liberty $(LIBS_SS)
ECO_EDIT_CHECK = $(ECO_POINTS) --before $(ECO_RESULTS)/1_synth.v --hold scan_en=0 --drop-output scan_out

$(ECO_RESULTS)/change.tcl: $(ECO_RESULTS)/change.inputs
	@mkdir -p $(ECO_REPORTS)
	$(ECO_CONES) --out $(ECO_RESULTS)/change_first.tcl --netlist-out $(ECO_RESULTS)/change_first.v
	$(ECO_EDIT_CHECK) --after $(ECO_RESULTS)/change_first.v --work $(ECO_RESULTS)/change_first_check \
	  --out $(ECO_RESULTS)/change_unmatched.txt
	$(ECO_CONES) --unmatched $(ECO_RESULTS)/change_unmatched.txt --out $(ECO_RESULTS)/change_next.tcl \
	  --netlist-out $(ECO_RESULTS)/change.v --report $(ECO_REPORTS)/change.rpt
	$(ECO_EDIT_CHECK) --after $(ECO_RESULTS)/change.v --work $(ECO_RESULTS)/change_check \
	  --out $(ECO_RESULTS)/change_check.txt
	@if grep -qv '^#' $(ECO_RESULTS)/change_check.txt; then \
	  echo "eco: the edited netlist still differs from the new one, see $(ECO_RESULTS)/change_check.txt"; exit 1; \
	fi
	mv $(ECO_RESULTS)/change_next.tcl $@

# Layout steps, each on the database of the one before, stamped as the frozen stages are
ECO_ENV = RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) NETLIST=$(ECO_RESULTS)/1_synth.v \
          SDC_FILE=$(ECO_FUNC_SDC) FROZEN_DIR=$(RESULTS)
ECO_SDC_SOURCES = $(shell sed -n 's/^source \([^ ]*\)$$/\1/p' $(ECO_FUNC_SDC))
ECO_COMMON = flow/setup.tcl flow/scan.tcl flow/extract.tcl flow/late_change.tcl $(ECO_FUNC_SDC) $(ECO_SDC_SOURCES)
ECO_SETTINGS = $(TOOL_VERSIONS) $(PNR_ECO) $(PLATFORM_DIR) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS)

$(ECO_RESULTS)/5_1_netlist.inputs: $(ECO_RESULTS)/change.tcl $(RESULTS)/5_eco.odb FORCE
	$(call stamp,$(ECO_RESULTS)/change.tcl $(RESULTS)/5_eco.odb $(ECO_COMMON) flow/late_change_netlist.tcl,$(ECO_SETTINGS))

$(ECO_RESULTS)/5_1_netlist.odb: $(ECO_RESULTS)/5_1_netlist.inputs
	$(ECO_ENV) $(PNR_ECO) flow/late_change_netlist.tcl 2>&1 | tee $(ECO_RESULTS)/5_1_netlist.log

eco-netlist: $(ECO_RESULTS)/5_1_netlist.odb

$(ECO_RESULTS)/5_2_place.inputs: $(ECO_RESULTS)/5_1_netlist.odb $(RESULTS)/scan_chains.txt FORCE
	$(call stamp,$(ECO_RESULTS)/5_1_netlist.odb $(RESULTS)/scan_chains.txt $(ECO_COMMON) flow/late_change_place.tcl,$(ECO_SETTINGS))

$(ECO_RESULTS)/5_2_place.odb: $(ECO_RESULTS)/5_2_place.inputs
	$(ECO_ENV) $(PNR_ECO) flow/late_change_place.tcl 2>&1 | tee $(ECO_RESULTS)/5_2_place.log

$(ECO_RESULTS)/scan_chains.txt: $(ECO_RESULTS)/5_2_place.odb

eco-place: $(ECO_RESULTS)/5_2_place.odb

$(ECO_RESULTS)/5_3_repair.inputs: $(ECO_RESULTS)/5_2_place.odb FORCE
	$(call stamp,$(ECO_RESULTS)/5_2_place.odb $(ECO_COMMON) flow/late_change_repair.tcl,$(ECO_SETTINGS))

$(ECO_RESULTS)/5_3_repair.odb: $(ECO_RESULTS)/5_3_repair.inputs
	$(ECO_ENV) $(PNR_ECO) flow/late_change_repair.tcl 2>&1 | tee $(ECO_RESULTS)/5_3_repair.log

eco-repair: $(ECO_RESULTS)/5_3_repair.odb

# The routed database of the change takes the frozen flow's name for the stage before fill, 5_eco.
$(ECO_RESULTS)/5_eco.inputs: $(ECO_RESULTS)/5_3_repair.odb FORCE
	$(call stamp,$(ECO_RESULTS)/5_3_repair.odb $(ECO_COMMON) flow/late_change_route.tcl,$(ECO_SETTINGS))

$(ECO_RESULTS)/5_eco.odb: $(ECO_RESULTS)/5_eco.inputs
	$(ECO_ENV) $(PNR_ECO) flow/late_change_route.tcl 2>&1 | tee $(ECO_RESULTS)/5_eco.log
	python3 scripts/check_m7.py $(ECO_RESULTS)/5_eco.def --lef $(TECH_LEF) | tee -a $(ECO_RESULTS)/5_eco.log

$(ECO_RESULTS)/5_eco.def: $(ECO_RESULTS)/5_eco.odb

eco-route: $(ECO_RESULTS)/5_eco.odb

# Fill, extraction and the hand-off files come from the frozen flow's final script.
$(ECO_RESULTS)/6_final.inputs: $(ECO_RESULTS)/5_eco.odb FORCE
	$(call stamp,$(ECO_RESULTS)/5_eco.odb $(ECO_COMMON) flow/final.tcl flow/late_change_hook.tcl,$(ECO_SETTINGS))

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.inputs
	$(ECO_ENV) POST_READ_TCL=flow/late_change_hook.tcl $(PNR_ECO) flow/final.tcl 2>&1 | tee $(ECO_RESULTS)/6_final.log

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.sdc: \
  $(ECO_RESULTS)/6_final.odb

eco-final: $(ECO_RESULTS)/6_final.odb

# The DEF comes with the database, and the GDS depends on both, so that one make call that remakes the database
# also streams the GDS again.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def flow/gds.py
	$(PYTHON_KLAYOUT) flow/gds.py $(ECO_RESULTS)/6_final.def --out $@ --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --black-box $(MACRO_NAMES) \
	  2>&1 | tee $(ECO_RESULTS)/gds.log

eco-gds: $(ECO_RESULTS)/6_final.gds

# The change's final netlist against the patched RTL, with scan held off as for the frozen placed netlist
$(ECO_RESULTS)/equiv_final.inputs: $(ECO_RESULTS)/6_final.v FORCE
	$(call stamp,$(ECO_RTL_FILES) $(ECO_RESULTS)/6_final.v tools/equiv.py tools/equiv.yaml,$(TOOL_VERSIONS))

$(ECO_RESULTS)/equiv_final/passed: $(ECO_RESULTS)/equiv_final.inputs
	RTL_FILES="$(ECO_RTL_FILES)" $(EQUIV_RUNNER) --scan --netlist $(ECO_RESULTS)/6_final.v \
	  --stages $(ECO_RESULTS)/synth/stages --work $(ECO_RESULTS)/equiv_final
	@touch $@

eco-equiv: $(ECO_RESULTS)/equiv/passed $(ECO_RESULTS)/equiv_final/passed

# own checks of the change's layout, as for the frozen one, and the final netlist proved equal to the patched RTL
ECO_OWN_CHECKS := eco-scan-shift eco-check-vt eco-xprop eco-latency eco-check-floorplan eco-check-m7 eco-check-except \
                  eco-equiv eco-check-cross-clock
ECO_REMOVED := $(ECO_REPORTS)/5_1_netlist_removed.rpt $(ECO_REPORTS)/5_2_place_removed.rpt
ECO_MACRO_MODELS := $(foreach macro,$(MACRO_NAMES),$(ECO_SRC)/rtl/models/$(macro).v)

eco-scan-shift: $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/scan_chains.txt
	python3 scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v --chains $(ECO_RESULTS)/scan_chains.txt \
	  --liberty $(LIBS_TT) --models $(ECO_MACRO_MODELS) --work $(BUILD)/eco/scan_shift --jobs $(SIM_THREADS)

eco-check-vt: $(ECO_RESULTS)/6_final.v
	python3 scripts/check_vt.py $(ECO_RESULTS)/6_final.v

eco-xprop: $(ECO_SRC)/files.f
	@$(MAKE) --no-print-directory xprop XPROP_RTL=$(ECO_SRC)/files.f XPROP_BENCH=$(ECO_SRC)/$(notdir $(XPROP_BENCH)) \
	  XPROP_BUILD=$(BUILD)/eco/xprop

eco-latency: $(ECO_SRC)/files.f
	@$(MAKE) --no-print-directory latency LATENCY_ROOT=$(ECO_SRC) LATENCY_BUILD=$(abspath $(BUILD))/eco/latency

# The outline and utilization are the frozen floorplan's, and every macro must stand where the frozen layout has it.
eco-check-floorplan: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/scan_chains.txt $(RESULTS)/2_floorplan.def $(RESULTS)/5_eco.def
	python3 scripts/check_floorplan.py $(ECO_RESULTS)/6_final.def \
	  --floorplan $(RESULTS)/2_floorplan.def \
	  --frozen $(RESULTS)/5_eco.def \
	  --chains $(ECO_RESULTS)/scan_chains.txt \
	  --settings flow/setup.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

eco-check-m7: $(ECO_RESULTS)/6_final.def
	python3 scripts/check_m7.py $(ECO_RESULTS)/6_final.def --lef $(TECH_LEF)

eco-check-cross-clock: $(ECO_RESULTS)/6_final.odb
	@$(ECO_MAKE) check-cross-clock CROSS_CLOCK_NAME=rsd-eco

# The [frozen] except list of the sign-off configuration names exactly the frozen cells that the steps removed.
# make eco-except prints the list to paste there after a change of the patches or of the frozen layout.
$(ECO_REMOVED): $(ECO_RESULTS)/5_2_place.odb

eco-check-except: $(ECO_REMOVED)
	python3 scripts/late_change_except.py $(ECO_REMOVED) --config $(ECO_SIGNOFF_CONFIG)

eco-except: $(ECO_REMOVED)
	@python3 scripts/late_change_except.py $(ECO_REMOVED) --write

# Sign-off of the change: its GDS, the sign-off command on its own configuration and its own checks. make signoff
# runs it after the frozen design's.
eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/reference.v
	@failed=""; \
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "eco-signoff: failed:$$failed"; exit 1; \
	fi; \
	echo "eco-signoff: the sign-off command and all own checks of the late change passed"

SIGNOFF_EXTRA += eco-signoff
signoff: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/reference.v

endif

# hand-off views of the ECO database, beside the frozen design's; its top keeps the name rsd
HANDOFF_EXTRA += $(ECO_RESULTS):$(DESIGN):signoff/rsd_eco.toml
