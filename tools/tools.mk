# Tool commands and options, included by the Makefile

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Threads and cores
THREADS ?= 8
CORES ?= 0-7
PIN := taskset -c $(CORES)

# Synthesis: the Makefile gives SYNTH_TOP, SYNTH_OUT, SYNTH_RTL, SYNTH_SDC, SYNTH_KEEP, SYNTH_PARAMETERS and
# SYNTH_BLACKBOXES; libraries and barred cells come from flow/common/libraries.tcl
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
SYNTHESIZE = SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) $(PIN) gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -1)
MACRO_LIBS = $(foreach sram,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(LIB_DIR)/$(sram).lib)

# Place and route: OpenROAD's commands in laypnr
PNR = $(PIN) laypnr -threads $(THREADS) -exit
PNR_VERSION = $(shell laypnr -version 2>&1 | head -1)

# Equivalence
EQCHECK = $(PIN) eqcheck
EQCHECK_VERSION = $(shell eqcheck --version 2>&1 | head -1)
REFERENCE = $(PIN) gatesyn ref

# Sign-off
SIGNOFF = signoff
