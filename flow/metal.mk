# rsd_compact-metal: the firmware request of the specification's section Metal-only change, made on the tape-out
# revision's routed database with its spare cells alone. Included by the top Makefile after flow/compact.mk.
#
# eco/metal/*.patch go onto a copy made as the late change's is, after its patches. The copy is synthesized twice
# at one lane: as every level is, for the cones of sign-off's reference netlist, and onto the spare cells' types
# alone, for the cones of the change. The stages then bind the cones' gates and flops to spare cells of the routed database and
# route the changed nets on M1 to M5.

METAL := rsd_compact_metal
METAL_RESULTS := $(BUILD)/$(METAL)
METAL_REPORTS := $(METAL_RESULTS)/reports
METAL_PATCHES := $(sort $(wildcard eco/metal/*.patch))
METAL_SRC := $(BUILD)/metal/src
METAL_RTL_FILES = $(shell sed -e 's|//.*||' $(METAL_SRC)/files.f)
METAL_SIGNOFF_CONFIG := signoff/$(METAL).toml
METAL_SIGNOFF_OUT := $(BUILD)/signoff/$(METAL)
METAL_DESIGN_JSON := $(METAL_RESULTS)/design.json
METAL_MAP := $(METAL_RESULTS)/spare_map

METAL_SYNTH_MAKE = $(MAKE) --no-print-directory FUNC_SDC=$(COMPACT_FUNC_SDC) SHIFT_SDC=$(COMPACT_SHIFT_SDC) \
                   SDC_INCLUDES="$(COMPACT_SDC_INCLUDES)" RTL_FILES="$(METAL_RTL_FILES)" RTL_DEFINES="$(COMPACT_DEFINES)"

ifneq ($(RESULTS),$(METAL_RESULTS))
ifneq ($(RESULTS),$(METAL_MAP))

.PHONY: metal-copy metal-synth metal-map metal-points metal-reference metal-reference-stale metal-reference-stale-build \
        metal-change metal-bind metal-route metal-hold metal-final \
        metal-gds metal-design

# patched copy
$(BUILD)/metal/src.inputs: FORCE
	$(call stamp,$(sort $(shell find $(ECO_COPIED) -type f -not -name '*.pyc')) $(ECO_PATCHES) $(METAL_PATCHES) scripts/late_change_copy.py,$(ECO_PATCHES) $(METAL_PATCHES))

$(METAL_SRC)/files.f: $(BUILD)/metal/src.inputs
	@test -n "$(METAL_PATCHES)" || { echo "metal: no patches in eco/metal"; exit 1; }
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	tar -cf - $(ECO_COPIED) | tar -xf - -C $(METAL_SRC)
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "metal: applying $$patch"; \
	  patch -p1 -d $(METAL_SRC) --batch --fuzz=0 --no-backup-if-mismatch -i $$(realpath $$patch) || exit 1; \
	done
	python3 scripts/late_change_copy.py $(METAL_SRC) --list $(XPROP_BENCH)

metal-copy: $(METAL_SRC)/files.f

# the design description at one lane, as the derivative's
$(METAL_DESIGN_JSON): $(METAL_SRC)/files.f scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(METAL_SRC)/design.json --out $@ --sdc $(COMPACT_FUNC_SDC) \
	  $(addprefix --define ,$(COMPACT_DEFINES))

metal-design: $(METAL_DESIGN_JSON)

# synthesis of the patched copy, as the derivative's, and its equivalence with the patched RTL
$(METAL_RESULTS)/1_synth.v: $(METAL_SRC)/files.f FORCE
	@$(METAL_SYNTH_MAKE) RESULTS=$(METAL_RESULTS) $@

$(METAL_RESULTS)/equiv/passed: $(METAL_RESULTS)/1_synth.v FORCE
	@$(METAL_SYNTH_MAKE) RESULTS=$(METAL_RESULTS) $@

metal-synth: $(METAL_RESULTS)/1_synth.v $(METAL_RESULTS)/equiv/passed

# The same RTL onto the spare cells' types: every cell of the libraries but these is barred. Flops are the plain
# twins of the spare scan flops, which the flow's swap would have made scan flops; the clock gates are the RTL's own.
METAL_MAP_CELLS := NAND2x1|NOR2x1|INVx1|XOR2x1|AOI22x1|AO22x1|BUFx2|DFFHQNx1|TIELOx1|TIEHIx1|ICGx[0-9]+

$(METAL_MAP)/dont_use.txt: tools/tools.mk flow/metal.mk
	@mkdir -p $(@D)
	zcat -f $(LIBS_SS) | sed -n 's/^\s*cell\s*(\s*"\{0,1\}\([A-Za-z0-9_]*\)"\{0,1\}\s*).*/\1/p' | sort -u \
	  | grep -v -E '^($(METAL_MAP_CELLS))_ASAP7_75t_L$$' > $@
	@echo "metal: $$(wc -l < $@) cells barred for the mapping onto spare types"

$(METAL_MAP)/1_synth.v: $(METAL_SRC)/files.f $(METAL_MAP)/dont_use.txt FORCE
	@$(METAL_SYNTH_MAKE) RESULTS=$(METAL_MAP) SYNTH_DONT_USE="$$(tr '\n' ' ' < $(METAL_MAP)/dont_use.txt)" $@

metal-map: $(METAL_MAP)/1_synth.v

# Points that the change alters, between the tape-out revision's synthesized netlist and the mapped one
$(METAL_RESULTS)/points.inputs: $(COMPACT_RESULTS)/1_synth.v $(METAL_MAP)/1_synth.v FORCE
	$(call stamp,$(COMPACT_RESULTS)/1_synth.v $(METAL_MAP)/1_synth.v $(ECO_POINTS_SCRIPT),$(TOOL_VERSIONS) $(LIBS_SS) $(MACRO_LIBS))

$(METAL_RESULTS)/points.txt: $(METAL_RESULTS)/points.inputs
	$(ECO_POINTS) --before $(COMPACT_RESULTS)/1_synth.v --after $(METAL_MAP)/1_synth.v --work $(METAL_RESULTS)/points \
	  --out $@

metal-points: $(METAL_RESULTS)/points.txt

# Sign-off's reference: the tape-out revision's synthesized netlist with the resynthesis's cones of those points
$(METAL_RESULTS)/reference.inputs: $(METAL_RESULTS)/points.txt $(METAL_RESULTS)/1_synth.v FORCE
	$(call stamp,$(COMPACT_RESULTS)/1_synth.v $(METAL_RESULTS)/1_synth.v $(METAL_RESULTS)/points.txt $(METAL_RTL_FILES) \
	  $(REFERENCE_SCRIPT) scripts/late_change_cones.py tools/equiv.py tools/equiv.yaml,$(TOOL_VERSIONS) $(CELL_LEFS) $(MACRO_LEFS) $(COMPACT_DEFINES))

$(METAL_RESULTS)/reference.v: $(METAL_RESULTS)/reference.inputs
	$(call change_reference,$(COMPACT_RESULTS),$(METAL_RESULTS),$(METAL_RTL_FILES),$(COMPACT_DEFINES),$@)

metal-reference: $(METAL_RESULTS)/reference.v

METAL_STALE_POINT := u_regs.s_axil_rdata[0]

metal-reference-stale: $(METAL_RESULTS)/reference.inputs
	$(REFERENCE_STALE) $(BUILD)/metal/reference_stale/reference.v "$(METAL_STALE_POINT)" \
	  $(MAKE) --no-print-directory metal-reference-stale-build METAL_STALE_OUT=$(BUILD)/metal/reference_stale/reference.v

metal-reference-stale-build:
	$(call change_reference,$(COMPACT_RESULTS),$(METAL_RESULTS),$(METAL_RTL_FILES),$(COMPACT_DEFINES),$(METAL_STALE_OUT),--keep-base '$(METAL_STALE_POINT)')

# The cones of those points in the routed layout's terms, checked as the late change's are
$(METAL_RESULTS)/change.inputs: $(METAL_RESULTS)/points.txt $(COMPACT_RESULTS)/6_final.def FORCE
	$(call stamp,$(METAL_RESULTS)/points.txt $(COMPACT_RESULTS)/1_synth.v $(METAL_MAP)/1_synth.v \
	  $(COMPACT_RESULTS)/6_final.def scripts/late_change_cones.py $(ECO_POINTS_SCRIPT),$(CELL_LEFS) $(MACRO_LEFS) $(LIBS_SS) $(TOOL_VERSIONS))

METAL_CONES = python3 scripts/late_change_cones.py --before $(COMPACT_RESULTS)/1_synth.v --after $(METAL_MAP)/1_synth.v \
              --layout $(COMPACT_RESULTS)/6_final.def --points $(METAL_RESULTS)/points.txt --lef $(CELL_LEFS) \
              $(MACRO_LEFS) --liberty $(LIBS_SS) --spare-prefix spare_
METAL_EDIT_CHECK = $(ECO_POINTS) --before $(METAL_MAP)/1_synth.v --hold scan_en=0 --drop-output scan_out

$(METAL_RESULTS)/change.tcl: $(METAL_RESULTS)/change.inputs
	@mkdir -p $(METAL_REPORTS)
	$(METAL_CONES) --out $(METAL_RESULTS)/change_first.tcl --netlist-out $(METAL_RESULTS)/change_first.v
	$(METAL_EDIT_CHECK) --after $(METAL_RESULTS)/change_first.v --work $(METAL_RESULTS)/change_first_check \
	  --out $(METAL_RESULTS)/change_unmatched.txt
	$(METAL_CONES) --unmatched $(METAL_RESULTS)/change_unmatched.txt --out $(METAL_RESULTS)/change_next.tcl \
	  --netlist-out $(METAL_RESULTS)/change.v --report $(METAL_REPORTS)/change.rpt
	$(METAL_EDIT_CHECK) --after $(METAL_RESULTS)/change.v --work $(METAL_RESULTS)/change_check \
	  --out $(METAL_RESULTS)/change_check.txt
	@if grep -qv '^#' $(METAL_RESULTS)/change_check.txt; then \
	  echo "metal: the edited netlist still differs from the mapped one, see $(METAL_RESULTS)/change_check.txt"; exit 1; \
	fi
	mv $(METAL_RESULTS)/change_next.tcl $@

metal-change: $(METAL_RESULTS)/change.tcl

# Layout steps on the tape-out revision's final database, each saving its own, stamped as the other stages are
METAL_ENV = RESULTS_DIR=$(METAL_RESULTS) REPORTS_DIR=$(METAL_REPORTS) NETLIST=$(METAL_RESULTS)/1_synth.v \
            SDC_FILE=$(COMPACT_FUNC_SDC) FLOW_SETTINGS=$(COMPACT_SETTINGS) TAPEOUT_DIR=$(COMPACT_RESULTS)
METAL_COMMON = flow/setup.tcl flow/scan.tcl flow/extract.tcl $(COMPACT_SETTINGS) $(COMPACT_FUNC_SDC) $(COMPACT_SDC_INCLUDES)
METAL_SETTINGS = $(TOOL_VERSIONS) $(PNR_ECO) $(PLATFORM_DIR) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS)

$(METAL_RESULTS)/7_1_bind.inputs: $(METAL_RESULTS)/change.tcl $(COMPACT_RESULTS)/6_final.odb \
                                  $(METAL_RESULTS)/held_layer_nets.txt FORCE
	$(call stamp,$(METAL_RESULTS)/change.tcl $(COMPACT_RESULTS)/6_final.odb $(METAL_RESULTS)/held_layer_nets.txt $(METAL_COMMON) flow/metal_change.tcl,$(METAL_SETTINGS))

$(METAL_RESULTS)/7_1_bind.odb: $(METAL_RESULTS)/7_1_bind.inputs
	@mkdir -p $(METAL_REPORTS)
	$(METAL_ENV) $(PNR_ECO) flow/metal_change.tcl 2>&1 | tee $(METAL_RESULTS)/7_1_bind.log

metal-bind: $(METAL_RESULTS)/7_1_bind.odb

# blockages on every free track of M6 and M7 of the tape-out revision, which the change may not touch
$(METAL_RESULTS)/blockages.tcl: $(COMPACT_RESULTS)/6_final.def scripts/metal_blockages.py
	@mkdir -p $(@D)
	python3 scripts/metal_blockages.py $(COMPACT_RESULTS)/6_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --layers M6 M7 --out $@ --users $(METAL_RESULTS)/held_layer_nets.txt

$(METAL_RESULTS)/held_layer_nets.txt: $(METAL_RESULTS)/blockages.tcl

# $(call metal_route,STEP,NEXT): routes the nets of STEP in a scratch design, puts them into STEP's DEF and saves
# the result as NEXT's database
define metal_route
	if [ -s $(METAL_RESULTS)/$(1)_nets.txt ]; then \
	  $(METAL_ENV) METAL_STEP=$(1) $(PNR_ECO) flow/metal_route.tcl 2>&1 | tee $(METAL_RESULTS)/$(1)_route.log && \
	  python3 scripts/splice_nets.py $(METAL_RESULTS)/$(1).def $(METAL_RESULTS)/$(1)_routed.def \
	    --nets $(METAL_RESULTS)/$(1)_nets.txt --out $(METAL_RESULTS)/$(2)_spliced.def; \
	else \
	  cp $(METAL_RESULTS)/$(1).def $(METAL_RESULTS)/$(2)_spliced.def; \
	fi
	$(METAL_ENV) METAL_STEP=$(2) $(PNR_ECO) flow/metal_load.tcl 2>&1 | tee $(METAL_RESULTS)/$(2).log
	python3 scripts/layer_diff.py $(COMPACT_RESULTS)/6_final.def $(METAL_RESULTS)/$(2).def --lef $(TECH_LEF) \
	  --keep $(METAL_HELD_LAYERS) --out $(METAL_REPORTS)/$(2)_layers.tsv | tee -a $(METAL_RESULTS)/$(2).log
endef
METAL_ROUTE_SCRIPTS := flow/metal_route.tcl flow/metal_load.tcl scripts/splice_nets.py scripts/layer_diff.py
METAL_HELD_LAYERS := V5 M6 V6 M7 V7 M8 V8 M9

$(METAL_RESULTS)/7_2_route.inputs: $(METAL_RESULTS)/7_1_bind.odb $(METAL_RESULTS)/blockages.tcl FORCE
	$(call stamp,$(METAL_RESULTS)/7_1_bind.odb $(METAL_RESULTS)/blockages.tcl $(METAL_COMMON) $(METAL_ROUTE_SCRIPTS),$(METAL_SETTINGS))

$(METAL_RESULTS)/7_2_route.odb: $(METAL_RESULTS)/7_2_route.inputs
	$(call metal_route,7_1_bind,7_2_route)

metal-route: $(METAL_RESULTS)/7_2_route.odb

$(METAL_RESULTS)/7_3_hold.inputs: $(METAL_RESULTS)/7_2_route.odb FORCE
	$(call stamp,$(METAL_RESULTS)/7_2_route.odb $(METAL_COMMON) flow/metal_hold.tcl $(METAL_ROUTE_SCRIPTS),$(METAL_SETTINGS))

$(METAL_RESULTS)/7_3_hold.odb: $(METAL_RESULTS)/7_3_hold.inputs
	$(METAL_ENV) $(PNR_ECO) flow/metal_hold.tcl 2>&1 | tee $(METAL_RESULTS)/7_3_hold_bind.log
	$(call metal_route,7_3_hold_bind,7_3_hold)

metal-hold: $(METAL_RESULTS)/7_3_hold.odb

# extraction, final timing and the hand-off files, with no fill step: the fill is the tape-out revision's
$(METAL_RESULTS)/6_final.inputs: $(METAL_RESULTS)/7_3_hold.odb FORCE
	$(call stamp,$(METAL_RESULTS)/7_3_hold.odb $(METAL_COMMON) flow/metal_final.tcl,$(METAL_SETTINGS))

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_final.inputs
	$(METAL_ENV) $(PNR_ECO) flow/metal_final.tcl 2>&1 | tee $(METAL_RESULTS)/6_final.log

$(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.v $(METAL_RESULTS)/6_final.spef $(METAL_RESULTS)/6_final.sdc: \
  $(METAL_RESULTS)/6_final.odb

metal-final: $(METAL_RESULTS)/6_final.odb

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb $(METAL_RESULTS)/6_final.def flow/gds.py
	$(PYTHON_KLAYOUT) flow/gds.py $(METAL_RESULTS)/6_final.def --out $@ --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --black-box $(MACRO_NAMES) \
	  2>&1 | tee $(METAL_RESULTS)/gds.log

metal-gds: $(METAL_RESULTS)/6_final.gds

# The change's final netlist against the patched RTL, scan held off, with the stages of the patched copy's synthesis
# as the equivalence checker's guide, as for the late change. The change's four registers sit on spare flops, so
# their instances in that synthesis's record are renamed to the flops named in the binding report. Without this the
# checker finds no relation between the registers (run metal-equiv-3). The untaken spare flops stay in the netlist
# and are declared to the runner as constant registers without partner. The rule fails unless every point is proved
# and every register of the netlist is paired by the record or declared. It is among the change's own checks.
METAL_EQUIV_FINAL = RTL_FILES="$(METAL_RTL_FILES)" RTL_DEFINES="$(COMPACT_DEFINES)" $(EQUIV_RUNNER) --scan \
                    --every-point --stages $(METAL_RESULTS)/synth/stages --renamed $(METAL_RESULTS)/registers_bound.txt

$(METAL_REPORTS)/7_1_bind.rpt: $(METAL_RESULTS)/7_1_bind.odb

$(METAL_RESULTS)/equiv_final.inputs: $(METAL_RESULTS)/6_final.v $(METAL_REPORTS)/7_1_bind.rpt FORCE
	$(call stamp,$(METAL_RTL_FILES) $(METAL_RESULTS)/6_final.v $(METAL_REPORTS)/7_1_bind.rpt tools/equiv.py tools/equiv_account.py tools/equiv.yaml scripts/spare_flops.py,$(TOOL_VERSIONS) $(COMPACT_DEFINES))

# Flops of the binding report carry a clock in the last column.
$(METAL_RESULTS)/equiv_final/passed: $(METAL_RESULTS)/equiv_final.inputs
	python3 scripts/spare_flops.py $(METAL_RESULTS)/6_final.v --out $(METAL_RESULTS)/spare_flops.txt
	awk 'NR > 1 && $$5 != "-" { gsub(/\\/, "", $$1); print $$1, $$3 }' $(METAL_REPORTS)/7_1_bind.rpt \
	  > $(METAL_RESULTS)/registers_bound.txt
	$(METAL_EQUIV_FINAL) --netlist $(METAL_RESULTS)/6_final.v --spare-flops $(METAL_RESULTS)/spare_flops.txt \
	  --work $(METAL_RESULTS)/equiv_final
	@touch $@

metal-equiv: $(METAL_RESULTS)/equiv/passed $(METAL_RESULTS)/equiv_final/passed

# The same rule must fail with a spare flop that the change took listed as untaken.
METAL_EQUIV_BAD := $(METAL_RESULTS)/equiv_bad

metal-equiv-final-wrong-spare: $(METAL_RESULTS)/equiv_final/passed
	@mkdir -p $(METAL_EQUIV_BAD)
	cp $(METAL_RESULTS)/spare_flops.txt $(METAL_EQUIV_BAD)/spare_flops_wrong.txt
	echo "$$(head -1 $(METAL_RESULTS)/registers_bound.txt | cut -d' ' -f2) 0" >> $(METAL_EQUIV_BAD)/spare_flops_wrong.txt
	$(MUST_FAIL) $@ "equiv: declared spare flops that the synthesis record names" $(METAL_EQUIV_BAD)/wrong_spare.log \
	  env $(METAL_EQUIV_FINAL) --netlist $(METAL_RESULTS)/6_final.v --spare-flops $(METAL_EQUIV_BAD)/spare_flops_wrong.txt \
	  --work $(METAL_EQUIV_BAD)/wrong_spare

# own checks of the change's layout, as for the tape-out revision
METAL_OWN_CHECKS := metal-unit-tests metal-scan-shift metal-check-vt metal-xprop metal-latency metal-check-floorplan \
                    metal-check-m7 metal-check-bumps metal-check-hold metal-check-clock-slew metal-check-ir-shift \
                    metal-equiv metal-check-cross-clock
METAL_CHECK_MAKE = $(MAKE) --no-print-directory RESULTS=$(METAL_RESULTS) FUNC_SDC=$(COMPACT_FUNC_SDC) \
                   SHIFT_SDC=$(COMPACT_SHIFT_SDC) SDC_INCLUDES="$(COMPACT_SDC_INCLUDES)" FLOW_SETTINGS=$(COMPACT_SETTINGS)
METAL_MACRO_MODELS := $(foreach macro,$(MACRO_NAMES),$(METAL_SRC)/rtl/models/$(macro).v)

.PHONY: $(METAL_OWN_CHECKS) metal-signoff metal-signoff-bench metal-equiv metal-equiv-final-wrong-spare

# The chains are the tape-out revision's: a spare flop that the change takes stays where it was on them.
metal-scan-shift: $(METAL_RESULTS)/6_final.v $(COMPACT_RESULTS)/scan_chains.txt
	python3 scripts/scan_shift.py --netlist $(METAL_RESULTS)/6_final.v --chains $(COMPACT_RESULTS)/scan_chains.txt \
	  --liberty $(LIBS_TT) --models $(METAL_MACRO_MODELS) --work $(METAL_RESULTS)/scan_shift --jobs $(SIM_THREADS)

metal-check-vt: $(METAL_RESULTS)/6_final.v
	python3 scripts/check_vt.py $(METAL_RESULTS)/6_final.v

metal-xprop: $(METAL_SRC)/files.f
	@$(MAKE) --no-print-directory xprop XPROP_RTL=$(METAL_SRC)/files.f XPROP_BENCH=$(METAL_SRC)/$(notdir $(XPROP_BENCH)) \
	  XPROP_BUILD=$(METAL_RESULTS)/xprop XPROP_DEFINES="$(COMPACT_DEFINES)"

metal-latency: $(METAL_SRC)/files.f
	@$(MAKE) --no-print-directory latency LATENCY_ROOT=$(METAL_SRC) LATENCY_BUILD=$(abspath $(METAL_RESULTS))/latency \
	  LANES=1

# The tape-out revision's floorplan, macros and chains, and its spare plan with the spares that the change took
metal-check-floorplan: $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/spares_used.txt
	python3 scripts/check_floorplan.py $(METAL_RESULTS)/6_final.def --floorplan $(COMPACT_RESULTS)/2_floorplan.def \
	  --frozen $(COMPACT_RESULTS)/6_final.def --chains $(COMPACT_RESULTS)/scan_chains.txt \
	  --settings flow/setup.tcl --settings $(COMPACT_SETTINGS) --spares $(COMPACT_RESULTS)/spares.txt \
	  --spares-used $(METAL_RESULTS)/spares_used.txt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

metal-check-m7: $(METAL_RESULTS)/6_final.def
	python3 scripts/check_m7.py $(METAL_RESULTS)/6_final.def --lef $(TECH_LEF)

metal-check-bumps: $(METAL_RESULTS)/6_final.def
	python3 flow/bumps.py $(METAL_RESULTS)/6_final.def --origin edges --max-band $(COMPACT_MAX_BAND_UM) \
	  --check $(METAL_SIGNOFF_CONFIG)

metal-check-hold: $(METAL_RESULTS)/6_final.odb
	@$(METAL_CHECK_MAKE) check-hold HOLD_UNITS="$(COMPACT_HOLD_UNITS)"

metal-check-clock-slew: $(METAL_RESULTS)/6_final.odb
	@$(METAL_CHECK_MAKE) check-clock-slew

metal-check-cross-clock: $(METAL_RESULTS)/6_final.odb
	@$(METAL_CHECK_MAKE) check-cross-clock CROSS_CLOCK_NAME=rsd_compact-metal

# The stage rules of rsd would rebuild the change's database from a floorplan: -o holds its files as they are.
metal-check-ir-shift: $(METAL_RESULTS)/6_final.odb
	@$(METAL_CHECK_MAKE) $(addprefix -o $(METAL_RESULTS)/,6_final.odb 6_final.def 6_final.spef) check-ir-shift \
	  IR_BUMP_ORIGIN=edges

$(METAL_RESULTS)/spares_used.txt: $(METAL_RESULTS)/7_3_hold.odb

# The change keeps the revision's chains, which its hand-off views carry.
$(METAL_RESULTS)/scan_chains.txt: $(COMPACT_RESULTS)/scan_chains.txt
	cp $< $@

# Sign-off of the change: its GDS, the sign-off command on its own configuration and its own checks. make signoff
# runs it after the tape-out revision's.
metal-signoff: $(METAL_RESULTS)/6_final.gds $(METAL_DESIGN_JSON) $(METAL_RESULTS)/reference.v
	@failed=""; \
	signoff run $(METAL_SIGNOFF_CONFIG) --out $(METAL_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	for check in $(METAL_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "metal-signoff: failed:$$failed"; exit 1; \
	fi; \
	echo "metal-signoff: the sign-off command and all own checks of rsd_compact-metal passed"

SIGNOFF_EXTRA += metal-signoff
signoff: $(METAL_RESULTS)/6_final.gds $(METAL_RESULTS)/reference.v

# The unit benches of the registers, the status and the fail log on the patched copy (eco/metal/unit.patch)
metal-unit-tests: $(METAL_SRC)/files.f
	BUILD=$(abspath $(METAL_RESULTS))/front RTL=$(abspath $(METAL_SRC))/rtl bash $(METAL_SRC)/tests/front/run.sh \
	  regs status fail_log

# sign-off's testbench runs of the change at one lane, both test patches applied, for continuous integration
metal-signoff-bench: $(METAL_DESIGN_JSON)
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(METAL)_bench

endif
endif

# hand-off views of the change; its top keeps the name rsd
HANDOFF_EXTRA += $(METAL_RESULTS):$(DESIGN):$(METAL_SIGNOFF_CONFIG):$(COMPACT_FUNC_SDC):$(COMPACT_SHIFT_SDC):$(COMPACT_SETTINGS)

# picture of the change for the documents: the spares left and taken and the nets routed
$(METAL_RESULTS)/layout.png: $(METAL_RESULTS)/6_final.def $(METAL_RESULTS)/spares_used.txt flow/image_metal.tcl
	cat $(METAL_RESULTS)/7_1_bind_nets.txt $(METAL_RESULTS)/7_3_hold_bind_nets.txt > $(METAL_RESULTS)/routed_nets.txt
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(METAL_RESULTS)/6_final.def IMAGE_USED=$(METAL_RESULTS)/spares_used.txt \
	  IMAGE_NETS=$(METAL_RESULTS)/routed_nets.txt IMAGE_FILE=$@ IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  openroad -exit -no_splash -gui flow/image_metal.tcl 2>&1 | tee $(METAL_RESULTS)/image.log

.PHONY: metal-layout-image
metal-layout-image: $(METAL_RESULTS)/layout.png
	cp $< doc/layout_rsd_compact_metal.png

all: metal-layout-image

# The change's abstract must be the tape-out revision's (size, pins, obstructions): run after make handoff.
.PHONY: metal-check-abstract
metal-check-abstract:
	@for lef in $(COMPACT_RESULTS)/handoff/$(DESIGN).lef $(METAL_RESULTS)/handoff/$(DESIGN).lef; do \
	  test -s $$lef || { echo "metal-check-abstract: FAIL, $$lef missing; run make handoff"; exit 1; }; \
	done
	python3 scripts/compare_abstracts.py $(COMPACT_RESULTS)/handoff/$(DESIGN).lef $(METAL_RESULTS)/handoff/$(DESIGN).lef
