# Hand-off of the block to chip integration, included by the Makefile after the own checks
#
# Release 2.2 hands off the changed top of the metal-only change (ECO_TOP) with the unchanged lane. Release 2.1's
# top is still built, since its LEF is compared with the changed top's and its GDS with the changed GDS.

HANDOFF ?= build/handoff
HANDOFF_MODES := func lanes_off shift
VIEW_CORNERS := ss tt ff

.PHONY: handoff top-views check-models

# The GDS merge reads its folder from BUILD_DIR, so it follows TOP when the top is built elsewhere.
$(TOP)/6_final.gds: export BUILD_DIR := $(TOP)

# Top views
# The LEF abstract and one Liberty model a corner of the functional mode, each corner in a session of its own and
# with the lane's model of that corner, as the lane's views are written.
BLOCK_VIEWS := $(TOP)/jenc.lef $(foreach corner,$(VIEW_CORNERS),$(TOP)/jenc_$(corner).lib)
BLOCK_VIEW_INPUTS := $(TOP)/6_final.spef $(foreach corner,$(VIEW_CORNERS),$(LANE)/jenc_lane_$(corner).lib) \
	flow/common/libraries.tcl flow/jenc/views.tcl constraints/jenc/views.sdc constraints/jenc/crossings.sdc \
	tools/timer_reading.tcl

$(TOP)/views.stamp: $(TOP)/6_final.odb $(LANE_VIEWS) FORCE
	$(call stamp,$< $(BLOCK_VIEW_INPUTS),$(PNR_VERSION))

$(BLOCK_VIEWS) &: $(TOP)/views.stamp
	@mkdir -p $(TOP)/logs
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner BUILD_DIR=$(TOP) LANE_LIB=$(LANE)/jenc_lane_$$corner.lib $(PNR) flow/jenc/views.tcl \
	    > $(TOP)/logs/7_views_$$corner.log 2>&1 \
	    || { rm -f $(BLOCK_VIEWS); tail -20 $(TOP)/logs/7_views_$$corner.log; exit 1; }; \
	done

top-views: $(BLOCK_VIEWS)

# Views of the changed top, written as release 2.1's are
ECO_VIEWS := $(ECO_TOP)/jenc.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/jenc_$(corner).lib)

$(ECO_TOP)/views.stamp: $(ECO_TOP)/6_final.odb $(LANE_VIEWS) FORCE
	$(call stamp,$< $(ECO_TOP)/6_final.spef $(BLOCK_VIEW_INPUTS),$(PNR_VERSION))

$(ECO_VIEWS) &: $(ECO_TOP)/views.stamp
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner BUILD_DIR=$(ECO_TOP) LANE_LIB=$(LANE)/jenc_lane_$$corner.lib $(PNR) flow/jenc/views.tcl \
	    > $(ECO_TOP)/logs/7_views_$$corner.log 2>&1 \
	    || { rm -f $(ECO_VIEWS); tail -20 $(ECO_TOP)/logs/7_views_$$corner.log; exit 1; }; \
	done

eco-views: $(ECO_VIEWS)

# Full-load IR maps
# The own checks draw them on the views of the last sign-off run, or of the flow's newest stage without one. They
# are run here only when the maps are missing or older than the layouts, and the hand-off copies what they wrote:
# the changed top's from the ECO's checks, the lane's from the release checks.
IR_MAPS := $(CHECKS_BUILD)/ir_maps
IR_MAP_FILES := $(foreach net,VDD_ENC VDD_AON VSS,$(IR_MAPS)/jenc/$(net).voltage.csv) \
	$(foreach net,VDD VSS,$(IR_MAPS)/jenc_lane/$(net).voltage.csv)
ECO_IR_MAPS := $(ECO_CHECKS_BUILD)/ir_maps
ECO_IR_MAP_FILES := $(foreach net,VDD_ENC VDD_AON VSS,$(ECO_IR_MAPS)/jenc/$(net).voltage.csv) \
	$(foreach net,VDD VSS,$(ECO_IR_MAPS)/jenc_lane/$(net).voltage.csv)

$(IR_MAP_FILES) &: $(TOP)/6_final.odb $(LANE)/final.def
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-idle-power check-ir-maps

# A make called with the ECO's checks folder has both lists the same, and needs only the first rule.
ifneq ($(CHECKS_BUILD),$(ECO_CHECKS_BUILD))
$(ECO_IR_MAP_FILES) &: $(ECO_TOP)/6_final.odb $(LANE)/final.def
	JENC_TOP_BUILD=$(ECO_TOP) JENC_TOP_SIGNOFF=jenc-eco $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
	  check-idle-power check-ir-maps CHECKS_BUILD=$(ECO_CHECKS_BUILD) IR_MAPS_PNG=$(ECO_CHECKS_BUILD)/ir_png
endif

# Models against flat timing
# Every port's arrival and required times through each corner's model, against the flat routed top with its
# lanes, on the hand-off constraints of the functional mode (signoff/README.rst).
MODEL_CHECK = $(CHECKS_RUN) signoff/model_check.py --top $(ECO_TOP) --lane $(LANE) --sdc $(HANDOFF)/jenc_func.sdc \
	--scratch $(ECO_CHECKS_BUILD)/model_check

check-models: eco-views
	$(MODEL_CHECK)

# Hand-off folder
# Every file of the last manifest is removed first, so that nothing of an earlier layout stays. The models are
# checked before the rest is collected, and a miss stops the hand-off.
handoff: lane lane-views top-gds top-views eco-gds eco-views $(ECO_IR_MAP_FILES)
	@if [ -f $(HANDOFF)/manifest.txt ]; then \
	  cd $(HANDOFF) && cut -d ' ' -f 3 manifest.txt | xargs rm -f && rm manifest.txt; fi
	@mkdir -p $(HANDOFF)/ir $(ECO_TOP)/logs

# Constraints of every mode, with no file sourced
	@for mode in $(HANDOFF_MODES); do \
	  BUILD_DIR=$(ECO_TOP) LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/jenc_$$mode.sdc $(PNR) flow/jenc/handoff_sdc.tcl \
	    > $(ECO_TOP)/logs/handoff_$$mode.log 2>&1 || { tail -20 $(ECO_TOP)/logs/handoff_$$mode.log; exit 1; }; \
	done
	@if grep -n -E '^\s*source\b' $(HANDOFF)/*.sdc; then echo "FAIL  a hand-off SDC sources a file"; exit 1; fi

	$(MODEL_CHECK)

# Layouts, netlists and parasitics: the changed top and the unchanged lane
	NETLIST_DB=$(ECO_TOP)/6_final.odb NETLIST_OUT=$(HANDOFF)/jenc.v $(PNR) flow/common/write_netlist.tcl \
	  > $(ECO_TOP)/logs/handoff_netlist.log 2>&1 || { tail -20 $(ECO_TOP)/logs/handoff_netlist.log; exit 1; }
	cp $(ECO_TOP)/6_final.gds $(HANDOFF)/jenc.gds
	cp $(ECO_TOP)/6_final.spef $(HANDOFF)/jenc.spef
	cp $(LANE)/final.gds $(HANDOFF)/jenc_lane.gds
	cp $(LANE)/final.v $(HANDOFF)/jenc_lane.v
	cp $(LANE)/final.spef $(HANDOFF)/jenc_lane.spef

# Views of both levels
	cp $(ECO_VIEWS) $(LANE_VIEWS) $(HANDOFF)/

# The top's LEF must equal release 2.1's, since the change adds no pin or blockage, and the lane's files must
# equal those of release 2.1's hand-off
	@cmp $(TOP)/jenc.lef $(ECO_TOP)/jenc.lef \
	  && echo "pass  jenc.lef is byte-identical to release 2.1's ($(TOP)/jenc.lef)" \
	  || { echo "FAIL  jenc.lef differs from release 2.1's"; exit 1; }
	@for file in jenc_lane.gds jenc_lane.v jenc_lane.spef jenc_lane.lef jenc_lane_ss.lib jenc_lane_tt.lib \
	    jenc_lane_ff.lib; do \
	  released=$$(awk -v name=$$file '$$3 == name { print $$2 }' runs/handoff_2_1_manifest.txt); \
	  test -n "$$released" || { echo "FAIL  $$file is not in release 2.1's manifest"; exit 1; }; \
	  test "$$(sha256sum < $(HANDOFF)/$$file | cut -d ' ' -f 1)" = "$$released" \
	    || { echo "FAIL  $$file differs from release 2.1's"; exit 1; }; \
	done; echo "pass  the lane's layout, netlist, parasitics and views are byte-identical to release 2.1's"

# Spare lists, for later metal-only changes: the lane's from the release checks, the changed top's with the
# spares that release 2.2 used marked as used, and the change's own list of them with their nets
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares-decaps
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares-decaps-eco CHECKS_BUILD=$(ECO_CHECKS_BUILD)
	cp $(CHECKS_BUILD)/spares_decaps/jenc_lane_spares.txt $(HANDOFF)/
	cp $(ECO_CHECKS_BUILD)/spares_decaps/jenc_eco_spares.txt $(HANDOFF)/jenc_spares.txt
	cp $(ECO_TOP)/reports/eco_spares.txt $(HANDOFF)/jenc_spares_used.txt

# Mask layers whose shapes differ from release 2.1's GDS
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mask-layers CHECKS_BUILD=$(ECO_CHECKS_BUILD)
	cp $(ECO_CHECKS_BUILD)/mask_layers/jenc_eco.txt $(HANDOFF)/jenc_mask_layers.txt

# Power intent and bumps
	cp upf/jenc.upf signoff/jenc.bumps.toml $(HANDOFF)/

# IR maps, only from a run on these layouts, as named in its log
	@for level in jenc jenc_lane; do \
	  case $$level in jenc) layout=$(ECO_TOP)/6_final;; *) layout=$(LANE)/final;; esac; \
	  read=$$(grep -o -E '[^ ]+\.(def|odb)\b' $(ECO_IR_MAPS)/$$level/ir.log | head -1); \
	  layout=$$layout.$${read##*.}; \
	  if [ -z "$$read" ] || ! cmp -s "$$read" "$$layout"; then \
	    echo "FAIL  the IR maps of $$level come from $${read:-no layout}, not from $$layout"; exit 1; fi; \
	done
	@for map in $(ECO_IR_MAP_FILES); do \
	  test -s $$map || { echo "FAIL  no IR map $$map"; exit 1; }; \
	  cp $$map $(HANDOFF)/ir/$$(basename $$(dirname $$map))_$$(basename $$map); \
	done

# Manifest
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt -printf '%P\n' | sort | while read -r file; do \
	  printf '%s %s %s\n' "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -d ' ' -f 1)" "$$file"; \
	done > manifest.txt
	@cat $(HANDOFF)/manifest.txt
