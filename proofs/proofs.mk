# Surviving mutants of sign-off's draws: bench runs on patched copies of the RTL, and the proofs of those that
# cannot change an output. The Makefile does not include this file: run its targets as
# make -f proofs/proofs.mk TARGET

PROOFS := build/proofs
PIN4 := taskset -c 0-3
LANE_SOURCES := jenc_pkg.sv jenc_ram_256x128.sv jenc_ram_256x64.sv jenc_regfile_128x64.sv jenc_lane_inbuf.sv \
	jenc_stager.sv jenc_scanner.sv jenc_huffman.sv jenc_packer.sv jenc_coder.sv jenc_lane_banks.sv jenc_lane.sv
MERGER_SOURCES := jenc_pkg.sv jenc_ram_256x64.sv jenc_gated_ram_256x64.sv jenc_stuffer.sv jenc_out_fifo.sv jenc_merger.sv

# Mutants that a rule checker must stop, and those that every run must pass
KILLED_MUTANTS := top13_hold_bit1 top102_hold_cond top18_coding_idle lane04_packer_tail lane26_pin_activity \
	probe_read_in_reset
PASSING_MUTANTS := top04_stuffer_count top104_far_valid top107_rd_req_reset lane02_pending_bit24 \
	lane05_inbuf_write

.PHONY: rule-bench mutant-benches mutant-proofs inbuf-credit mutant-copies top104-equiv lane107-equiv lane02-proof

# Every bench run with the rule checkers bound in, on the frozen RTL
rule-bench:
	$(PIN4) python3 tools/mutant_proofs/run_bench.py --out $(PROOFS)/rule_bench

mutant-benches:
	@status=0; \
	for name in $(KILLED_MUTANTS) $(PASSING_MUTANTS); do \
	  folder=$(PROOFS)/mutants/$$name; rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  patch -s -d $$folder -p1 -i $(CURDIR)/proofs/mutants/$$name.patch || exit 1; \
	  design=designs/jenc.json; case $$name in lane*) design=designs/jenc_lane.json;; esac; \
	  $(PIN4) python3 tools/mutant_proofs/run_bench.py --design $$design --rtl $$folder/rtl --out $$folder/bench \
	    > $$folder/bench.txt 2>&1; result=$$?; \
	  case " $(KILLED_MUTANTS) " in *" $$name "*) expected=1;; *) expected=0;; esac; \
	  if [ $$result -ne 0 ] && [ $$expected -eq 1 ]; then verdict="killed"; \
	  elif [ $$result -eq 0 ] && [ $$expected -eq 0 ]; then verdict="passes, as expected"; \
	  else verdict="UNEXPECTED"; status=1; fi; \
	  echo "$$name: $$verdict ($$(tail -1 $$folder/bench.txt))"; \
	done; exit $$status

# The equivalence checker proves the frozen RTL and the mutant's RTL each against the mutant's netlist. It
# did not decide the other survivors, which the open tools prove below.
mutant-proofs: top104-equiv lane107-equiv inbuf-credit lane02-proof
	$(PIN4) python3 tools/mutant_proofs/prove.py top04_stuffer_count --top jenc_merger --files $(MERGER_SOURCES) \
	  --golden-x free

# The input buffer never fills while its source keeps the credit rule, so a write without a beat only ever
# lands on a free entry. The same model with 20 late beats must fail.
INBUF_CREDIT_SOURCES := proofs/inbuf_credit/inbuf_credit.sv proofs/inbuf_credit/clock_gate.sv rtl/jenc_lane_inbuf.sv \
	rtl/jenc_regfile_128x64.sv rtl/macros/fakeregfile_128x64.sv
INBUF_CREDIT_MODEL = read_slang --top inbuf_credit --ignore-assertions -G CREDIT_LAG=$(1) $(INBUF_CREDIT_SOURCES); \
	prep -top inbuf_credit; flatten; memory_map; opt -full; techmap; opt -fast; dffunmap; \
	setundef -undriven -anyseq; setundef -init -zero; aigmap; opt_clean; write_aiger -zinit $(2)

inbuf-credit:
	@mkdir -p $(PROOFS)/inbuf_credit
	yosys -q -l $(PROOFS)/inbuf_credit/model_6.log -p '$(call INBUF_CREDIT_MODEL,6,$(PROOFS)/inbuf_credit/lag_6.aig)'
	yosys -q -l $(PROOFS)/inbuf_credit/model_20.log -p '$(call INBUF_CREDIT_MODEL,20,$(PROOFS)/inbuf_credit/lag_20.aig)'
	$(PIN4) yosys-abc -c 'read_aiger $(PROOFS)/inbuf_credit/lag_6.aig; strash; pdr' > $(PROOFS)/inbuf_credit/lag_6.log 2>&1
	$(PIN4) yosys-abc -c 'read_aiger $(PROOFS)/inbuf_credit/lag_20.aig; strash; pdr' > $(PROOFS)/inbuf_credit/lag_20.log 2>&1
	@grep -h "Property proved" $(PROOFS)/inbuf_credit/lag_6.log
	@grep -h "was asserted in frame" $(PROOFS)/inbuf_credit/lag_20.log

# Both RTLs read side by side and matched point by point. Every register keeps its name, so each point is
# proved over its own cone with the matched points as cuts, and boxes are compared at their pins. The gate
# hold mutant, and the read request mutant without the reset rule, must each leave points unproven.
TOP_EQUIV_SOURCES := jenc_pkg.sv jenc_ram_256x64.sv jenc_gated_ram_256x64.sv jenc_clock_gate.sv jenc_sync.sv jenc_clamp.sv jenc_gate_hold.sv \
	jenc_repeater.sv jenc_lane_boundary.sv jenc_distributor.sv jenc_stuffer.sv jenc_out_fifo.sv jenc_merger.sv \
	jenc_regs.sv jenc_cfg_port.sv jenc_power_ctrl.sv jenc.sv
EQUIV_READ = read_verilog -sv -lib proofs/boxes/macros.sv $(4); \
	read_slang --top $(2) --single-unit --compat vcs --ignore-timing --ignore-assertions \
	  $(addprefix $(1)/,$(3)) $(5); \
	hierarchy -top $(2); proc; flatten; memory; opt_clean; rename $(2) $(6); design -stash $(6)
EQUIV = $(call EQUIV_READ,rtl,$(2),$(3),$(4),$(5),gold); $(call EQUIV_READ,$(1),$(2),$(3),$(4),$(5),gate); \
	design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; \
	equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status -assert
TOP_EQUIV = $(call EQUIV,$(1),jenc,$(TOP_EQUIV_SOURCES),proofs/boxes/jenc_lane.sv,)
LANE_EQUIV = $(call EQUIV,$(1),jenc_lane_reset_rule,$(LANE_SOURCES),,proofs/wrappers/jenc_lane_reset_rule.sv)

mutant-copies:
	@for name in top104_far_valid top13_hold_bit1 top107_rd_req_reset_every_lane; do \
	  folder=$(PROOFS)/equiv/$$name; rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  patch -s -d $$folder -p1 -i $(CURDIR)/proofs/mutants/$$name.patch || exit 1; \
	done

top104-equiv: mutant-copies
	$(PIN4) yosys -q -l $(PROOFS)/equiv/top104_far_valid.log -p '$(call TOP_EQUIV,$(PROOFS)/equiv/top104_far_valid/rtl)'
	@grep -h -A1 "equiv cells in equiv" $(PROOFS)/equiv/top104_far_valid.log
	@! $(PIN4) yosys -q -l $(PROOFS)/equiv/top13_hold_bit1.log \
	  -p '$(call TOP_EQUIV,$(PROOFS)/equiv/top13_hold_bit1/rtl)' > /dev/null 2>&1
	@grep -h "Found a total of" $(PROOFS)/equiv/top13_hold_bit1.log

lane107-equiv: mutant-copies
	$(PIN4) yosys -q -l $(PROOFS)/equiv/top107_rd_req_reset_every_lane.log \
	  -p '$(call LANE_EQUIV,$(PROOFS)/equiv/top107_rd_req_reset_every_lane/rtl)'
	@grep -h -A1 "equiv cells in equiv" $(PROOFS)/equiv/top107_rd_req_reset_every_lane.log
	@! $(PIN4) yosys -q -l $(PROOFS)/equiv/top107_without_rule.log \
	  -p '$(call EQUIV,$(PROOFS)/equiv/top107_rd_req_reset_every_lane/rtl,jenc_lane,$(LANE_SOURCES),,)' > /dev/null 2>&1
	@grep -h "Found a total of" $(PROOFS)/equiv/top107_without_rule.log

# Lane mutant 2: three miters, each decided from any common start of its two sides, and a fault that each must
# find (proofs/lane02/prove.py)
lane02-proof:
	$(PIN4) python3 proofs/lane02/prove.py --out $(PROOFS)/lane02
