# rsd_1g25, the block with the late change at 1.25 GHz (specification, section Speed grade rsd_1g25), included by
# the top Makefile after flow/late_change.mk. It is built from synthesis on by the rules of rsd, from the late
# change's patched copy, with its own constraints (constraints/rsd_1g25_*.sdc, which read rsd's at the grade's
# clocks) and its own settings (flow/rsd_1g25.tcl, read by flow/setup.tcl over rsd's), into $(BUILD)/rsd_1g25.

GRADE := rsd_1g25
GRADE_RESULTS := $(BUILD)/$(GRADE)
GRADE_FUNC_SDC := constraints/$(GRADE)_func.sdc
GRADE_SHIFT_SDC := constraints/$(GRADE)_shift.sdc
GRADE_SDC_INCLUDES := constraints/rsd_func.sdc constraints/rsd_shift.sdc
GRADE_SETTINGS := flow/$(GRADE).tcl
GRADE_SIGNOFF_CONFIG := signoff/$(GRADE).toml
GRADE_SIGNOFF_OUT := $(BUILD)/signoff/$(GRADE)
GRADE_DESIGN_JSON := $(GRADE_RESULTS)/design.json

GRADE_PIN_REFERENCE := $(RESULTS)/2_floorplan.def
GRADE_MAKE = $(MAKE) --no-print-directory RESULTS=$(GRADE_RESULTS) FUNC_SDC=$(GRADE_FUNC_SDC) \
             SHIFT_SDC=$(GRADE_SHIFT_SDC) SDC_INCLUDES="$(GRADE_SDC_INCLUDES)" FLOW_SETTINGS=$(GRADE_SETTINGS) \
             PIN_REFERENCE_DEF=$(GRADE_PIN_REFERENCE) PRE_GLOBAL_PLACE_TCL=flow/solver_padding.tcl RTL_FILES="$(ECO_RTL_FILES)"

# The rules of rsd serve the grade in a make of their own, with RESULTS set to the grade's folder, which must not
# see the rules below.
ifneq ($(RESULTS),$(GRADE_RESULTS))

GRADE_STAGES := 1_synth.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_route.odb 5_eco.odb 6_final.odb
GRADE_FILES := 2_floorplan.def 3_place.def 3_place.v scan_chains.txt 5_route.def 5_eco.def \
               6_final.def 6_final.v 6_final.spef 6_final.sdc equiv/passed equiv_place/passed

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-eco grade-final grade-gds \
        grade-sdc-check grade-equiv grade-design

$(addprefix $(GRADE_RESULTS)/,$(GRADE_STAGES) $(GRADE_FILES)): $(ECO_SRC)/files.f $(GRADE_PIN_REFERENCE) FORCE
	@$(GRADE_MAKE) $@

grade-synth: $(GRADE_RESULTS)/1_synth.v
grade-floorplan: $(GRADE_RESULTS)/2_floorplan.odb
grade-place: $(GRADE_RESULTS)/3_place.odb
grade-cts: $(GRADE_RESULTS)/4_cts.odb
grade-route: $(GRADE_RESULTS)/5_route.odb
grade-eco: $(GRADE_RESULTS)/5_eco.odb
grade-final: $(GRADE_RESULTS)/6_final.odb

grade-sdc-check: $(GRADE_RESULTS)/1_synth.v
	@$(GRADE_MAKE) sdc-check

grade-equiv: $(GRADE_RESULTS)/equiv/passed $(GRADE_RESULTS)/equiv_place/passed

# The grade's design description: the patched copy's, at the grade's clocks and with its constraints
$(GRADE_DESIGN_JSON): $(ECO_SRC)/files.f scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $(ECO_SRC)/design.json --out $@ --clock core_clk=0.8 --clock cfg_clk=1.6 \
	  --sdc $(GRADE_FUNC_SDC)

grade-design: $(GRADE_DESIGN_JSON)

# The DEF comes with the database, and the GDS depends on both, as for the late change.
$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/6_final.odb $(GRADE_RESULTS)/6_final.def flow/gds.py
	$(PYTHON_KLAYOUT) flow/gds.py $(GRADE_RESULTS)/6_final.def --out $@ --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --black-box $(MACRO_NAMES) \
	  2>&1 | tee $(GRADE_RESULTS)/gds.log

grade-gds: $(GRADE_RESULTS)/6_final.gds

# own checks of the grade
GRADE_OWN_CHECKS := grade-scan-shift grade-check-vt grade-xprop grade-latency grade-check-floorplan grade-check-m7 \
                    grade-check-bumps grade-check-drop-in grade-check-hold grade-check-clock-slew grade-check-ir-shift \
                    grade-check-cross-clock
GRADE_MACRO_MW := fakeregfile_128x64=5.0 fakeregfile_64x64=5.0 fakeram_256x64=3.75

.PHONY: $(GRADE_OWN_CHECKS) grade-signoff grade-early grade-signoff-bench grade-signoff-ir-moved grade-layout-image

grade-scan-shift: $(GRADE_RESULTS)/6_final.v $(GRADE_RESULTS)/scan_chains.txt
	python3 scripts/scan_shift.py --netlist $(GRADE_RESULTS)/6_final.v --chains $(GRADE_RESULTS)/scan_chains.txt \
	  --liberty $(LIBS_TT) --models $(ECO_MACRO_MODELS) --work $(GRADE_RESULTS)/scan_shift --jobs $(SIM_THREADS)

grade-check-vt: $(GRADE_RESULTS)/6_final.v
	python3 scripts/check_vt.py $(GRADE_RESULTS)/6_final.v

# The grade's RTL is the late change's patched copy, whose four-state run and latency benches these are.
grade-xprop: eco-xprop
grade-latency: eco-latency

# Utilization and chains by the grade's settings, and every macro where release 1.0 has it
grade-check-floorplan: $(GRADE_RESULTS)/3_place.def $(GRADE_RESULTS)/2_floorplan.def $(GRADE_RESULTS)/scan_chains.txt \
                       $(RESULTS)/6_final.def
	python3 scripts/check_floorplan.py $(GRADE_RESULTS)/3_place.def \
	  --floorplan $(GRADE_RESULTS)/2_floorplan.def \
	  --frozen $(RESULTS)/6_final.def \
	  --chains $(GRADE_RESULTS)/scan_chains.txt \
	  --settings flow/setup.tcl --settings $(GRADE_SETTINGS) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

grade-check-m7: $(GRADE_RESULTS)/6_final.def
	python3 scripts/check_m7.py $(GRADE_RESULTS)/6_final.def --lef $(TECH_LEF)

grade-check-bumps: $(GRADE_RESULTS)/6_final.def
	python3 flow/bumps.py $(GRADE_RESULTS)/6_final.def --check $(GRADE_SIGNOFF_CONFIG)

# The same die, pins and macros as rsd, in the placed DEF and in the hand-off abstract
grade-check-drop-in: $(GRADE_RESULTS)/3_place.def $(RESULTS)/3_place.def $(HANDOFF_NAME).lef
	@$(MAKE) --no-print-directory HANDOFF_RESULTS=$(GRADE_RESULTS) HANDOFF=$(GRADE_RESULTS)/handoff \
	  $(GRADE_RESULTS)/handoff/$(DESIGN).lef
	@$(GRADE_MAKE) check-drop-in DROP_IN_REFERENCE=$(RESULTS)/3_place.def \
	  DROP_IN_LEF=$(GRADE_RESULTS)/handoff/$(DESIGN).lef DROP_IN_REFERENCE_LEF=$(HANDOFF_NAME).lef

grade-check-hold: $(GRADE_RESULTS)/6_final.odb
	@$(GRADE_MAKE) check-hold

grade-check-clock-slew: $(GRADE_RESULTS)/6_final.odb
	@$(GRADE_MAKE) check-clock-slew

grade-check-cross-clock: $(GRADE_RESULTS)/6_final.odb
	@$(GRADE_MAKE) check-cross-clock CROSS_CLOCK_NAME=rsd_1g25

grade-check-ir-shift: $(GRADE_RESULTS)/6_final.odb
	@$(GRADE_MAKE) check-ir-shift IR_MACRO_MW="$(GRADE_MACRO_MW)"

# Sign-off of the grade: its GDS, the sign-off command on its own configuration and its own checks. make signoff runs
# it after those of rsd and the late change.
grade-signoff: $(GRADE_RESULTS)/6_final.gds $(GRADE_DESIGN_JSON)
	@failed=""; \
	signoff run $(GRADE_SIGNOFF_CONFIG) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "grade-signoff: failed:$$failed"; exit 1; \
	fi; \
	echo "grade-signoff: the sign-off command and all own checks of rsd_1g25 passed"

SIGNOFF_EXTRA += grade-signoff
signoff: $(GRADE_RESULTS)/6_final.gds

# Sign-off's drop check on the routed grade with the top's bump pattern moved by GRADE_IR_MOVE_UM in x and y, in each
# of the four diagonal directions, for the bump tolerance that the integration notes give the top. Each run reads a
# copy of the grade's configuration in the build folder that differs from it only in its power sources (flow/bumps.py
# --moved-copy), and writes into an output folder of its own; the four run side by side.
GRADE_IR_MOVE_UM ?= 3
GRADE_IR_MOVES = $(foreach x,$(GRADE_IR_MOVE_UM) -$(GRADE_IR_MOVE_UM),\
                   $(foreach y,$(GRADE_IR_MOVE_UM) -$(GRADE_IR_MOVE_UM),x$(x)_y$(y)))
GRADE_IR_MOVED := $(GRADE_RESULTS)/ir_moved

grade-signoff-ir-moved: $(GRADE_RESULTS)/6_final.gds $(GRADE_DESIGN_JSON)
	@rm -rf $(GRADE_IR_MOVED)/$(GRADE_IR_MOVE_UM)
	@for move in $(GRADE_IR_MOVES); do \
	  shift_x=$${move%_y*}; \
	  python3 flow/bumps.py $(GRADE_RESULTS)/6_final.def --shift $${shift_x#x} $${move#*_y} \
	    --moved-copy $(GRADE_SIGNOFF_CONFIG) $(GRADE_IR_MOVED)/$(GRADE_IR_MOVE_UM)/$$move.toml || exit 1; \
	done
	@for move in $(GRADE_IR_MOVES); do \
	  signoff run $(GRADE_IR_MOVED)/$(GRADE_IR_MOVE_UM)/$$move.toml --only ir \
	    --out $(BUILD)/signoff/$(GRADE)_ir_$$move > $(GRADE_IR_MOVED)/$(GRADE_IR_MOVE_UM)/$$move.log 2>&1 & \
	done; wait
	python3 scripts/ir_moved.py --limit 3 $(foreach move,$(GRADE_IR_MOVES),$(move)=$(BUILD)/signoff/$(GRADE)_ir_$(move))

# picture of the routed grade for the documents, as for rsd
grade-layout-image: $(GRADE_RESULTS)/6_final.odb
	@$(GRADE_MAKE) $(GRADE_RESULTS)/layout.png
	cp $(GRADE_RESULTS)/layout.png doc/layout_rsd_1g25.png

all: grade-layout-image

# sign-off's testbench runs of the grade at its own clock, for continuous integration
grade-signoff-bench: $(GRADE_DESIGN_JSON)
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/$(GRADE)_bench

# early sign-off of the grade's placed design, for continuous integration
grade-early: $(GRADE_RESULTS)/3_place.def $(GRADE_DESIGN_JSON)
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_RESULTS)/3_place.def --out $(BUILD)/signoff/$(GRADE)_early

endif

# hand-off views of the grade, beside rsd's; its top keeps the name rsd
HANDOFF_EXTRA += $(GRADE_RESULTS):$(DESIGN):$(GRADE_SIGNOFF_CONFIG):$(GRADE_FUNC_SDC):$(GRADE_SHIFT_SDC)
