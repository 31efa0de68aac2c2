# Top level layout stages: floorplan, power grid, bumps and placement

JENC_BUILD := build/jenc
JENC_NETLIST ?= $(JENC_BUILD)/synth.v
LANE_LEF ?= build/jenc_lane/jenc_lane.lef
LANE_LIB ?=
JENC_FLOW := flow/jenc/setup.tcl flow/common/libraries.tcl flow/common/platform.tcl
JENC_ENV = RESULTS=$(JENC_BUILD) NETLIST=$(JENC_NETLIST) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)

.PHONY: jenc-floorplan jenc-pdn jenc-bumps jenc-place

jenc-floorplan: $(JENC_BUILD)/floorplan.odb
jenc-pdn: $(JENC_BUILD)/pdn.odb
jenc-bumps: signoff/jenc.bumps.toml
jenc-place: $(JENC_BUILD)/placed.odb

$(JENC_BUILD)/floorplan.odb: $(JENC_NETLIST) $(LANE_LEF) flow/jenc/floorplan.tcl $(JENC_FLOW)
	mkdir -p $(JENC_BUILD)
	$(JENC_ENV) $(PNR) flow/jenc/floorplan.tcl > $(JENC_BUILD)/floorplan.log 2>&1

$(JENC_BUILD)/pdn.odb: $(JENC_BUILD)/floorplan.odb flow/jenc/pdn.tcl $(JENC_FLOW)
	$(JENC_ENV) $(PNR) flow/jenc/pdn.tcl > $(JENC_BUILD)/pdn.log 2>&1

signoff/jenc.bumps.toml: $(JENC_BUILD)/pdn.odb flow/jenc/bumps.tcl $(JENC_FLOW)
	$(JENC_ENV) $(PNR) flow/jenc/bumps.tcl > $(JENC_BUILD)/bumps.log 2>&1

$(JENC_BUILD)/placed.odb: $(JENC_BUILD)/pdn.odb flow/jenc/place.tcl $(JENC_FLOW) constraints/jenc/func.sdc
	$(JENC_ENV) $(PNR) flow/jenc/place.tcl > $(JENC_BUILD)/place.log 2>&1
