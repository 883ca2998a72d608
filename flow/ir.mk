# Our own static drop analysis of the final database, with the bump pattern moved, included by the top Makefile

# The pattern is moved by IR_SHIFT_UM in x and y, each of the four ways, and the worst rail of the worst way must stay
# within IR_LIMIT_PCT of the supply. IR_MACRO_MW is each memory's power on top of its Liberty power, at the clock of
# FUNC_SDC (specification, section Power grid and routing). A speed grade passes its own.
IR_SHIFT_UM ?= 3
IR_LIMIT_PCT ?= 3
IR_MACRO_MW ?= fakeregfile_128x64=4.0 fakeregfile_64x64=4.0 fakeram_256x64=3.0
IR_SUPPLY := 0.7
# The bump lattices count from the die's centre (rsd, the grade) or from its edges (rsd_compact); see flow/bumps.py.
IR_BUMP_ORIGIN ?= centre
IR_OUT = $(RESULTS)/ir_shift

# Data nets toggle 0.065 times a cycle, which gives rsd's standard cells the 14.7 mW that sign-off reads at the
# workload. The timer keeps every clock running, so the clock gates' trees, registers and memories are taken on
# IR_GATED_CLOCK_SHARE of the cycles instead. In the workload the syndrome banks' gates are open on about half of
# the cycles, and those of the lanes and the reconstruction pages on less.
IR_ACTIVITY ?= 0.065
IR_GATED_CLOCK_SHARE ?= 0.5

IR_PATTERNS = x0_y0 $(foreach x,$(IR_SHIFT_UM) -$(IR_SHIFT_UM),$(foreach y,$(IR_SHIFT_UM) -$(IR_SHIFT_UM),x$(x)_y$(y)))
IR_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(IR_OUT) NETLIST=$(RESULTS)/6_final.v SDC_FILE=$(FUNC_SDC) \
         FLOW_SETTINGS=$(FLOW_SETTINGS) IR_SUPPLY=$(IR_SUPPLY) IR_ACTIVITY=$(IR_ACTIVITY) \
         IR_GATED_CLOCK_SHARE=$(IR_GATED_CLOCK_SHARE) IR_PATTERNS="$(IR_PATTERNS)" IR_MACRO_MW="$(IR_MACRO_MW)"

.PHONY: check-ir-shift

check-ir-shift: $(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.spef
	rm -rf $(IR_OUT)
	mkdir -p $(IR_OUT)
	for pattern in $(IR_PATTERNS); do \
	  shift_x=$${pattern%_y*}; \
	  python3 flow/bumps.py $(RESULTS)/6_final.def --vsrc $(IR_OUT)/sources/$$pattern --origin $(IR_BUMP_ORIGIN) \
	    --shift $${shift_x#x} $${pattern#*_y} --supply $(IR_SUPPLY) || exit 1; \
	done
	$(IR_ENV) $(PNR) flow/ir_drop.tcl 2>&1 | tee $(IR_OUT)/ir_drop.log
	python3 scripts/check_ir_shift.py $(IR_OUT)/ir_drop.log --shift $(IR_SHIFT_UM) --limit $(IR_LIMIT_PCT)
