# Own checks of the targets that the sign-off command does not measure (signoff/README.rst)

OWN_CHECKS := check-flat-timing check-slvt check-read-latency check-scan-shift check-idle-power check-ir-maps \
	check-spares-decaps
CHECKS_ENV = PNR="$(PNR)" SIMULATOR=$(SIMULATE) SIMULATOR_ACTIVITY=$(SIMULATE_ACTIVITY) SIM_THREADS=1
CHECKS_RUN = $(PIN) env $(CHECKS_ENV) python3
CHECKS_BUILD ?= build/checks

.PHONY: own-checks $(OWN_CHECKS)

# Four threads at most, on the pinned cores
$(OWN_CHECKS): THREADS = 4

check-flat-timing:
	$(CHECKS_RUN) signoff/flat_timing.py --scratch $(CHECKS_BUILD)/flat_timing

check-slvt:
	$(CHECKS_RUN) signoff/slvt_share.py --scratch $(CHECKS_BUILD)/slvt_share

check-read-latency:
	$(CHECKS_RUN) signoff/read_latency.py --scratch $(CHECKS_BUILD)/read_latency

check-scan-shift:
	$(CHECKS_RUN) signoff/scan_shift.py --scratch $(CHECKS_BUILD)/scan_shift

check-idle-power:
	$(CHECKS_RUN) signoff/idle_power.py --scratch $(CHECKS_BUILD)/idle_power

# Reads the full-load activity and powers that check-idle-power leaves behind
IR_MAPS_PNG ?= runs/ir
check-ir-maps:
	$(CHECKS_RUN) signoff/ir_maps.py --scratch $(CHECKS_BUILD)/ir_maps --power $(CHECKS_BUILD)/idle_power \
	  --maps $(IR_MAPS_PNG)

# Spare clusters and decaps on the stage layouts of both levels, pre-route first; each level runs even when the
# other fails. The spare lists that it writes go into the hand-off.
LANE_DECAP_STAGES := 5_1_decaps 5_2_route 6_1_fill final
TOP_DECAP_STAGES := 5_1_decaps 5_route 6_1_eco 6_final

check-spares-decaps:
	@status=0; \
	$(CHECKS_RUN) signoff/spares_decaps.py --level jenc_lane --def $(LANE)/final.def \
	  $(foreach stage,$(LANE_DECAP_STAGES),--stage $(stage)=$(LANE)/$(stage).def) \
	  --report $(CHECKS_BUILD)/spares_decaps/jenc_lane.txt \
	  --spare-list $(CHECKS_BUILD)/spares_decaps/jenc_lane_spares.txt || status=1; \
	$(CHECKS_RUN) signoff/spares_decaps.py --level jenc --def $(TOP)/6_final.def --lef $(LANE_LEF) \
	  $(foreach stage,$(TOP_DECAP_STAGES),--stage $(stage)=$(TOP)/$(stage).def) \
	  --report $(CHECKS_BUILD)/spares_decaps/jenc.txt \
	  --spare-list $(CHECKS_BUILD)/spares_decaps/jenc_spares.txt || status=1; \
	exit $$status

# Every check, each run even when an earlier one fails
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status
