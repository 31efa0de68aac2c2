# Tool commands and options, included by the Makefile

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Threads and cores
THREADS ?= 8
CORES ?= 0-7
PIN := taskset -c $(CORES)

# Slow-corner cells in LVT and RVT; SLVT stays out until a path needs it
SYNTH_VTS ?= L R
SS_LIBS = $(foreach vt,$(SYNTH_VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(SYNTH_VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of synthesis
# DFFHQx4 has no scan twin. Scan flops come in by the flow's swap, and ICGx1 is the only clock gate.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* DFFASR* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R

# Synthesis: make SYNTH_TOP, SYNTH_OUT, SYNTH_RTL, SYNTH_SDC, SYNTH_KEEP, SYNTH_PARAMETERS and SYNTH_BLACKBOXES
# available to tools/synth.tcl
SYNTHESIZE = SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
  $(PIN) gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -1)

# Place and route: OpenROAD's commands in laypnr
PNR = $(PIN) laypnr -threads $(THREADS) -exit
PNR_VERSION = $(shell laypnr -version 2>&1 | head -1)

# Equivalence
EQCHECK = $(PIN) eqcheck
EQCHECK_VERSION = $(shell eqcheck --version 2>&1 | head -1)
REFERENCE = $(PIN) gatesyn ref

# Sign-off
SIGNOFF = signoff
