# Hallingdal-JENC: synthesis, layout and checks of both levels. Tool commands are in tools/tools.mk.

include tools/tools.mk

STAGE_BLOCKS ?= 3
LANE := build/jenc_lane
TOP := build/jenc

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/jenc_lane.json)
TOP_RTL := $(call design_files,designs/jenc.json)
LANE_SDC := constraints/common.sdc constraints/jenc_lane/func.sdc constraints/jenc_lane/shift.sdc
TOP_SDC := constraints/common.sdc $(foreach name,func lanes_off shift crossings ports,constraints/jenc/$(name).sdc)
SRAMS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
FLOW_COMMON := flow/common/libraries.tcl flow/common/platform.tcl flow/common/scan.tcl flow/common/spares.tcl \
	flow/common/spare_sites.py flow/common/decaps.tcl flow/common/cell_mix.tcl

.PHONY: all lane-synth lane-floorplan lane-global lane-place lane-cts lane-route lane-gds lane-views lane lane-picture lane-early \
	lane-checks lane-checks-fault lane-signoff top-synth top-early ci-flow lane-equivalence clean FORCE
all: lane-place

# Content stamps
# A stage's stamp holds the checksums of its inputs and settings and is rewritten only when they change, so a stage
# is redone when what it reads changes, never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Run a layout stage of a level: $(1) level, $(2) script, $(3) log name
define layout_stage
	@mkdir -p $(1)/logs
	BUILD_DIR=$(1) $(PNR) $(2) > $(1)/logs/$(3).log 2>&1 || { tail -20 $(1)/logs/$(3).log; exit 1; }
endef

# Lane synthesis
$(LANE)/1_synth.stamp: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_SDC) Makefile tools/synth.tcl tools/tools.mk flow/common/libraries.tcl,STAGE_BLOCKS=$(STAGE_BLOCKS) $(SYNTH_VERSION))

$(LANE)/1_synth.v: $(LANE)/1_synth.stamp
	@mkdir -p $(LANE)/logs
	SYNTH_TOP=jenc_lane SYNTH_OUT=$(LANE)/synth SYNTH_RTL="$(LANE_RTL)" SYNTH_SDC=constraints/jenc_lane/func.sdc \
	SYNTH_KEEP="jenc_ram_256x128 jenc_ram_256x64 jenc_regfile_128x64" SYNTH_PARAMETERS="STAGE_BLOCKS=$(STAGE_BLOCKS)" \
	SYNTH_BLACKBOXES="$(SRAMS)" $(SYNTHESIZE) > $(LANE)/logs/1_synth.log 2>&1 || { tail -20 $(LANE)/logs/1_synth.log; exit 1; }
	cp $(LANE)/synth/synth.v $@
	@grep -h -E "^(cells|registers|area)" $(LANE)/synth/results.txt

lane-synth: $(LANE)/1_synth.v

# Lane floorplan, grid and scan swap
$(LANE)/2_1_floorplan.stamp: $(LANE)/1_synth.v FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/jenc_lane/setup.tcl flow/jenc_lane/floorplan.tcl $(LANE_SDC),$(PNR_VERSION))

$(LANE)/2_1_floorplan.odb: $(LANE)/2_1_floorplan.stamp
	$(call layout_stage,$(LANE),flow/jenc_lane/floorplan.tcl,2_1_floorplan)

$(LANE)/2_2_pdn.stamp: $(LANE)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/jenc_lane/setup.tcl flow/jenc_lane/pdn.tcl,$(PNR_VERSION))

$(LANE)/2_2_pdn.odb: $(LANE)/2_2_pdn.stamp
	$(call layout_stage,$(LANE),flow/jenc_lane/pdn.tcl,2_2_pdn)

lane-floorplan: $(LANE)/2_2_pdn.odb

# Lane placement
$(LANE)/3_1_global.stamp: $(LANE)/2_2_pdn.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/jenc_lane/setup.tcl flow/jenc_lane/global_place.tcl $(LANE_SDC),$(PNR_VERSION))

$(LANE)/3_1_global.odb: $(LANE)/3_1_global.stamp
	$(call layout_stage,$(LANE),flow/jenc_lane/global_place.tcl,3_1_global)

$(LANE)/3_3_placed.stamp: $(LANE)/3_1_global.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/jenc_lane/setup.tcl flow/jenc_lane/place.tcl $(LANE_SDC),$(PNR_VERSION))

$(LANE)/3_3_placed.odb: $(LANE)/3_3_placed.stamp
	$(call layout_stage,$(LANE),flow/jenc_lane/place.tcl,3_3_placed)
	@cat $(LANE)/reports/3_3_placed.slack.txt

lane-global: $(LANE)/3_1_global.odb
lane-place: $(LANE)/3_3_placed.odb

# Lane clock tree, with setup and hold repair at both corners
$(LANE)/4_cts.stamp: $(LANE)/3_3_placed.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/jenc_lane/setup.tcl flow/jenc_lane/cts.tcl $(LANE_SDC),$(PNR_VERSION))

$(LANE)/4_cts.odb: $(LANE)/4_cts.stamp
	$(call layout_stage,$(LANE),flow/jenc_lane/cts.tcl,4_cts)
	@cat $(LANE)/reports/4_cts.slack.txt

lane-cts: $(LANE)/4_cts.odb

# Lane routing and fill
$(LANE)/5_2_route.stamp: $(LANE)/4_cts.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/jenc_lane/setup.tcl flow/jenc_lane/route.tcl $(LANE_SDC),$(PNR_VERSION))

$(LANE)/5_2_route.odb: $(LANE)/5_2_route.stamp
	$(call layout_stage,$(LANE),flow/jenc_lane/route.tcl,5_route)
	@cat $(LANE)/reports/5_1_grt.slack.txt

$(LANE)/6_1_fill.stamp: $(LANE)/5_2_route.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/jenc_lane/setup.tcl flow/jenc_lane/finish.tcl,$(PNR_VERSION))

$(LANE)/6_1_fill.odb: $(LANE)/6_1_fill.stamp
	$(call layout_stage,$(LANE),flow/jenc_lane/finish.tcl,6_1_fill)

# Lane ECO on the routed database, which writes the final database, netlist and parasitics
$(LANE)/final.stamp: $(LANE)/6_1_fill.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/jenc_lane/setup.tcl flow/jenc_lane/eco.tcl $(LANE_SDC),$(PNR_VERSION))

$(LANE)/final.def: $(LANE)/final.stamp
	$(call layout_stage,$(LANE),flow/jenc_lane/eco.tcl,6_2_eco)
	@cat $(LANE)/reports/final.slack.txt

lane-route: $(LANE)/final.def

# Lane GDS: the routed DEF with the kit's cell layouts; the kit's SRAMs have none
ASAP7 := $(FLOW_HOME)/platforms/asap7
LANE_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(foreach sram,$(SRAMS),$(ASAP7)/lef/$(sram).lef)
LANE_CELL_GDS := $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds

$(LANE)/final.gds: $(LANE)/final.def flow/common/def_to_gds.py
	python3 flow/common/def_to_gds.py --def $< --top jenc_lane --tech $(ASAP7)/KLayout/asap7.lyt \
	  $(foreach lef,$(LANE_LEFS),--lef $(lef)) $(foreach gds,$(LANE_CELL_GDS),--gds $(gds)) \
	  --allow-empty 'fake.*' --out $@ > $(LANE)/logs/7_gds.log 2>&1 || { tail -5 $(LANE)/logs/7_gds.log; exit 1; }

lane-gds: $(LANE)/final.gds

# Lane hand-off views: the LEF abstract and one Liberty model a corner, each corner in a session of its own, on
# sign-off's extraction
LANE_CORNERS := ss tt ff
LANE_VIEWS := $(LANE)/jenc_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE)/jenc_lane_$(corner).lib)

# Lane wires as sign-off extracts them, for the views and the hand-off
$(LANE)/final.signoff.stamp: $(LANE)/final.def FORCE
	$(call stamp,$< flow/common/libraries.tcl flow/common/extract.tcl,$(EXTRACT_VERSION))

$(LANE)/final.signoff.spef: $(LANE)/final.signoff.stamp
	EXTRACT_STAGE=final BUILD_DIR=$(LANE) $(PIN) openroad -no_splash -no_init -threads $(THREADS) -exit \
	  flow/common/extract.tcl > $(LANE)/logs/7_extract.log 2>&1 || { tail -20 $(LANE)/logs/7_extract.log; exit 1; }

$(LANE)/views.stamp: $(LANE)/final.def $(LANE)/final.signoff.spef FORCE
	$(call stamp,$< $(LANE)/final.signoff.spef $(FLOW_COMMON) flow/jenc_lane/setup.tcl flow/jenc_lane/views.tcl \
	  constraints/jenc_lane/views.sdc tools/timer_reading.tcl,$(PNR_VERSION))

$(LANE_VIEWS) &: $(LANE)/views.stamp
	@for corner in $(LANE_CORNERS); do \
	  VIEW_CORNER=$$corner BUILD_DIR=$(LANE) $(PNR) flow/jenc_lane/views.tcl > $(LANE)/logs/7_views_$$corner.log 2>&1 \
	    || { tail -20 $(LANE)/logs/7_views_$$corner.log; exit 1; }; \
	done

lane-views: $(LANE_VIEWS)
lane: lane-gds lane-views

# Picture of the routed lane for the documents
lane-picture: $(LANE)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE=doc/lane_layout.png $(PIN) openroad -exit flow/jenc_lane/picture.tcl \
	  > $(LANE)/logs/lane_picture.log 2>&1 || { tail -5 $(LANE)/logs/lane_picture.log; exit 1; }

# Worst setup path of each path class at each saved stage of both levels, for the run records
.PHONY: path-classes
path-classes: $(LANE)/final.def $(TOP)/6_final.odb
	@for stage in 3_3_placed 4_cts final; do \
	  CLASS_STAGE=$$stage BUILD_DIR=$(LANE) $(PNR) flow/jenc_lane/classes.tcl > $(LANE)/logs/classes_$$stage.log 2>&1 \
	    || { tail -5 $(LANE)/logs/classes_$$stage.log; exit 1; }; \
	  echo "jenc_lane $$stage"; cat $(LANE)/reports/$$stage.classes.txt; \
	done
	@for stage in 3_3_placed 4_cts 5_1_grt 6_final; do \
	  CLASS_STAGE=$$stage BUILD_DIR=$(TOP) LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) \
	    $(PNR) flow/jenc/classes.tcl > $(TOP)/logs/classes_$$stage.log 2>&1 || { tail -5 $(TOP)/logs/classes_$$stage.log; exit 1; }; \
	  echo "jenc $$stage"; cat $(TOP)/reports/$$stage.classes.txt; \
	done

# Pictures of the placed levels for the run records
.PHONY: placed-pictures
placed-pictures: $(LANE)/3_3_placed.odb $(TOP)/3_3_placed.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LANE)/3_3_placed.def PICTURE_UM_PER_PIXEL=0.2 PICTURE=runs/lane_placed_3_0.png $(PIN) openroad -exit \
	  flow/common/placed_picture.tcl > $(LANE)/logs/placed_picture.log 2>&1 || { tail -5 $(LANE)/logs/placed_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP)/3_3_placed.def PICTURE_BLOCK_LEF=$(LANE_LEF) PICTURE_UM_PER_PIXEL=0.25 \
	  PICTURE=runs/top_placed_3_0.png \
	  $(PIN) openroad -exit flow/common/placed_picture.tcl > $(TOP)/logs/placed_picture.log 2>&1 \
	  || { tail -5 $(TOP)/logs/placed_picture.log; exit 1; }

# Layout checks
# Each check is a short script on a saved stage, and fails the make on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply.
LANE_MODES := func shift
lane-checks: $(LANE)/3_1_global.odb
	@mkdir -p $(LANE)/logs
	@for mode in $(LANE_MODES); do for check in sdc constrained; do \
	  CHECK_DB=$< CHECK_SDC=constraints/jenc_lane/$$mode.sdc $(PNR) flow/common/check_$$check.tcl \
	    > $(LANE)/logs/check_$${check}_$$mode.log 2>&1 && echo "pass  $$check $$mode" \
	    || { echo "FAIL  $$check $$mode"; grep -h "FLW-09" $(LANE)/logs/check_$${check}_$$mode.log | head -20; exit 1; }; \
	done; done
	@for check in macros supply; do \
	  CHECK_DB=$< CHECK_GRID_ONLY=1 $(PNR) flow/common/check_$$check.tcl > $(LANE)/logs/check_$$check.log 2>&1 && echo "pass  $$check" \
	    || { echo "FAIL  $$check"; grep -h "FLW-09" $(LANE)/logs/check_$$check.log | head -20; exit 1; }; \
	done

# The constrained check seen failing on a spare flop that its exclusion does not name
lane-checks-fault: $(LANE)/3_1_global.odb
	@mkdir -p $(LANE)/fault
	CHECK_DB=$< FAULT_DB=$(LANE)/fault/renamed_spare.odb $(PNR) tests/spare_flop_fault.tcl > $(LANE)/fault/rename.log 2>&1
	@if CHECK_DB=$(LANE)/fault/renamed_spare.odb CHECK_SDC=constraints/jenc_lane/func.sdc $(PNR) \
	  flow/common/check_constrained.tcl > $(LANE)/fault/check.log 2>&1; then \
	  echo "FAIL  constrained check passed with an unnamed spare flop"; exit 1; \
	else grep -h "FLW-0902" $(LANE)/fault/check.log && echo "pass  constrained check fails on an unnamed spare flop"; fi

# Sign-off's early run on the placed lane
lane-early: $(LANE)/3_3_placed.odb
	$(SIGNOFF) run signoff/jenc_lane.toml -j 4 --early $(LANE)/3_3_placed.def --out build/signoff/jenc_lane.early

# Sign-off of the routed lane
lane-signoff: lane-gds lane-views
	$(SIGNOFF) run signoff/jenc_lane.toml -j 4

# Metal-only change on a copy of the routed lane, judged by sign-off's frozen check against the release layout.
# The release layout is read as it stands and never rebuilt from here, since a metal change starts from what was
# released. The fault case also moves one logic cell, and the check must fail on that cell.
METAL_ECO := build/metal_eco
METAL_ECO_FAULT := build/metal_eco_fault
frozen_status = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["frozen"]["status"])' $(1)

.PHONY: lane-metal-eco lane-metal-eco-fault
lane-metal-eco:
	@test -f $(LANE)/final.odb -a -f $(LANE)/final.def || { echo "no routed lane in $(LANE)"; exit 1; }
	$(call layout_stage,$(METAL_ECO),flow/jenc_lane/metal_eco.tcl,metal_eco)
	@grep -v -E "^(pin|#) " $(METAL_ECO)/reports/metal_eco.txt
	$(SIGNOFF) run signoff/metal_eco.toml --only frozen -D lane_def=$(METAL_ECO)/final.def --out build/signoff/metal_eco
	@test "$$($(call frozen_status,build/signoff/metal_eco/report.json))" = pass \
	  || { echo "FAIL  the frozen check did not pass"; exit 1; }

lane-metal-eco-fault: export METAL_ECO_MOVE_CELL = 1
lane-metal-eco-fault:
	@test -f $(LANE)/final.odb -a -f $(LANE)/final.def || { echo "no routed lane in $(LANE)"; exit 1; }
	$(call layout_stage,$(METAL_ECO_FAULT),flow/jenc_lane/metal_eco.tcl,metal_eco)
	@grep -E "^(spare|net|moved)" $(METAL_ECO_FAULT)/reports/metal_eco.txt
	@if $(SIGNOFF) run signoff/metal_eco.toml --only frozen -D lane_def=$(METAL_ECO_FAULT)/final.def \
	  --out build/signoff/metal_eco_fault > $(METAL_ECO_FAULT)/logs/signoff.log 2>&1; then \
	  cat $(METAL_ECO_FAULT)/logs/signoff.log; echo "FAIL  the frozen check passed a moved cell"; exit 1; fi
	@grep -E "frozen|base_layers|SIGNOFF" $(METAL_ECO_FAULT)/logs/signoff.log | cut -c 1-300
	@cell=$$(awk '$$1 == "moved_cell" { print $$2 }' $(METAL_ECO_FAULT)/reports/metal_eco.txt); \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); frozen = report["checks"]["frozen"]; \
	  names = {sys.argv[2], sys.argv[2].replace("/", ".")}; \
	  named = [item for item in frozen["items"] if item["status"] == "fail" and any(name in item["text"] for name in names)]; \
	  sys.exit(0 if sys.argv[2] and report["verdict"] == "FAIL" and frozen["status"] == "fail" and named else 1)' \
	  build/signoff/metal_eco_fault/report.json "$$cell" \
	  && echo "pass  the frozen check fails on the moved cell $$cell" \
	  || { echo "FAIL  the frozen check did not fail on the moved cell $$cell"; exit 1; }

# Continuous integration: lane synthesis through global placement, with the layout checks
ci-flow: lane-global lane-checks

# Equivalence of the last netlist of the CI flow with the RTL
lane-equivalence: $(LANE)/3_1_global.odb
	$(call prove_equal,jenc_lane,$<,$(realpath build)/jenc_lane/equivalence,$(LANE_RTL),STAGE_BLOCKS=$(STAGE_BLOCKS),$(LANE)/synth,$(LANE)/logs/equivalence)

# Top synthesis, with each lane a black box
$(TOP)/1_synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) Makefile tools/synth.tcl tools/tools.mk flow/common/libraries.tcl,$(SYNTH_VERSION))

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	@mkdir -p $(TOP)/logs
	SYNTH_TOP=jenc SYNTH_OUT=$(TOP)/synth SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=constraints/jenc/func.sdc \
	SYNTH_KEEP="jenc_gated_ram_256x64 jenc_clock_gate jenc_sync jenc_clamp" SYNTH_PARAMETERS="" \
	SYNTH_BLACKBOXES="$(SRAMS) jenc_lane" $(SYNTHESIZE) > $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }
	cp $(TOP)/synth/synth.v $@
	@grep -h -E "^(cells|registers|area)" $(TOP)/synth/results.txt

top-synth: $(TOP)/1_synth.v

# Sign-off's early run on the top's netlist, with the lanes as black boxes until their views exist
top-early: $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/jenc.toml -j 4 --early $< --out build/signoff/jenc.early

# Top level layout stages
include flow/jenc/jenc.mk

# Own checks of what sign-off does not measure
include signoff/checks.mk

# Whole sign-off: every level from the committed files to GDS, the sign-off command on each, then our own checks.
# Each step runs even when an earlier one reports a miss, and the target fails at the end if any did.
.PHONY: signoff
signoff: lane-gds lane-views top-gds
	@status=0; \
	$(SIGNOFF) run signoff/jenc_lane.toml -j 4 || status=1; \
	$(SIGNOFF) run signoff/jenc.toml -j 4 || status=1; \
	$(MAKE) own-checks || status=1; \
	python3 signoff/check_floorplan.py --level jenc_lane --def $(LANE)/final.def --stage routed || status=1; \
	python3 signoff/check_floorplan.py --level jenc --def $(TOP)/6_final.def --lef $(LANE_LEF) --stage routed \
	  || status=1; \
	python3 signoff/run_four_state.py power_sequence || status=1; \
	python3 signoff/run_four_state.py reset_x || status=1; \
	exit $$status

# Hand-off views for chip integration
include flow/handoff.mk

# Landing checks (CI): model, sources and bench, lane flow, equivalence, layout targets, early sign-off
.PHONY: ci
ci:
	bash .ci/checks

clean:
	rm -rf $(LANE) $(TOP)

FORCE:
