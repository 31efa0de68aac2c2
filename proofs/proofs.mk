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
	lane05_inbuf_write top19_ack_q

.PHONY: rule-bench mutant-benches mutant-proofs inbuf-credit mutant-copies top104-equiv lane107-equiv lane02-proof \
	top19-proof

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
mutant-proofs: top104-equiv lane107-equiv inbuf-credit lane02-proof top19-proof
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

# Top mutant 19: the register port beside its mutant, each with the encoder reset synchronizer in front, as a
# miter on free-running clocks. The clocks are independent except that at least one clk_enc edge comes between
# two clk_cfg edges, each reset stays low for 9 clk_cfg edges (one fewer than the 50 ns that the specification
# asks for), and every synchronizer's first stage may settle to either value when its input has just changed. cfg_req, the access fields and the read data are free. The
# miter must be proved from the state that both resets leave. The same miter must fail when the ack_seen term
# is also removed, and when the mutant gets resets of a single clk_cfg edge with five clk_enc edges to each.
TOP19 := $(PROOFS)/top19
TOP19_SIDE = read_verilog -formal proofs/cfg_port/sync_settle.v; \
	read_slang --top cfg_side --ignore-assertions $(1)/jenc_cfg_port.sv proofs/cfg_port/cfg_side.sv; \
	hierarchy -top cfg_side; proc; flatten; opt_clean; expose -input w:*settle_new; rename cfg_side $(2); \
	design -stash $(2)
TOP19_MODEL = $(call TOP19_SIDE,rtl,gold); $(call TOP19_SIDE,$(1),gate); \
	design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; miter -equiv -flatten gold gate miter; \
	read_verilog -formal proofs/cfg_port/cfg_port_env.v; chparam -set RESET_EDGES $(2) -set ENC_EDGES $(3) cfg_port_env; \
	hierarchy -top cfg_port_env; proc; flatten; clk2fflogic; opt -full; techmap; opt -fast; dffunmap; \
	setundef -undriven -anyseq; setundef -init -zero; aigmap; opt_clean; write_aiger -zinit $(4)

top19-proof:
	@rm -rf $(TOP19); mkdir -p $(TOP19)/mutant $(TOP19)/broken
	@cp -r rtl $(TOP19)/mutant/rtl; cp -r rtl $(TOP19)/broken/rtl
	@patch -s -d $(TOP19)/mutant -p1 -i $(CURDIR)/proofs/mutants/top19_ack_q.patch
	@patch -s -d $(TOP19)/broken -p1 -i $(CURDIR)/proofs/mutants/top19_ack_q.patch
	@patch -s -d $(TOP19)/broken -p1 -i $(CURDIR)/proofs/cfg_port/ack_seen_removed.patch
	$(PIN4) yosys -q -l $(TOP19)/mutant_model.log -p '$(call TOP19_MODEL,$(TOP19)/mutant/rtl,9,1,$(TOP19)/mutant.aig)'
	$(PIN4) yosys -q -l $(TOP19)/broken_model.log -p '$(call TOP19_MODEL,$(TOP19)/broken/rtl,9,1,$(TOP19)/broken.aig)'
	$(PIN4) yosys -q -l $(TOP19)/short_model.log -p '$(call TOP19_MODEL,$(TOP19)/mutant/rtl,1,5,$(TOP19)/short.aig)'
	$(PIN4) yosys-abc -c 'read_aiger $(TOP19)/mutant.aig; strash; pdr' > $(TOP19)/mutant.log 2>&1
	$(PIN4) yosys-abc -c 'read_aiger $(TOP19)/broken.aig; strash; pdr' > $(TOP19)/broken.log 2>&1
	$(PIN4) yosys-abc -c 'read_aiger $(TOP19)/short.aig; strash; pdr' > $(TOP19)/short.log 2>&1
	@grep -h "Property proved" $(TOP19)/mutant.log
	@grep -h "was asserted in frame" $(TOP19)/broken.log
	@grep -h "was asserted in frame" $(TOP19)/short.log
