# antiparos-rsd build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build
DESIGN := rsd
RESULTS := $(BUILD)/$(DESIGN)
FUNC_SDC := constraints/rsd_func.sdc
SHIFT_SDC := constraints/rsd_shift.sdc

# RTL sources: rtl/files.f lists them from the repository root, one a line
ifneq ($(wildcard rtl/files.f),)
RTL_FILES ?= $(shell sed -e 's|//.*||' rtl/files.f)
else
RTL_FILES ?= rtl/rsd_pkg.sv $(filter-out rtl/rsd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export RTL_FILES
# Macros of the RTL as NAME=VALUE words, for synthesis and the equivalence checks (a derivative's lane count)
RTL_DEFINES ?=
export RTL_DEFINES

.PHONY: all synth equiv equiv-place sdc-check sim ci unit-tests FORCE
.DELETE_ON_ERROR:
# The rules of the late change and the speed grade call make again for each file of theirs that another rule needs,
# so two of them side by side would build the same stage twice into one folder: targets run one at a time even under
# -j, and each tool keeps the thread count that tools/tools.mk gives it.
.NOTPARALLEL:

all: handoff layout-image

# A stage reruns when the content of its inputs changes, not their dates. Each stamp holds the inputs' sums and the
# settings, and is rewritten only when these differ, so a fresh checkout rebuilds nothing that is up to date.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo '$(2)'; } > $$new && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
$(RESULTS)/synth.inputs: FORCE
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SDC_INCLUDES) $(SYNTH_SCRIPT) tools/tools.mk,$(TOOL_VERSIONS) $(LIBS_SS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(RTL_DEFINES))

$(RESULTS)/1_synth.v: $(RESULTS)/synth.inputs
	$(SYNTH) $(SYNTH_SCRIPT) $(RESULTS) $(FUNC_SDC) 2>&1 | tee $(RESULTS)/synth.log
	@if grep '\[SDC-' $(RESULTS)/synth.log; then echo "synth: the constraints did not load cleanly"; exit 1; fi
	@grep -h -A12 '^cells' $(RESULTS)/synth/summary.txt

synth: $(RESULTS)/1_synth.v

# equivalence of the synthesized netlist with the RTL
$(RESULTS)/equiv.inputs: $(RESULTS)/1_synth.v FORCE
	$(call stamp,$(RTL_FILES) $(RESULTS)/1_synth.v tools/equiv.py tools/equiv.yaml,$(TOOL_VERSIONS) $(RTL_DEFINES))

$(RESULTS)/equiv/passed: $(RESULTS)/equiv.inputs
	$(EQUIV_RUNNER) --netlist $(RESULTS)/1_synth.v --stages $(RESULTS)/synth/stages --work $(RESULTS)/equiv
	@touch $@

equiv: $(RESULTS)/equiv/passed

# equivalence of the placed netlist, scan chains stitched, with the RTL
$(RESULTS)/equiv_place.inputs: $(RESULTS)/3_place.v FORCE
	$(call stamp,$(RTL_FILES) $(RESULTS)/3_place.v tools/equiv.py tools/equiv.yaml,$(TOOL_VERSIONS) $(RTL_DEFINES))

$(RESULTS)/equiv_place/passed: $(RESULTS)/equiv_place.inputs
	$(EQUIV_RUNNER) --scan --netlist $(RESULTS)/3_place.v --stages $(RESULTS)/synth/stages --work $(RESULTS)/equiv_place
	@touch $@

equiv-place: $(RESULTS)/equiv_place/passed

# Both modes' constraints must load on the netlist with no warning, also when read again after the clock tree.
sdc-check: $(RESULTS)/1_synth.v
	@for mode in func shift; do \
	  report=$(RESULTS)/synth/timing_$$mode.txt; \
	  sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	  if ! NETLIST=$(RESULTS)/1_synth.v SDC=$$sdc $(PNR) tools/sdc_check.tcl > $$report 2>&1; then \
	    tail -5 $$report; echo "sdc-check: $$mode mode: the router stopped, see $$report"; exit 1; \
	  fi; \
	  if grep -E '^(Warning|Error|\[WARNING|\[ERROR)' $$report; then \
	    echo "sdc-check: $$mode mode: warnings in $$report"; exit 1; \
	  fi; \
	  grep -A1 '^worst slack' $$report | sed "s/^/$$mode: /"; \
	done

# unit benches and the model's and checks' own tests
unit-tests:
	python3 -m pytest -q model/tests tests/test_checks.py tests/test_eco_stage.py
	BUILD=$(BUILD)/lane bash tests/lane/run.sh
	BUILD=$(BUILD)/front bash tests/front/run.sh
	BUILD=$(BUILD)/back bash tests/back/run.sh verilator
	BUILD=$(BUILD)/segdone LANES=3 bash tests/segdone/run.sh
	BUILD=$(BUILD)/segdone LANES=1 bash tests/segdone/run.sh

# The testbench's cycle count against release 1.2's, which counted from the time (verification notes, section Cycle
# count): equal logs at 1.0 ns on rsd and the late change, every run of the grade's RTL at 0.79 to 0.9 ns.
BENCH_COUNT_REF ?= 0e7d3b6

.PHONY: bench-edge-count
bench-edge-count:
	JOBS=$(SIM_THREADS) bash scripts/bench_edge_count.sh $(BENCH_COUNT_REF) $(BUILD)/bench_edge_count

# continuous integration: function, the testbench's runs of the 1.25 GHz grade at its clock, of the compact
# derivative at one lane and of its metal-only change with both test patches, the change's unit benches, the flow
# through global placement, equivalence of its netlist, the early sign-off on the placed design and the floorplan and
# scan targets, the early sign-off of the grade on its placed design, and the derivative's early sign-off and
# floorplan check on its placed design, with the same check failing on rsd's settings and without the control band's
# spare cells. Every step runs, and the summary counts them.
CI_STEPS := ci-unit ci-signoff ci-grade-bench ci-compact-bench ci-metal-unit ci-metal-bench ci-place ci-equiv ci-early \
            ci-floorplan ci-grade-early ci-compact-early ci-compact-floorplan

.PHONY: ci ci-unit ci-signoff ci-grade-bench ci-compact-bench ci-metal-unit ci-metal-bench ci-place ci-equiv ci-early \
        ci-floorplan ci-grade-early ci-compact-early ci-compact-floorplan

ci-unit: unit-tests
ci-signoff:
	signoff run signoff/rsd.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
ci-place: place
ci-equiv: equiv-place
ci-early: place
	signoff run signoff/rsd.toml --early $(RESULTS)/3_place.def --out $(BUILD)/signoff/early
ci-floorplan: check-floorplan
ci-grade-bench: grade-signoff-bench
ci-grade-early: grade-early
ci-compact-bench: compact-signoff-bench
ci-compact-early: compact-early
ci-compact-floorplan: compact-check-floorplan compact-check-floorplan-rsd compact-check-spares-missing
ci-metal-unit: metal-unit-tests
ci-metal-bench: metal-signoff-bench

ci:
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "ci: $$passed passed, $$count failed$${failed:+ (}$${failed# }$${failed:+)}"; \
	test $$count -eq 0

FORCE:

-include flow/flow.mk
-include flow/checks.mk
-include flow/ir.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include flow/late_change.mk
-include flow/grade.mk
-include flow/compact.mk
-include flow/metal.mk
