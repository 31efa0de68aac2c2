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
# Register clock gates: one ICGx4 for up to 92 fF of clock pins, so that a gate serves an enable's registers
# together. A gate's clock pin (2.19 fF) weighs as much as four or five register clock pins (0.48 fF), so an
# enable of fewer than 4 bits keeps its multiplexer; a floor of 8 bits cost the lane 0.12 mW.
SYNTH_CLOCK_GATE = ICGx4_ASAP7_75t_R
SYNTH_CLOCK_GATE_MIN_BITS = 4
SYNTHESIZE = SYNTH_THREADS=$(THREADS) SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) $(PIN) gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -1)
MACRO_LIBS = $(foreach sram,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(LIB_DIR)/$(sram).lib)
# The equivalence reference reads the RTL's own kit cells (the SRAM wrappers' clock gates) from the sequential
# library, which goes first since the first sets the time unit.
REFERENCE_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(MACRO_LIBS)

# Place and route: OpenROAD's commands in laypnr
PNR = $(PIN) laypnr -threads $(THREADS) -exit
PNR_VERSION = $(shell laypnr -version 2>&1 | head -1)

# Equivalence of a saved layout stage with the RTL:
# $(call prove_equal,TOP,DATABASE,FOLDER,RTL FILES,PARAMETERS,SYNTHESIS FOLDER,LOG PREFIX)
# eqcheck refuses paths through a symbolic link and inputs in its own folder, so FOLDER is a real path and the
# inputs lie one folder below it.
define prove_equal
	@rm -rf $(3) && mkdir -p $(3)/inputs
	$(PIN) gatesyn ref --top $(1) $(foreach setting,$(5),-G $(setting)) $(foreach lib,$(REFERENCE_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(3)/inputs/findings.txt -o $(3)/inputs/reference.v $(4) > $(7)_reference.log 2>&1
	EQ_DB=$(2) EQ_NETLIST=$(3)/inputs/netlist.v $(PNR) tools/eqcheck_netlist.tcl > $(7)_netlist.log 2>&1
	cp -r $(realpath $(6))/hints $(3)/inputs/hints
	EQ_TOP=$(1) EQ_DIR=$(3) EQ_THREADS=$(THREADS) python3 tools/eqcheck_job.py > $(3)/job.yaml
	cd $(3) && $(PIN) eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -h "Verdict" eqcheck.log | cut -c 1-300; \
	  echo "exit $$status"; exit $$status
endef

# Sign-off
SIGNOFF = signoff

# Simulation: four-state runs of a file list, and runs that also write a SAIF of the nets
SIMULATE = tools/simulate.sh
SIMULATE_ACTIVITY = tools/sim_activity.sh
