# Tool commands and kit views for the Makefile and flow/flow.mk

# threads
SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= 8
SIM_THREADS ?= 4

# commands
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -exit -no_splash -threads $(PNR_THREADS)
SIM := poppy sim --threads $(SIM_THREADS)
SIM_VERILATE := poppy verilate
EQUIV := eqcheck
EQUIV_RUNNER := python3 tools/equiv.py
TOOL_VERSIONS = $(shell gatesyn --version 2>/dev/null | head -1; laypnr --version 2>/dev/null | head -1; \
                  poppy --version 2>/dev/null | head -1; eqcheck --version 2>/dev/null | head -1)

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# standard-cell Liberty by corner and Vt: $(call kit_libs,CORNER,VT)
kit_libs = $(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_, \
             AO_$(2)_$(1)_nldm_211120.lib.gz \
             INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
             OA_$(2)_$(1)_nldm_211120.lib.gz \
             SIMPLE_$(2)_$(1)_nldm_211120.lib.gz \
             SEQ_$(2)_$(1)_nldm_220123.lib)

LIBS_SS_LVT := $(call kit_libs,SS,LVT)
LIBS_SS_SLVT := $(call kit_libs,SS,SLVT)
LIBS_TT_LVT := $(call kit_libs,TT,LVT)
LIBS_TT_SLVT := $(call kit_libs,TT,SLVT)
LIBS_FF_LVT := $(call kit_libs,FF,LVT)
LIBS_FF_SLVT := $(call kit_libs,FF,SLVT)
LIBS_SS := $(LIBS_SS_LVT) $(LIBS_SS_SLVT)
LIBS_TT := $(LIBS_TT_LVT) $(LIBS_TT_SLVT)
LIBS_FF := $(LIBS_FF_LVT) $(LIBS_FF_SLVT)

# memories: one typical view serves every corner
MACRO_NAMES := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(KIT_LEF_DIR)/$(macro).lef)

# physical views
TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells that synthesis must not pick. DFFHQx4 and DFFLQx4 have no scan twin, scan flops and latches come later
# from the layout flow, and the small xp and x1p sizes are barred as in the platform to ease congestion.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*

export SYNTH_THREADS PNR_THREADS EQUIV_THREADS SIM_THREADS
export PLATFORM_DIR LIBS_SS_LVT LIBS_SS_SLVT LIBS_TT_LVT LIBS_TT_SLVT LIBS_FF_LVT LIBS_FF_SLVT
export LIBS_SS LIBS_TT LIBS_FF MACRO_NAMES MACRO_LIBS MACRO_LEFS TECH_LEF CELL_LEFS SYNTH_DONT_USE

# Four-state run of a bench from file lists: $(call sim_bench,FILE_LISTS,TOP,SEED)
sim_bench = $(SIM) $(addprefix -f ,$(1)) --top $(2) --seed $(3)
