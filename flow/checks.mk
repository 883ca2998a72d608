# Own checks of a layout as a drop-in for rsd, included by the top Makefile after flow/flow.mk

CHECK_REPORTS := $(RESULTS)/reports
CHECK_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(CHECK_REPORTS) NETLIST=$(RESULTS)/1_synth.v \
            FLOW_SETTINGS=$(FLOW_SETTINGS)
CHECK_MODES := func shift

.PHONY: check-drop-in check-clock-slew check-hold

# The checks read the layout in $(RESULTS) as it stands. They name none of its files as a prerequisite, because the
# stages' stamps would rebuild the layout under another set of variables, so a missing file fails the check instead.

# Pins, die and macros against rsd, and the abstracts when both are named. DROP_IN_DEF can name the final DEF.
DROP_IN_DEF ?= $(RESULTS)/3_place.def
DROP_IN_REFERENCE ?= $(BUILD)/rsd/3_place.def
DROP_IN_LEF ?=
DROP_IN_REFERENCE_LEF ?=
DROP_IN_ABSTRACTS = $(if $(DROP_IN_LEF)$(DROP_IN_REFERENCE_LEF),--lef $(DROP_IN_LEF) --reference-lef $(DROP_IN_REFERENCE_LEF))

check-drop-in:
	python3 scripts/check_drop_in.py $(DROP_IN_DEF) --reference $(DROP_IN_REFERENCE) $(DROP_IN_ABSTRACTS) \
	  --macro-lef $(MACRO_LEFS)

# Slew on the clock network at every corner and in both modes, against the constraints' clock-path limit. Each
# corner and mode gets a session of its own, so that no corner's libraries or mode's constants reach another.
CLOCK_SLEW_CORNERS := ss tt ff
CLOCK_SLEW_TABLES = $(foreach corner,$(CLOCK_SLEW_CORNERS),$(foreach mode,$(CHECK_MODES),\
                      $(CHECK_REPORTS)/clock_slew_$(corner)_$(mode).tsv))

check-clock-slew:
	@test -f $(RESULTS)/6_final.odb && test -f $(RESULTS)/6_final.spef || \
	  { echo "check-clock-slew: FAIL, 6_final.odb or 6_final.spef missing in $(RESULTS)"; exit 1; }
	@mkdir -p $(CHECK_REPORTS)
	@rm -f $(CLOCK_SLEW_TABLES)
	@for corner in $(CLOCK_SLEW_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	    log=$(CHECK_REPORTS)/clock_slew_$${corner}_$$mode.log; \
	    echo "check-clock-slew: $$corner $$mode ($$sdc)"; \
	    if ! $(CHECK_ENV) SDC_FILE=$$sdc CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	        $(PNR) flow/check_clock_slew.tcl > $$log 2>&1; then \
	      tail -5 $$log; echo "check-clock-slew: FAIL, the $$corner $$mode session stopped, see $$log"; exit 1; \
	    fi; \
	  done; \
	done
	python3 scripts/check_clock_slew.py $(strip $(CLOCK_SLEW_TABLES)) --corners $(CLOCK_SLEW_CORNERS) \
	  --modes $(CHECK_MODES) --out $(CHECK_REPORTS)/clock_slew.tsv

# Hold at FF on every endpoint in both modes (specification, section Timing, Hold margin)
HOLD_MIN_PS ?= 11
# units whose worst hold is listed too, as NAME=PREFIX[,PREFIX...]
HOLD_UNITS ?=
HOLD_TABLES = $(foreach mode,$(CHECK_MODES),$(CHECK_REPORTS)/hold_ff_$(mode).tsv)

check-hold:
	@test -f $(RESULTS)/6_final.odb && test -f $(RESULTS)/6_final.spef || \
	  { echo "check-hold: FAIL, 6_final.odb or 6_final.spef missing in $(RESULTS)"; exit 1; }
	@mkdir -p $(CHECK_REPORTS)
	@rm -f $(HOLD_TABLES)
	@for mode in $(CHECK_MODES); do \
	  sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	  log=$(CHECK_REPORTS)/hold_ff_$$mode.log; \
	  echo "check-hold: FF $$mode ($$sdc)"; \
	  if ! $(CHECK_ENV) SDC_FILE=$$sdc CHECK_MODE=$$mode $(PNR) flow/check_hold.tcl > $$log 2>&1; then \
	    tail -5 $$log; echo "check-hold: FAIL, the $$mode session stopped, see $$log"; exit 1; \
	  fi; \
	done
	python3 scripts/check_hold.py $(strip $(HOLD_TABLES)) --modes $(CHECK_MODES) --margin $(HOLD_MIN_PS) \
	  --out $(CHECK_REPORTS)/hold_ff.tsv $(addprefix --unit ,$(HOLD_UNITS))

# Skew between the core_clk and cfg_clk pins that the crossings allow, each way, at SS and FF in both modes
# (integration notes, section Clocks and resets). CROSS_CLOCK_MIN_PS is the skew that the notes allow.
CROSS_CLOCK_CORNERS := ss ff
CROSS_CLOCK_MIN_PS ?= 12
CROSS_CLOCK_NAME ?= $(DESIGN)
CROSS_CLOCK_TABLES = $(foreach corner,$(CROSS_CLOCK_CORNERS),$(foreach mode,$(CHECK_MODES),\
                       $(CHECK_REPORTS)/cross_clock_$(corner)_$(mode).tsv))

.PHONY: check-cross-clock
check-cross-clock:
	@test -f $(RESULTS)/6_final.odb && test -f $(RESULTS)/6_final.spef || \
	  { echo "check-cross-clock: FAIL, 6_final.odb or 6_final.spef missing in $(RESULTS)"; exit 1; }
	@mkdir -p $(CHECK_REPORTS)
	@rm -f $(CROSS_CLOCK_TABLES)
	@for corner in $(CROSS_CLOCK_CORNERS); do \
	  for mode in $(CHECK_MODES); do \
	    sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	    log=$(CHECK_REPORTS)/cross_clock_$${corner}_$$mode.log; \
	    echo "check-cross-clock: $$corner $$mode ($$sdc)"; \
	    if ! $(CHECK_ENV) SDC_FILE=$$sdc CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	        $(PNR) flow/cross_clock.tcl > $$log 2>&1; then \
	      tail -5 $$log; echo "check-cross-clock: FAIL, the $$corner $$mode session stopped, see $$log"; exit 1; \
	    fi; \
	  done; \
	done
	python3 scripts/cross_clock.py $(strip $(CROSS_CLOCK_TABLES)) --corners $(CROSS_CLOCK_CORNERS) \
	  --modes $(CHECK_MODES) --name $(CROSS_CLOCK_NAME) --min-ps $(CROSS_CLOCK_MIN_PS) \
	  --out $(CHECK_REPORTS)/cross_clock.tsv
