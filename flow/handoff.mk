# Hand-off of the block to chip integration, included by the Makefile after the own checks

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
BLOCK_VIEW_INPUTS := $(TOP)/6_final.signoff.spef $(foreach corner,$(VIEW_CORNERS),$(LANE)/jenc_lane_$(corner).lib) \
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

# Full-load IR maps
# The own checks draw them on the views of the last sign-off run, or of the flow's newest stage without one. They
# are run here only when the maps are missing or older than the layouts, and the hand-off copies what they wrote.
IR_MAPS := $(CHECKS_BUILD)/ir_maps
IR_MAP_FILES := $(foreach net,VDD_ENC VDD_AON VSS,$(IR_MAPS)/jenc/$(net).voltage.csv) \
	$(foreach net,VDD VSS,$(IR_MAPS)/jenc_lane/$(net).voltage.csv)

$(IR_MAP_FILES) &: $(TOP)/6_final.odb $(LANE)/final.def
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-idle-power check-ir-maps

# Models against flat timing
# Every port's arrival and required times through each corner's model, against the flat routed top with its
# lanes, on the hand-off constraints of the functional mode (signoff/README.rst).
MODEL_CHECK = $(CHECKS_RUN) signoff/model_check.py --top $(TOP) --lane $(LANE) --sdc $(HANDOFF)/jenc_func.sdc \
	--scratch $(CHECKS_BUILD)/model_check

check-models: top-views
	$(MODEL_CHECK)

# Hand-off folder
# Every file of the last manifest is removed first, so that nothing of an earlier layout stays. The models are
# checked before the rest is collected, and a miss stops the hand-off.
handoff: lane lane-views top-gds top-views $(IR_MAP_FILES)
	@if [ -f $(HANDOFF)/manifest.txt ]; then \
	  cd $(HANDOFF) && cut -d ' ' -f 3 manifest.txt | xargs rm -f && rm manifest.txt; fi
	@mkdir -p $(HANDOFF)/ir $(TOP)/logs

# Constraints of every mode, with no file sourced
	@for mode in $(HANDOFF_MODES); do \
	  BUILD_DIR=$(TOP) LANE_LEF=$(LANE_LEF) LANE_LIB_SLOW=$(LANE_LIB_SLOW) LANE_LIB_FAST=$(LANE_LIB_FAST) \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/jenc_$$mode.sdc $(PNR) flow/jenc/handoff_sdc.tcl \
	    > $(TOP)/logs/handoff_$$mode.log 2>&1 || { tail -20 $(TOP)/logs/handoff_$$mode.log; exit 1; }; \
	done
	@if grep -n -E '^\s*source\b' $(HANDOFF)/*.sdc; then echo "FAIL  a hand-off SDC sources a file"; exit 1; fi

	$(MODEL_CHECK)

# Layouts, netlists and parasitics of both levels
	NETLIST_DB=$(TOP)/6_final.odb NETLIST_OUT=$(HANDOFF)/jenc.v $(PNR) flow/common/write_netlist.tcl \
	  > $(TOP)/logs/handoff_netlist.log 2>&1 || { tail -20 $(TOP)/logs/handoff_netlist.log; exit 1; }
	cp $(TOP)/6_final.gds $(HANDOFF)/jenc.gds
	cp $(TOP)/6_final.signoff.spef $(HANDOFF)/jenc.spef
	cp $(LANE)/final.gds $(HANDOFF)/jenc_lane.gds
	cp $(LANE)/final.v $(HANDOFF)/jenc_lane.v
	cp $(LANE)/final.signoff.spef $(HANDOFF)/jenc_lane.spef

# Views of both levels
	cp $(BLOCK_VIEWS) $(LANE_VIEWS) $(HANDOFF)/

# Both LEFs against release 3.0's: outline and pins must be identical, and every other difference is listed
	python3 signoff/lef_compare.py compare --reference runs/release_3_0_lef/jenc.txt --lef $(TOP)/jenc.lef \
	  --report $(HANDOFF)/jenc_lef_compare.txt
	python3 signoff/lef_compare.py compare --reference runs/release_3_0_lef/jenc_lane.txt --lef $(LANE)/jenc_lane.lef \
	  --report $(HANDOFF)/jenc_lane_lef_compare.txt

# Spare lists of both levels, for metal-only changes, from the spare and decap check of these layouts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-spares-decaps
	cp $(CHECKS_BUILD)/spares_decaps/jenc_spares.txt $(CHECKS_BUILD)/spares_decaps/jenc_lane_spares.txt $(HANDOFF)/

# Power intent and bumps
	cp upf/jenc.upf signoff/jenc.bumps.toml $(HANDOFF)/

# IR maps, only from a run on these layouts, as named in its log
	@for level in jenc jenc_lane; do \
	  case $$level in jenc) layout=$(TOP)/6_final;; *) layout=$(LANE)/final;; esac; \
	  read=$$(grep -o -E '[^ ]+\.(def|odb)\b' $(IR_MAPS)/$$level/ir.log | head -1); \
	  layout=$$layout.$${read##*.}; \
	  if [ -z "$$read" ] || ! cmp -s "$$read" "$$layout"; then \
	    echo "FAIL  the IR maps of $$level come from $${read:-no layout}, not from $$layout"; exit 1; fi; \
	done
	@for map in $(IR_MAP_FILES); do \
	  test -s $$map || { echo "FAIL  no IR map $$map"; exit 1; }; \
	  cp $$map $(HANDOFF)/ir/$$(basename $$(dirname $$map))_$$(basename $$map); \
	done

# Manifest
	@cd $(HANDOFF) && find . -type f ! -name manifest.txt -printf '%P\n' | sort | while read -r file; do \
	  printf '%s %s %s\n' "$$(stat -c %s "$$file")" "$$(sha256sum < "$$file" | cut -d ' ' -f 1)" "$$file"; \
	done > manifest.txt
	@cat $(HANDOFF)/manifest.txt
