# GDS, the project's own checks and the sign-off of rsd, included by the top Makefile after tools/tools.mk

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
MACRO_MODELS := $(foreach macro,$(MACRO_NAMES),rtl/models/$(macro).v)
OWN_CHECKS := scan-shift check-vt xprop latency check-floorplan check-m7 check-bumps check-cross-clock

.PHONY: gds scan-shift check-vt xprop latency signoff check-bumps bumps

# GDS: the routed DEF with the kit's cells; the memories have no layout and stay black boxes
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/gds.py
	$(PYTHON_KLAYOUT) flow/gds.py $< --out $@ --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --black-box $(MACRO_NAMES) \
	  2>&1 | tee $(RESULTS)/gds.log

gds: $(RESULTS)/6_final.gds

# Every sign-off configuration feeds the grid at the bump points that flow/bumps.py finds on the routed M9 straps.
# The late change and the speed grade keep M8, M9 and the bumps, so the frozen layout serves all three, and the grade's
# own check holds its configuration to its own straps too.
BUMP_CONFIGS := signoff/rsd.toml signoff/rsd_eco.toml signoff/rsd_1g25.toml

check-bumps: $(RESULTS)/6_final.def
	python3 flow/bumps.py $< --check $(BUMP_CONFIGS)

bumps: $(RESULTS)/6_final.def
	python3 flow/bumps.py $< --write $(BUMP_CONFIGS)

# scan shift through every chain of the final netlist
scan-shift: $(RESULTS)/6_final.v $(RESULTS)/scan_chains.txt
	python3 scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt \
	  --liberty $(LIBS_TT) --models $(MACRO_MODELS) --work $(BUILD)/scan_shift --jobs $(SIM_THREADS)

# SLVT share of the final netlist
check-vt: $(RESULTS)/6_final.v
	python3 scripts/check_vt.py $(RESULTS)/6_final.v

# Four-state run of the RTL from an unknown start. XPROP_RTL and XPROP_BENCH name other file lists, such as those
# of a changed copy.
XPROP_RTL ?= rtl/files.f
XPROP_BENCH ?= tests/xprop/xprop.f
XPROP_BUILD ?= $(BUILD)/xprop
XPROP_SEED ?= 1
# macros of the RTL for the run, as NAME=VALUE words (a derivative's lane count)
XPROP_DEFINES ?=

xprop:
	@mkdir -p $(XPROP_BUILD)
	$(call sim_bench,$(XPROP_RTL) $(XPROP_BENCH),xprop_tb,$(XPROP_SEED)) $(addprefix -D ,$(XPROP_DEFINES)) 2>&1 | tee $(XPROP_BUILD)/xprop.log
	@grep -qx 'XPROP PASS' $(XPROP_BUILD)/xprop.log || { echo "xprop: FAIL, see $(XPROP_BUILD)/xprop.log"; exit 1; }

# Column latency, from the syndrome read to the staging register: the lane bench gives the lane's share and the
# block bench the whole column at the lane count of the package. LATENCY_ROOT names another tree with the RTL and
# the benches, such as a changed copy. The block bench's figure is read from its whole log, since its script prints
# only the last lines.
LATENCY_ROOT ?= .
LATENCY_BUILD ?= $(BUILD)/latency
LANES := $(shell sed -n 's/^`define RSD_LANES \([0-9]*\)/\1/p' $(LATENCY_ROOT)/rtl/rsd_pkg.sv)
COLUMN_LATENCY_LIMIT := 18

latency:
	@mkdir -p $(LATENCY_BUILD)
	BUILD=$(LATENCY_BUILD)/lane bash $(LATENCY_ROOT)/tests/lane/run.sh 2>&1 | tee $(LATENCY_BUILD)/lane.log
	BUILD=$(LATENCY_BUILD)/back LANES=$(LANES) bash $(LATENCY_ROOT)/tests/back/run.sh verilator 2>&1 | tee $(LATENCY_BUILD)/back.log
	@lane=$$(sed -n 's/^FIGURE lane_latency \([0-9]*\)$$/\1/p' $(LATENCY_BUILD)/lane.log); \
	column=$$(sed -n 's/^column latency [0-9]* to \([0-9]*\) cycles.*/\1/p' $(LATENCY_BUILD)/back/verilator-lanes$(LANES)/run.log); \
	if [ -z "$$lane" ] || [ -z "$$column" ]; then \
	  echo "latency: FAIL, a bench printed no latency"; exit 1; \
	fi; \
	echo "FIGURE lane_latency $$lane"; \
	echo "FIGURE column_latency $$column"; \
	if [ "$$column" -gt $(COLUMN_LATENCY_LIMIT) ]; then \
	  echo "latency: FAIL, column latency $$column cycles, limit $(COLUMN_LATENCY_LIMIT)"; exit 1; \
	fi; \
	echo "latency: PASS, column latency $$column cycles, limit $(COLUMN_LATENCY_LIMIT)"

# Sign-off from a clean checkout: every stage to GDS, then the sign-off command and every own check, then the
# further sign-offs of SIGNOFF_EXTRA (the late change's, from flow/late_change.mk). All of them run, and the target
# fails at the end if any failed.
SIGNOFF_EXTRA ?=

signoff: $(RESULTS)/6_final.gds
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	for check in $(OWN_CHECKS) $(SIGNOFF_EXTRA); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "signoff: failed:$$failed"; exit 1; \
	fi; \
	echo "signoff: the sign-off command and all own checks passed"
