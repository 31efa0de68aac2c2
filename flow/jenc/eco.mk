# Release 2.2: ERROR.PWR_LOST as a metal-only change on release 2.1's routed top, included by the Makefile
#
# The frozen RTL, bench and flow stay as they are, so build/jenc is release 2.1's top exactly. The patches in eco/
# go onto copies under build/eco, the patched RTL is synthesized as the top always was, and the change itself is a
# script on release 2.1's routed database that writes build/jenc_eco.

ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/power_sequence.patch
ECO_VARS := -D top_design=$(ECO)/jenc.json -D top_synth=$(ECO_TOP)/1_synth.v -D top_build=$(ECO_TOP)
eco_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/jenc.json)

.PHONY: eco-sources eco-synth eco eco-gds eco-signoff eco-checks eco-picture eco-top-picture

# Patched copies and the ECO's design file
$(ECO)/patches.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) eco/apply_patches.py designs/jenc.json $(TOP_RTL) tb/jenc_tb.sv \
	  signoff/power_sequence_tb.sv,patches)

$(ECO)/jenc.json: $(ECO)/patches.stamp
	python3 eco/apply_patches.py --out $(ECO) $(ECO_PATCHES)

eco-sources: $(ECO)/jenc.json

# Synthesis of the patched RTL, with the top's script and settings: the reference for equivalence
$(ECO_TOP)/1_synth.stamp: $(ECO)/jenc.json FORCE
	$(call stamp,$(ECO)/jenc.json $(ECO)/patches.stamp $(TOP_SDC) Makefile flow/jenc/eco.mk tools/synth.tcl \
	  tools/tools.mk flow/common/libraries.tcl,$(SYNTH_VERSION))

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.stamp
	@mkdir -p $(ECO_TOP)/logs
	SYNTH_TOP=jenc SYNTH_OUT=$(ECO_TOP)/synth SYNTH_RTL="$(eco_files)" SYNTH_SDC=constraints/jenc/func.sdc \
	SYNTH_KEEP="jenc_ram_256x64 jenc_clock_gate jenc_sync jenc_clamp" SYNTH_PARAMETERS="" \
	SYNTH_BLACKBOXES="$(SRAMS) jenc_lane" $(SYNTHESIZE) > $(ECO_TOP)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/1_synth.log; exit 1; }
	cp $(ECO_TOP)/synth/synth.v $@
	@grep -h -E "^(cells|registers|area)" $(ECO_TOP)/synth/results.txt

eco-synth: $(ECO_TOP)/1_synth.v

# The change on release 2.1's routed top, which make rebuilds first
$(ECO_TOP)/6_final.stamp: $(TOP)/6_final.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/jenc/power_lost_eco.tcl flow/jenc/clamp_enable.tcl,$(PNR_VERSION))

$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.spef &: $(ECO_TOP)/6_final.stamp
	$(call layout_stage,$(ECO_TOP),flow/jenc/power_lost_eco.tcl,6_final_eco)
	@grep -E "^(cell|buffer|clock_leaf|router|antenna|worst)" $(ECO_TOP)/reports/power_lost_eco.txt

$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.spef: export LANE_LEF := $(LANE_LEF)
$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.spef: export LANE_LIB_SLOW := $(LANE_LIB_SLOW)
$(ECO_TOP)/6_final.odb $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.spef: export LANE_LIB_FAST := $(LANE_LIB_FAST)

eco: $(ECO_TOP)/6_final.odb

# GDS of the changed top, merged as the release's is
$(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb flow/jenc/merge_gds.py $(LANE_GDS)
	BUILD_DIR=$(ECO_TOP) LANE_GDS=$(LANE_GDS) python3 flow/jenc/merge_gds.py > $(ECO_TOP)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/6_gds.log; exit 1; }

eco-gds: $(ECO_TOP)/6_final.gds

# Sign-off of the changed top: the top's configuration with the ECO's files, its frozen table and goals
eco-signoff: lane-gds lane-views $(ECO)/jenc.json $(ECO_TOP)/1_synth.v $(ECO_TOP)/6_final.gds
	$(SIGNOFF) run signoff/jenc_eco.toml -j 4 $(ECO_VARS)

# Own checks on the changed top with the unchanged lane: the release's checks on the ECO's views, the spare list
# with the used spares, the floorplan targets, and both four-state runs on the patched RTL and bench
ECO_OWN_CHECKS := check-flat-timing check-slvt check-read-latency check-scan-shift check-idle-power check-ir-maps

eco-checks: export JENC_TOP_BUILD := $(ECO_TOP)
eco-checks: export JENC_TOP_SIGNOFF := jenc-eco
eco-checks: $(ECO)/jenc.json
	@status=0; for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
	    IR_MAPS_PNG=$(ECO_CHECKS_BUILD)/ir_png || status=1; done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares-decaps-eco mask-layers \
	  CHECKS_BUILD=$(ECO_CHECKS_BUILD) || status=1; \
	python3 signoff/check_floorplan.py --level jenc --def $(ECO_TOP)/6_final.def --lef $(LANE_LEF) --stage routed \
	  || status=1; \
	python3 signoff/run_four_state.py power_sequence --design $(ECO)/jenc.json \
	  --bench $(ECO)/src/signoff/power_sequence_tb.sv || status=1; \
	python3 signoff/run_four_state.py reset_x --design $(ECO)/jenc.json || status=1; \
	exit $$status

# Close-up of the change for the run record: the wiring that differs from release 2.1's GDS over the used spares
eco-picture: $(ECO_TOP)/6_final.gds $(TOP)/6_final.gds flow/jenc/eco_picture.py
	PICTURE=runs/top_eco_2_2.png python3 flow/jenc/eco_picture.py

# Picture of the released top for the documents, from the changed top's GDS
eco-top-picture: $(ECO_TOP)/6_final.gds flow/jenc/picture.py
	BUILD_DIR=$(ECO_TOP) PICTURE=doc/top_layout.png python3 flow/jenc/picture.py
