# Top level layout stages, included by the Makefile after the top's synthesis

# Lane views
# The lane's LEF and its Liberty at the slow and fast corners, as the lane's flow writes them, built first when
# they are missing. The names are fixed, never looked up when make starts: a lookup found no Liberty in a clean
# build, and the top then ran without timing into the lanes. The top also runs on a provisional abstract given
# on the command line, with no lane Liberty (LANE_LEF=... LANE_LIB_SLOW= LANE_LIB_FAST=).
LANE_LEF ?= $(LANE)/jenc_lane.lef
LANE_LIB_SLOW ?= $(LANE)/jenc_lane_ss.lib
LANE_LIB_FAST ?= $(LANE)/jenc_lane_ff.lib
LANE_GDS ?= $(LANE)/final.gds
TOP_VIEWS := $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
# Every stage reads the lane's views, which change its timing but not always the database it starts from
TOP_FLOW := flow/common/libraries.tcl flow/common/scan.tcl flow/common/spares.tcl flow/common/spare_sites.py \
	flow/common/decaps.tcl flow/common/cell_mix.tcl flow/jenc/setup.tcl $(TOP_SDC) $(TOP_VIEWS)

$(TOP)/%.odb $(TOP)/%.gds signoff/jenc.bumps.toml: export LANE_LEF := $(LANE_LEF)
$(TOP)/%.odb $(TOP)/%.gds signoff/jenc.bumps.toml: export LANE_LIB_SLOW := $(LANE_LIB_SLOW)
$(TOP)/%.odb $(TOP)/%.gds signoff/jenc.bumps.toml: export LANE_LIB_FAST := $(LANE_LIB_FAST)

.PHONY: top-floorplan top-bumps top-global top-place top-cts top-grt top-route top-final top-gds top-eco top-checks \
	top-early-placed top-picture top-wire-rc top-correlation

# Floorplan, scan swap and power grid
$(TOP)/2_1_floorplan.stamp: $(TOP)/1_synth.v $(TOP_VIEWS) FORCE
	$(call stamp,$< $(TOP_VIEWS) $(TOP_FLOW) flow/jenc/floorplan.tcl runs/release_2_2_lef/jenc.txt,$(PNR_VERSION))

$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.stamp
	$(call layout_stage,$(TOP),flow/jenc/floorplan.tcl,2_1_floorplan)

$(TOP)/2_2_pdn.stamp: $(TOP)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/jenc/pdn.tcl,$(PNR_VERSION))

$(TOP)/2_2_pdn.odb: $(TOP)/2_2_pdn.stamp
	$(call layout_stage,$(TOP),flow/jenc/pdn.tcl,2_2_pdn)

top-floorplan: $(TOP)/2_2_pdn.odb

# Bump feed points for sign-off's drop analysis, from the grid
signoff/jenc.bumps.toml: $(TOP)/2_2_pdn.odb flow/jenc/bumps.tcl
	$(call layout_stage,$(TOP),flow/jenc/bumps.tcl,bumps)

top-bumps: signoff/jenc.bumps.toml

# Placement: chains by a first placement, then timing-driven placement, repair and legal places
$(TOP)/3_1_global.stamp: $(TOP)/2_2_pdn.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/jenc/scan.tcl flow/jenc/global_place.tcl,$(PNR_VERSION))

$(TOP)/3_1_global.odb: $(TOP)/3_1_global.stamp
	$(call layout_stage,$(TOP),flow/jenc/global_place.tcl,3_1_global)

$(TOP)/3_3_placed.stamp: $(TOP)/3_1_global.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/jenc/place.tcl,$(PNR_VERSION))

$(TOP)/3_3_placed.odb: $(TOP)/3_3_placed.stamp
	$(call layout_stage,$(TOP),flow/jenc/place.tcl,3_3_placed)
	@cat $(TOP)/reports/3_3_placed.slack.txt

top-global: $(TOP)/3_1_global.odb
top-place: $(TOP)/3_3_placed.odb

# Clock tree and repair at both corners
$(TOP)/4_cts.stamp: $(TOP)/3_3_placed.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/jenc/cts.tcl,$(PNR_VERSION))

$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	$(call layout_stage,$(TOP),flow/jenc/cts.tcl,4_cts)
	@cat $(TOP)/reports/4_cts.slack.txt

top-cts: $(TOP)/4_cts.odb

# Global routes and the repair on them
$(TOP)/5_1_grt.stamp: $(TOP)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/jenc/grt.tcl flow/jenc/wire_rc.tcl,$(PNR_VERSION))

$(TOP)/5_1_grt.odb: $(TOP)/5_1_grt.stamp
	$(call layout_stage,$(TOP),flow/jenc/grt.tcl,5_1_grt)
	@cat $(TOP)/reports/5_1_grt.slack.txt

top-grt: $(TOP)/5_1_grt.odb

# Wire values of the global-route estimate, fitted to the routed top's extraction (flow/jenc/wire_rc.tcl, committed)
top-wire-rc top-correlation: export LANE_LEF := $(LANE_LEF)
top-wire-rc top-correlation: export LANE_LIB_SLOW := $(LANE_LIB_SLOW)
top-wire-rc top-correlation: export LANE_LIB_FAST := $(LANE_LIB_FAST)

top-wire-rc: $(TOP)/5_route.odb
	$(call layout_stage,$(TOP),flow/jenc/wire_rc_probe.tcl,wire_rc_probe)
	BUILD_DIR=$(TOP) python3 flow/jenc/fit_wire_rc.py

# Endpoint slacks at global route, before and after its repair, against the routed layout
top-correlation: $(TOP)/5_route.odb
	@for side in grt repaired routed; do \
	  CORRELATION_SIDE=$$side BUILD_DIR=$(TOP) $(PNR) flow/jenc/correlation.tcl > $(TOP)/logs/correlation_$$side.log 2>&1 \
	    || { tail -20 $(TOP)/logs/correlation_$$side.log; exit 1; }; \
	done
	@cat $(TOP)/reports/correlation.txt

# Detailed routes, antennas and fill
$(TOP)/5_route.stamp: $(TOP)/5_1_grt.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/jenc/route.tcl,$(PNR_VERSION))

$(TOP)/5_route.odb: $(TOP)/5_route.stamp
	$(call layout_stage,$(TOP),flow/jenc/route.tcl,5_route)
	@cat $(TOP)/reports/5_route.slack.txt

top-route: $(TOP)/5_route.odb

# Last repairs on the routed database: the functional mode, then hold in shift, then the final reports
$(TOP)/6_1_eco.stamp: $(TOP)/5_route.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/jenc/eco.tcl flow/jenc/hold_trim.tcl tools/routed_repair.tcl flow/jenc/clamp_enable.tcl flow/jenc/vt_swap.tcl flow/jenc/lockup.tcl flow/jenc/routed_edit.tcl flow/jenc/scan.tcl,$(PNR_VERSION))

$(TOP)/6_1_eco.odb: $(TOP)/6_1_eco.stamp
	$(call layout_stage,$(TOP),flow/jenc/eco.tcl,6_1_eco)

EXTRACT_VERSION = $(shell openroad -version 2>&1 | head -1)

$(TOP)/6_final.stamp: $(TOP)/6_1_eco.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/jenc/eco_shift.tcl tools/routed_repair.tcl flow/common/extract.tcl flow/jenc/report.tcl flow/jenc/clamp_enable.tcl flow/jenc/routed_edit.tcl,$(PNR_VERSION) $(EXTRACT_VERSION))

# The final reports read the wires as sign-off extracts them, from the saved DEF
$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	$(call layout_stage,$(TOP),flow/jenc/eco_shift.tcl,6_final)
	EXTRACT_STAGE=6_final EXTRACT_BLOCK_LEFS=$(LANE_LEF) BUILD_DIR=$(TOP) $(PIN) openroad -no_splash -no_init -threads $(THREADS) -exit flow/common/extract.tcl \
	  > $(TOP)/logs/6_final_extract.log 2>&1 || { tail -20 $(TOP)/logs/6_final_extract.log; exit 1; }
	$(call layout_stage,$(TOP),flow/jenc/report.tcl,6_final_report)
	@cat $(TOP)/reports/6_final.shift_hold.txt | head -2
	@cat $(TOP)/reports/6_final.slack.txt $(TOP)/reports/6_final.clamp_enable.txt

top-eco top-final: $(TOP)/6_final.odb

# GDS: the top's layout with the kit's cells, the SRAMs' and the lanes' layouts merged in
$(TOP)/6_final.gds: $(TOP)/6_final.odb flow/jenc/merge_gds.py $(LANE_GDS)
	LANE_GDS=$(LANE_GDS) python3 flow/jenc/merge_gds.py > $(TOP)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP)/logs/6_gds.log; exit 1; }

top-gds: $(TOP)/6_final.gds

# Floorplan and scan targets on the placed top
top-checks: $(TOP)/3_3_placed.odb
	python3 signoff/check_floorplan.py --level jenc --def $(TOP)/3_3_placed.def --lef $(LANE_LEF)

# Sign-off's early run on the placed top
top-early-placed: $(TOP)/3_3_placed.odb
	$(SIGNOFF) run signoff/jenc.toml -j 4 --early $(TOP)/3_3_placed.def --out build/signoff/jenc.early

# Picture of the routed top for the documents
top-picture: $(TOP)/6_final.gds flow/jenc/picture.py
	PICTURE=doc/top_layout.png python3 flow/jenc/picture.py > $(TOP)/logs/top_picture.log 2>&1 \
	  || { tail -5 $(TOP)/logs/top_picture.log; exit 1; }
