# rsd_compact, the block with the late change and one solver lane on a smaller outline (specification, section
# Compact derivative rsd_compact), included by the top Makefile after flow/grade.mk. It is built from synthesis on by
# the rules of rsd, from the late change's patched copy with RSD_LANES set to 1, with its own constraints
# (constraints/rsd_compact_*.sdc, which read rsd's), its own settings (flow/rsd_compact.tcl, read by flow/setup.tcl
# over rsd's) and its own floorplan script (flow/floorplan_compact.tcl), into $(BUILD)/rsd_compact.

COMPACT := rsd_compact
COMPACT_RESULTS := $(BUILD)/$(COMPACT)
COMPACT_FUNC_SDC := constraints/$(COMPACT)_func.sdc
COMPACT_SHIFT_SDC := constraints/$(COMPACT)_shift.sdc
COMPACT_SDC_INCLUDES := constraints/rsd_func.sdc constraints/rsd_shift.sdc
COMPACT_SETTINGS := flow/$(COMPACT).tcl
COMPACT_SIGNOFF_CONFIG := signoff/$(COMPACT).toml
COMPACT_SIGNOFF_OUT := $(BUILD)/signoff/$(COMPACT)
COMPACT_DESIGN_JSON := $(COMPACT_RESULTS)/design.json
COMPACT_DEFINES := RSD_LANES=1

COMPACT_MAKE = $(MAKE) --no-print-directory RESULTS=$(COMPACT_RESULTS) FUNC_SDC=$(COMPACT_FUNC_SDC) \
               SHIFT_SDC=$(COMPACT_SHIFT_SDC) SDC_INCLUDES="$(COMPACT_SDC_INCLUDES)" FLOW_SETTINGS=$(COMPACT_SETTINGS) \
               FLOORPLAN_SCRIPT=flow/floorplan_compact.tcl PRE_GLOBAL_PLACE_TCL=flow/solver_padding.tcl \
               POST_GLOBAL_PLACE_TCL=flow/global_place_def.tcl \
               SPARE_CELLS_TCL=flow/spares.tcl \
               RTL_FILES="$(ECO_RTL_FILES)" RTL_DEFINES="$(COMPACT_DEFINES)"

# The rules of rsd serve the derivative in a make of their own, with RESULTS set to its folder, which must not see
# the rules below.
ifneq ($(RESULTS),$(COMPACT_RESULTS))

COMPACT_STAGES := 1_synth.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 5_eco.odb 6_final.odb
COMPACT_FILES := 2_floorplan.def 3_place.def 3_place.v scan_chains.txt 5_route.def 5_eco.def \
                 6_final.def 6_final.v 6_final.spef 6_final.sdc equiv/passed equiv_place/passed

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-eco compact-final \
        compact-gds compact-sdc-check compact-equiv compact-equiv-final compact-equiv-final-changed-gate \
        compact-equiv-final-spare-undeclared compact-design

$(addprefix $(COMPACT_RESULTS)/,$(COMPACT_STAGES) $(COMPACT_FILES)): $(ECO_SRC)/files.f FORCE
	@$(COMPACT_MAKE) $@

compact-synth: $(COMPACT_RESULTS)/1_synth.v
compact-floorplan: $(COMPACT_RESULTS)/2_floorplan.odb
compact-place: $(COMPACT_RESULTS)/3_place.odb
compact-cts: $(COMPACT_RESULTS)/4_cts.odb
compact-route: $(COMPACT_RESULTS)/5_route.odb
compact-eco: $(COMPACT_RESULTS)/5_eco.odb
compact-final: $(COMPACT_RESULTS)/6_final.odb

compact-sdc-check: $(COMPACT_RESULTS)/1_synth.v
	@$(COMPACT_MAKE) sdc-check

compact-equiv: $(COMPACT_RESULTS)/equiv/passed $(COMPACT_RESULTS)/equiv_place/passed

# The tape-out revision's final netlist against the compact RTL, scan held off, with the synthesis's stages as the
# equivalence checker's guide. The untaken spare flops stay in the netlist and are declared to the runner as
# constant registers without partner. The rule fails unless every point is proved and every register of the netlist
# is paired by the synthesis record or declared.
COMPACT_EQUIV_FINAL = RTL_FILES="$(ECO_RTL_FILES)" RTL_DEFINES="$(COMPACT_DEFINES)" $(EQUIV_RUNNER) --scan \
                      --every-point --stages $(COMPACT_RESULTS)/synth/stages

$(COMPACT_RESULTS)/equiv_final.inputs: $(COMPACT_RESULTS)/6_final.v FORCE
	$(call stamp,$(ECO_RTL_FILES) $(COMPACT_RESULTS)/6_final.v tools/equiv.py tools/equiv_account.py tools/equiv.yaml scripts/spare_flops.py,$(TOOL_VERSIONS) $(COMPACT_DEFINES))

$(COMPACT_RESULTS)/equiv_final/passed: $(COMPACT_RESULTS)/equiv_final.inputs
	python3 scripts/spare_flops.py $(COMPACT_RESULTS)/6_final.v --out $(COMPACT_RESULTS)/spare_flops.txt
	$(COMPACT_EQUIV_FINAL) --netlist $(COMPACT_RESULTS)/6_final.v --spare-flops $(COMPACT_RESULTS)/spare_flops.txt \
	  --work $(COMPACT_RESULTS)/equiv_final
	@touch $@

compact-equiv-final: $(COMPACT_RESULTS)/equiv_final/passed

# The same rule must fail on the netlist with one gate changed, the AND3 before the s_axil_awready buffer made an
# OR3, and on a list of untaken spare flops that leaves one out.
COMPACT_CHANGED_GATE := _3726_
COMPACT_EQUIV_BAD := $(COMPACT_RESULTS)/equiv_bad

compact-equiv-final-changed-gate: $(COMPACT_RESULTS)/equiv_final/passed
	@mkdir -p $(COMPACT_EQUIV_BAD)
	sed 's/^ AND3x1_ASAP7_75t_L $(COMPACT_CHANGED_GATE) (/ OR3x1_ASAP7_75t_L $(COMPACT_CHANGED_GATE) (/' \
	  $(COMPACT_RESULTS)/6_final.v > $(COMPACT_EQUIV_BAD)/6_final_changed.v
	@if ! grep -q '^ OR3x1_ASAP7_75t_L $(COMPACT_CHANGED_GATE) (' $(COMPACT_EQUIV_BAD)/6_final_changed.v; then \
	  echo "compact-equiv-final-changed-gate: FAIL, no AND3 $(COMPACT_CHANGED_GATE) in the netlist to change"; exit 1; \
	fi
	$(MUST_FAIL) $@ "equiv: FAILED, the netlist differs" $(COMPACT_EQUIV_BAD)/changed_gate.log \
	  env $(COMPACT_EQUIV_FINAL) --netlist $(COMPACT_EQUIV_BAD)/6_final_changed.v \
	  --spare-flops $(COMPACT_RESULTS)/spare_flops.txt --work $(COMPACT_EQUIV_BAD)/changed_gate

compact-equiv-final-spare-undeclared: $(COMPACT_RESULTS)/equiv_final/passed
	@mkdir -p $(COMPACT_EQUIV_BAD)
	grep -v '^#' $(COMPACT_RESULTS)/spare_flops.txt | tail -n +2 > $(COMPACT_EQUIV_BAD)/spare_flops_short.txt
	$(MUST_FAIL) $@ "equiv: flops without partner that are not declared" $(COMPACT_EQUIV_BAD)/spare_undeclared.log \
	  env $(COMPACT_EQUIV_FINAL) --netlist $(COMPACT_RESULTS)/6_final.v \
	  --spare-flops $(COMPACT_EQUIV_BAD)/spare_flops_short.txt --work $(COMPACT_EQUIV_BAD)/spare_undeclared

# The derivative's design description: the patched copy's, with one solver lane for synthesis and the bench
$(COMPACT_DESIGN_JSON): $(ECO_SRC)/files.f scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_SRC)/design.json --out $@ --sdc $(COMPACT_FUNC_SDC) \
	  $(addprefix --define ,$(COMPACT_DEFINES))

compact-design: $(COMPACT_DESIGN_JSON)

$(COMPACT_RESULTS)/6_final.gds: $(COMPACT_RESULTS)/6_final.odb $(COMPACT_RESULTS)/6_final.def flow/gds.py
	$(PYTHON_KLAYOUT) flow/gds.py $(COMPACT_RESULTS)/6_final.def --out $@ --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --black-box $(MACRO_NAMES) \
	  2>&1 | tee $(COMPACT_RESULTS)/gds.log

compact-gds: $(COMPACT_RESULTS)/6_final.gds

# own checks of the derivative
COMPACT_OWN_CHECKS := compact-scan-shift compact-check-vt compact-xprop compact-latency compact-check-floorplan \
                      compact-check-m7 compact-check-bumps compact-check-hold compact-check-clock-slew \
                      compact-check-ir-shift compact-equiv-final compact-check-cross-clock

.PHONY: $(COMPACT_OWN_CHECKS) compact-signoff compact-early compact-signoff-bench compact-layout-image \
        compact-check-floorplan-rsd compact-check-spares-missing compact-review compact-signoff-ir-moved

compact-scan-shift: $(COMPACT_RESULTS)/6_final.v $(COMPACT_RESULTS)/scan_chains.txt
	python3 scripts/scan_shift.py --netlist $(COMPACT_RESULTS)/6_final.v --chains $(COMPACT_RESULTS)/scan_chains.txt \
	  --liberty $(LIBS_TT) --models $(ECO_MACRO_MODELS) --work $(COMPACT_RESULTS)/scan_shift --jobs $(SIM_THREADS)

compact-check-vt: $(COMPACT_RESULTS)/6_final.v
	python3 scripts/check_vt.py $(COMPACT_RESULTS)/6_final.v

# The four-state run and the column latency of the patched copy, at one lane
compact-xprop: $(ECO_SRC)/files.f
	@$(MAKE) --no-print-directory xprop XPROP_RTL=$(ECO_SRC)/files.f XPROP_BENCH=$(ECO_SRC)/$(notdir $(XPROP_BENCH)) \
	  XPROP_BUILD=$(COMPACT_RESULTS)/xprop XPROP_DEFINES="$(COMPACT_DEFINES)"

compact-latency: $(ECO_SRC)/files.f
	@$(MAKE) --no-print-directory latency LATENCY_ROOT=$(ECO_SRC) LATENCY_BUILD=$(abspath $(COMPACT_RESULTS))/latency \
	  LANES=1

# Die, ratio, utilization, pins, macros, keep-outs, chains and layers by the derivative's own settings
COMPACT_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py $(COMPACT_RESULTS)/3_place.def \
	  --floorplan $(COMPACT_RESULTS)/2_floorplan.def \
	  --chains $(COMPACT_RESULTS)/scan_chains.txt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

compact-check-floorplan: $(COMPACT_RESULTS)/3_place.def $(COMPACT_RESULTS)/2_floorplan.def \
                         $(COMPACT_RESULTS)/scan_chains.txt
	$(COMPACT_CHECK_FLOORPLAN) --settings flow/setup.tcl --settings $(COMPACT_SETTINGS) --spares $(COMPACT_RESULTS)/spares.txt

# The same check must fail on the placed layout with the control band's spare cells taken out.
compact-check-spares-missing: $(COMPACT_RESULTS)/3_place.def $(COMPACT_RESULTS)/2_floorplan.def \
                              $(COMPACT_RESULTS)/scan_chains.txt
	@mkdir -p $(COMPACT_RESULTS)/spares_missing
	python3 scripts/drop_components.py $(COMPACT_RESULTS)/3_place.def spare_control_ \
	  --out $(COMPACT_RESULTS)/spares_missing/3_place.def
	@if python3 scripts/check_floorplan.py $(COMPACT_RESULTS)/spares_missing/3_place.def \
	    --floorplan $(COMPACT_RESULTS)/2_floorplan.def --chains $(COMPACT_RESULTS)/scan_chains.txt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --settings flow/setup.tcl --settings $(COMPACT_SETTINGS) \
	    --spares $(COMPACT_RESULTS)/spares.txt; then \
	  echo "compact-check-spares-missing: FAIL, the check passes a layout without the control band's spares"; exit 1; \
	else \
	  echo "compact-check-spares-missing: PASS, the check fails the layout without the control band's spares"; \
	fi

# The same check with rsd's settings alone must fail on the derivative (design review C4).
compact-check-floorplan-rsd: $(COMPACT_RESULTS)/3_place.def $(COMPACT_RESULTS)/2_floorplan.def \
                             $(COMPACT_RESULTS)/scan_chains.txt
	@if $(COMPACT_CHECK_FLOORPLAN) --settings flow/setup.tcl; then \
	  echo "compact-check-floorplan-rsd: FAIL, rsd's settings pass the derivative"; exit 1; \
	else \
	  echo "compact-check-floorplan-rsd: PASS, the check fails the derivative on rsd's settings"; \
	fi

compact-check-m7: $(COMPACT_RESULTS)/6_final.def
	python3 scripts/check_m7.py $(COMPACT_RESULTS)/6_final.def --lef $(TECH_LEF)

compact-check-bumps: $(COMPACT_RESULTS)/6_final.def
	python3 flow/bumps.py $(COMPACT_RESULTS)/6_final.def --origin edges --max-band $(COMPACT_MAX_BAND_UM) \
	  --check $(COMPACT_SIGNOFF_CONFIG)

# The control band and the record queue are mended to 16 ps in the flow (design review M2); their worst is listed.
COMPACT_HOLD_UNITS := control=u_regs.,u_status.,u_fail_log.,spare_control_ records=u_records.,spare_records_

compact-check-hold: $(COMPACT_RESULTS)/6_final.odb
	@$(COMPACT_MAKE) check-hold HOLD_UNITS="$(COMPACT_HOLD_UNITS)"

compact-check-clock-slew: $(COMPACT_RESULTS)/6_final.odb
	@$(COMPACT_MAKE) check-clock-slew

compact-check-cross-clock: $(COMPACT_RESULTS)/6_final.odb
	@$(COMPACT_MAKE) check-cross-clock CROSS_CLOCK_NAME=rsd_compact

compact-check-ir-shift: $(COMPACT_RESULTS)/6_final.odb
	@$(COMPACT_MAKE) check-ir-shift IR_BUMP_ORIGIN=edges

# Sign-off of the derivative: its GDS, the sign-off command on its own configuration and its own checks. make
# signoff runs it after those of rsd, the late change and the grade.
compact-signoff: $(COMPACT_RESULTS)/6_final.gds $(COMPACT_DESIGN_JSON)
	@failed=""; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) --out $(COMPACT_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	for check in $(COMPACT_OWN_CHECKS) compact-check-floorplan-rsd compact-check-spares-missing; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "compact-signoff: failed:$$failed"; exit 1; \
	fi; \
	echo "compact-signoff: the sign-off command and all own checks of rsd_compact passed"

SIGNOFF_EXTRA += compact-signoff
signoff: $(COMPACT_RESULTS)/6_final.gds

# Sign-off's drop check on the routed derivative with its bump pattern moved by COMPACT_IR_MOVE_UM in x and y, in each
# of the four diagonal directions, as for the grade: each run reads a copy of the configuration that differs from it
# only in its power sources (flow/bumps.py --moved-copy, from the die's edges) and writes into a folder of its own.
COMPACT_IR_MOVE_UM ?= 3
COMPACT_IR_MOVES = $(foreach x,$(COMPACT_IR_MOVE_UM) -$(COMPACT_IR_MOVE_UM),\
                     $(foreach y,$(COMPACT_IR_MOVE_UM) -$(COMPACT_IR_MOVE_UM),x$(x)_y$(y)))
COMPACT_IR_MOVED := $(COMPACT_RESULTS)/ir_moved

compact-signoff-ir-moved: $(COMPACT_RESULTS)/6_final.gds $(COMPACT_DESIGN_JSON)
	@rm -rf $(COMPACT_IR_MOVED)/$(COMPACT_IR_MOVE_UM)
	@for move in $(COMPACT_IR_MOVES); do \
	  shift_x=$${move%_y*}; \
	  python3 flow/bumps.py $(COMPACT_RESULTS)/6_final.def --origin edges --shift $${shift_x#x} $${move#*_y} \
	    --moved-copy $(COMPACT_SIGNOFF_CONFIG) $(COMPACT_IR_MOVED)/$(COMPACT_IR_MOVE_UM)/$$move.toml || exit 1; \
	done
	@for move in $(COMPACT_IR_MOVES); do \
	  signoff run $(COMPACT_IR_MOVED)/$(COMPACT_IR_MOVE_UM)/$$move.toml --only ir \
	    --out $(BUILD)/signoff/$(COMPACT)_ir_$$move > $(COMPACT_IR_MOVED)/$(COMPACT_IR_MOVE_UM)/$$move.log 2>&1 & \
	done; wait
	python3 scripts/ir_moved.py --limit 3 $(foreach move,$(COMPACT_IR_MOVES),$(move)=$(BUILD)/signoff/$(COMPACT)_ir_$(move))

# picture of the routed derivative for the documents, as for rsd
compact-layout-image: $(COMPACT_RESULTS)/6_final.odb
	@$(COMPACT_MAKE) $(COMPACT_RESULTS)/layout.png
	cp $(COMPACT_RESULTS)/layout.png doc/layout_rsd_compact.png

all: compact-layout-image

# Review of the floorplan at global placement: region densities of the cells where global placement put them, and a
# congestion map from a global route of the placed layout (flow/congestion_map.tcl, in the open OpenROAD for its
# pictures)
compact-review: $(COMPACT_RESULTS)/3_place.odb
	python3 scripts/region_density.py $(COMPACT_RESULTS)/3_global_place.def --floorplan $(COMPACT_RESULTS)/2_floorplan.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(COMPACT_RESULTS)/reports/3_global_place_regions.rpt
	python3 scripts/region_density.py $(COMPACT_RESULTS)/3_place.def --floorplan $(COMPACT_RESULTS)/2_floorplan.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --out $(COMPACT_RESULTS)/reports/3_place_regions.rpt
	RESULTS_DIR=$(COMPACT_RESULTS) REPORTS_DIR=$(COMPACT_RESULTS)/reports NETLIST=$(COMPACT_RESULTS)/1_synth.v \
	  SDC_FILE=$(COMPACT_FUNC_SDC) FLOW_SETTINGS=$(COMPACT_SETTINGS) CONGESTION_DEF=$(COMPACT_RESULTS)/3_place.def \
	  CONGESTION_PREFIX=$(COMPACT_RESULTS)/reports/3_place_congestion QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui -threads $(PNR_THREADS) flow/congestion_map.tcl > $(COMPACT_RESULTS)/reports/3_place_congestion.log 2>&1
	@grep -A12 '^Layer' $(COMPACT_RESULTS)/reports/3_place_congestion.log | grep -E '^(Layer|M[0-9]|Total)'
	python3 scripts/congestion_summary.py $(COMPACT_RESULTS)/reports/3_place_congestion.csv \
	  --def $(COMPACT_RESULTS)/3_place.def --lef $(MACRO_LEFS) --spares spare_

# sign-off's testbench runs of the derivative at one lane, for continuous integration
compact-signoff-bench: $(COMPACT_DESIGN_JSON)
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(COMPACT)_bench

# early sign-off of the derivative's placed design, for continuous integration
compact-early: $(COMPACT_RESULTS)/3_place.def $(COMPACT_DESIGN_JSON)
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_RESULTS)/3_place.def --out $(BUILD)/signoff/$(COMPACT)_early

endif

# Deepest band from a die edge to the nearest bump row or column of either rail (design review C5): rsd's worst
COMPACT_MAX_BAND_UM := 31.3

# hand-off views of the derivative; its top keeps the name rsd
HANDOFF_EXTRA += $(COMPACT_RESULTS):$(DESIGN):$(COMPACT_SIGNOFF_CONFIG):$(COMPACT_FUNC_SDC):$(COMPACT_SHIFT_SDC):$(COMPACT_SETTINGS)
