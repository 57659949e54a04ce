# ==========================================================================
# bench.mk: testbench builds, runs, latency check and self-tests
# ==========================================================================

BENCH_OUT   ?= build/bench
BENCH_JOBS  ?= 4
SRAM_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DESIGN_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_RUNS   = $(shell python3 -c "import json; print(' '.join(','.join(t.lstrip('+') for t in a.split()) for a in json.load(open('design.json'))['bench']['plusargs']))")
PROBE_RUNS   = $(shell python3 -c "import tomllib; print(' '.join(','.join(t.lstrip('+') for t in a.split()) for b in tomllib.load(open('signoff/tcc.toml', 'rb'))['extra_bench'] if b['top'] == 'tcc_probe_tb' for a in b['plusargs']))")
BENCH_MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               tests/scan/sg13g2_slgcp_1.v

VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j $(BENCH_JOBS) \
                  --x-initial unique --x-assign unique

.PHONY: bench bench-probe bench-probe-selftest bench-summary spacing-figures spacing-selftest

# ==========================================================================
# Builds
# ==========================================================================

# $(1) folder, $(2) top, $(3) RTL folder, $(4) bench files
define bench_build
	mkdir -p $(1)
	$(VERILATOR_BENCH) --Mdir $(1) --top-module $(2) -o bench \
	  $(BENCH_MODELS) $(addprefix $(3)/,$(notdir $(DESIGN_RTL))) $(4) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

$(BENCH_OUT)/tcc_tb/bench: $(DESIGN_RTL) tb/tcc_tb.sv
	$(call bench_build,$(BENCH_OUT)/tcc_tb,tcc_tb,rtl,tb/tcc_tb.sv)

$(BENCH_OUT)/tcc_probe_tb/bench: $(DESIGN_RTL) tb/tcc_tb.sv tb/tcc_probe_tb.sv
	$(call bench_build,$(BENCH_OUT)/tcc_probe_tb,tcc_probe_tb,rtl,tb/tcc_tb.sv tb/tcc_probe_tb.sv)

$(BENCH_OUT)/tcc_summary_tb/bench: $(DESIGN_RTL) tb/tcc_tb.sv tb/tcc_summary_tb.sv
	$(call bench_build,$(BENCH_OUT)/tcc_summary_tb,tcc_summary_tb,rtl,tb/tcc_tb.sv tb/tcc_summary_tb.sv)

# ==========================================================================
# Runs
# ==========================================================================

# A run passes on a last line of BENCH PASS with no BENCH FAIL anywhere
define bench_runs
	@passed=0; failed=0; \
	for run in $(2); do \
	  log=$(BENCH_OUT)/$(1)/$$run.log; \
	  $(BENCH_OUT)/$(1)/bench $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=7.142 > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "PASS $(1) $$run"; passed=$$((passed + 1)); \
	  else echo "FAIL $(1) $$run: $$(grep -m1 'BENCH FAIL\|%Error' $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: $(BENCH_OUT)/tcc_tb/bench
	$(call bench_runs,tcc_tb,$(BENCH_RUNS))

bench-probe: $(BENCH_OUT)/tcc_probe_tb/bench
	$(call bench_runs,tcc_probe_tb,$(PROBE_RUNS))

# The extractor's summary registers, on the runs that reach every one
SUMMARY_RUNS = test=trunk test=random,seed=1 test=ring test=joins test=junctions

# Recorded spacing of every window of the limit runs, which those runs
# check exactly. Write them again after a change of the RTL's timing, and
# give the new figures in the specification (section 5).
SPACING_RUNS = workload ordered ring joins forest deep cross groups spread searched tight

spacing-figures: $(BENCH_OUT)/tcc_probe_tb/bench
	@for run in $(SPACING_RUNS); do \
	  log=$(BENCH_OUT)/tcc_probe_tb/spacing_$$run.log; \
	  $(BENCH_OUT)/tcc_probe_tb/bench +test=$$run +record_spacing +period_ns=7.142 > $$log 2>&1; \
	  [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] || { echo "FAIL spacing-figures $$run: $$(grep -m1 'BENCH FAIL' $$log)"; exit 1; }; \
	  count=$$(grep -c "^SPACING $$run " $$log); \
	  [ $$count -gt 0 ] || { echo "FAIL spacing-figures $$run: no SPACING line"; exit 1; }; \
	  { echo "// Spacing of each window of run $$run in cycles, written by make spacing-figures"; \
	    printf '%08x\n' $$count; \
	    grep "^SPACING $$run " $$log | awk '{printf "%08x\n", $$4}'; } > tests/cases/$$run.spacing.mem; \
	  echo "tests/cases/$$run.spacing.mem: $$count windows"; \
	done

# A recorded spacing one cycle off must fail the run
spacing-selftest: $(BENCH_OUT)/tcc_tb/bench
	rm -rf $(BENCH_OUT)/spacing_selftest
	mkdir -p $(BENCH_OUT)/spacing_selftest/tests
	cp -r tests/cases $(BENCH_OUT)/spacing_selftest/tests/cases
	sed -i '3s/.*/00000000/' $(BENCH_OUT)/spacing_selftest/tests/cases/workload.spacing.mem
	! cmp -s tests/cases/workload.spacing.mem $(BENCH_OUT)/spacing_selftest/tests/cases/workload.spacing.mem
	cd $(BENCH_OUT)/spacing_selftest && $(abspath $(BENCH_OUT))/tcc_tb/bench +test=workload +period_ns=7.142 > run.log 2>&1; \
	  grep "BENCH FAIL workload window 1 spacing [0-9]* cycles, recorded 0" run.log
	@echo "the workload run rejected a wrong recorded spacing"

bench-summary: $(BENCH_OUT)/tcc_summary_tb/bench
	$(call bench_runs,tcc_summary_tb,$(SUMMARY_RUNS))

# ==========================================================================
# Probe self-test
# ==========================================================================

# Faulty copies of the RTL, each of which a bench must reject in the run
# named with its own message. The probe bench judges the first four and
# turn, the summary bench judges summary, rank and discard, and both benches
# judge the walker order faults from order on:
#   reread    a walk reads its junction at every check, linked or not (trunk)
#   stray     the lane cell-list SRAMs are enabled in every cycle (trunk)
#   edge      the walkers' outer-hit gates run on the inverted clock (trunk)
#   testmode  the candidate SRAM enables ignore test_mode (testmode)
#   summary   the top search forgets a group's other tops once it finds one (trunk)
#   rank      the kink ranks are never updated (trunk)
#   discard   the discard flags ignore the record limit (junctions)
#   turn      the rotation of the reread and write picks skips walker 6 (joins)
#   order     a walker taken again stays older than the walkers taken before it (trunk)
#   onehot    the head register adds the second oldest candidate while no walk retires (trunk)
#   young     the head register takes the lowest candidate, not the oldest (trunk)
#   lag       the head register names a retired walker for one more cycle (trunk)
#   joined    inc_joined leaves out joined walks that are dropped (trunk); not
#             rejected, since no window builds such a walk (design review, section 5)
#   counted   inc_joined counts joined walks discarded at the record limit (junctions)
#   free      dropped and discarded walks are freed only while turn is 0 (junctions)
#   steps     bank steps go to the lowest walker, not the head first (trunk)
#   offers    a walker asks for its step in the cycle of its probe offer (cross)
FAULT_reread   = -e 's/assign xr_valid\[lane\]     = check_read\[lane\];/assign xr_valid[lane]     = check_read[lane] || check_junction[lane];/'
FAULT_stray    = -e 's/\.enable    (xr_valid || write),/.enable    (1'"'"'b1),/'
FAULT_edge     = -e '/tcc_clock_gate u_top_gate (/,/);/s/(clk)/(!clk)/'
FAULT_testmode = -e 's/assign enable_macro = enable_q \& ~test_mode;/assign enable_macro = enable_q;/'
FAULT_summary  = -e 's/group_left <= (group_left \& ~group_hot) | (group_hot \& group_more);/group_left <= group_left \& ~group_hot;/'
FAULT_rank     = -e 's/      rank <= rank_next;/      rank <= rank;/'
FAULT_discard  = -e 's/      discard <= {WALKERS{stop_next}} \& ~numbered_next;/      discard <= '"'"'0;/'
FAULT_turn     = -e "s/    both  = {request, request \& above};/    both  = {request, request \& (above ^ WALKERS'(64))};/"
FAULT_order    = -e 's/            older\[walker\] <= older\[walker\] \& ~alloc_hot;/            older[walker] <= older[walker];/'
FAULT_onehot   = -e 's/      head_hot <= retire_now ? head_second : head_first;/      head_hot <= retire_now ? head_second : head_first | head_second;/'
FAULT_young    = -e 's/  assign head_first     = oldest_walker(head_candidate, older);/  assign head_first     = lowest_walker(head_candidate);/'
FAULT_lag      = -e 's/      head_hot <= retire_now ? head_second : head_first;/      head_hot <= head_first;/'
FAULT_joined   = -e "s/      inc_joined <= 2'(retire_now \&\& head_join) + 2'(free_now \&\& free_join);/      inc_joined <= 2'(retire_now \&\& head_join);/"
FAULT_counted  = -e "s/  assign free_join = (free_hot \& w_join \& ~discard) != '0;/  assign free_join = (free_hot \& w_join) != '0;/"
FAULT_free     = -e "s/  assign free_now  = running \&\& free_hot != '0;/  assign free_now  = running \&\& free_hot != '0 \&\& turn == '0;/"
FAULT_steps    = -e "s/    assign head_step = lane_step\[lane\] \& head_hot;/    assign head_step = '0;/"
FAULT_offers   = -e 's/w_alloc \& ~w_offer \& ~order_wait/w_alloc \& ~order_wait/'
FILE_reread    = tcc_extractor.sv
FILE_stray     = tcc_lane.sv
FILE_edge      = tcc_extractor.sv
FILE_testmode  = tcc_sram_256x64.sv
FILE_summary   = tcc_extractor.sv
FILE_rank      = tcc_extractor.sv
FILE_discard   = tcc_extractor.sv
FILE_turn      = tcc_extractor.sv
FILE_order     = tcc_extractor.sv
FILE_onehot    = tcc_extractor.sv
FILE_young     = tcc_extractor.sv
FILE_lag       = tcc_extractor.sv
FILE_joined    = tcc_extractor.sv
FILE_counted   = tcc_extractor.sv
FILE_free      = tcc_extractor.sv
FILE_steps     = tcc_extractor.sv
FILE_offers    = tcc_extractor.sv
EXPECT_reread   = lane [0-9] [a-z-]* SRAM word [0-9a-f]* read by a join in cycle [0-9]* before its claimer wrote the link word
EXPECT_stray    = lane [0-9] cell-list SRAM word [0-9a-f]* read in cycle [0-9]* before a window wrote it
EXPECT_edge     = walker [0-9] outer hit clock rose at [0-9.]* ns with clk 0
EXPECT_testmode = SRAM [^ ]*u_cand_sram[^ ]* A_[A-Z]*EN is 1 in cycle [0-9]* with test_mode 1
EXPECT_summary  = extractor group_left\[[0-9]*\] is 0 in cycle [0-9]* against the pending tops
EXPECT_rank     = extractor rank of walker [0-9]* is 0 in cycle [0-9]* with [0-9]* pending kinks below it
EXPECT_discard  = extractor discard of walker [0-9]* is 0 in cycle [0-9]* with stop 1 and numbered 0
EXPECT_turn     = extractor reread grant of lane [0-9] is [0-9a-f]* in cycle [0-9]*, expected [0-9a-f]* with turn [0-9]*
EXPECT_order    = extractor older\[[0-9]*\]\[[0-9]*\] is 1 in cycle [0-9]* with walker [0-9]* taken not before walker [0-9]*
EXPECT_onehot   = extractor head_hot is [0-9a-f]* in cycle [0-9]*, more than one walker
EXPECT_young    = extractor head walker [0-9]* in cycle [0-9]* is younger than head candidate [0-9]*
EXPECT_lag      = extractor head_hot is [0-9a-f]* in cycle [0-9]*, expected [0-9a-f]* from the head candidates a cycle before
EXPECT_joined   = extractor inc_joined is 0 in cycle [0-9]*, expected 1 from the walkers freed
EXPECT_counted  = extractor inc_joined is 1 in cycle [0-9]*, expected 0 from the walkers freed
EXPECT_free     = extractor walker [0-9]* is ready and [a-z]* in cycle [0-9]*, not freed for 16 cycles
EXPECT_steps    = extractor step grant of lane [0-9] is [0-9a-f]* in cycle [0-9]*, expected
EXPECT_offers   = extractor step of lane [0-9] in cycle [0-9]* asked with a probe offer

PROBE_FAULTS = reread stray edge testmode summary rank discard turn order onehot young lag joined counted free steps offers
BOTH_TOPS    = tcc_summary_tb tcc_probe_tb

bench-probe-selftest:
	@status=0; \
	for fault in $(PROBE_FAULTS); do \
	  folder=$(BENCH_OUT)/fault_$$fault; \
	  rm -rf $$folder; mkdir -p $$folder/rtl; cp rtl/*.sv $$folder/rtl; \
	  run=trunk; tops=tcc_probe_tb; \
	  case $$fault in \
	    reread)   sed -i $(FAULT_reread) $$folder/rtl/$(FILE_reread); file=$(FILE_reread); expected="$(EXPECT_reread)" ;; \
	    stray)    sed -i $(FAULT_stray) $$folder/rtl/$(FILE_stray); file=$(FILE_stray); expected="$(EXPECT_stray)" ;; \
	    edge)     sed -i $(FAULT_edge) $$folder/rtl/$(FILE_edge); file=$(FILE_edge); expected="$(EXPECT_edge)" ;; \
	    testmode) sed -i $(FAULT_testmode) $$folder/rtl/$(FILE_testmode); file=$(FILE_testmode); expected="$(EXPECT_testmode)"; run=testmode ;; \
	    summary)  sed -i $(FAULT_summary) $$folder/rtl/$(FILE_summary); file=$(FILE_summary); expected="$(EXPECT_summary)"; tops=tcc_summary_tb ;; \
	    rank)     sed -i $(FAULT_rank) $$folder/rtl/$(FILE_rank); file=$(FILE_rank); expected="$(EXPECT_rank)"; tops=tcc_summary_tb ;; \
	    discard)  sed -i $(FAULT_discard) $$folder/rtl/$(FILE_discard); file=$(FILE_discard); expected="$(EXPECT_discard)"; run=junctions; tops=tcc_summary_tb ;; \
	    turn)     sed -i $(FAULT_turn) $$folder/rtl/$(FILE_turn); file=$(FILE_turn); expected="$(EXPECT_turn)"; run=joins ;; \
	    order)    sed -i $(FAULT_order) $$folder/rtl/$(FILE_order); file=$(FILE_order); expected="$(EXPECT_order)"; tops="$(BOTH_TOPS)" ;; \
	    onehot)   sed -i $(FAULT_onehot) $$folder/rtl/$(FILE_onehot); file=$(FILE_onehot); expected="$(EXPECT_onehot)"; tops="$(BOTH_TOPS)" ;; \
	    young)    sed -i $(FAULT_young) $$folder/rtl/$(FILE_young); file=$(FILE_young); expected="$(EXPECT_young)"; tops="$(BOTH_TOPS)" ;; \
	    lag)      sed -i $(FAULT_lag) $$folder/rtl/$(FILE_lag); file=$(FILE_lag); expected="$(EXPECT_lag)"; tops="$(BOTH_TOPS)" ;; \
	    joined)   sed -i $(FAULT_joined) $$folder/rtl/$(FILE_joined); file=$(FILE_joined); expected="$(EXPECT_joined)"; tops="$(BOTH_TOPS)" ;; \
	    counted)  sed -i $(FAULT_counted) $$folder/rtl/$(FILE_counted); file=$(FILE_counted); expected="$(EXPECT_counted)"; run=junctions; tops="$(BOTH_TOPS)" ;; \
	    free)     sed -i $(FAULT_free) $$folder/rtl/$(FILE_free); file=$(FILE_free); expected="$(EXPECT_free)"; run=junctions; tops="$(BOTH_TOPS)" ;; \
	    steps)    sed -i $(FAULT_steps) $$folder/rtl/$(FILE_steps); file=$(FILE_steps); expected="$(EXPECT_steps)"; tops="$(BOTH_TOPS)" ;; \
	    offers)   sed -i $(FAULT_offers) $$folder/rtl/$(FILE_offers); file=$(FILE_offers); expected="$(EXPECT_offers)"; run=cross; tops="$(BOTH_TOPS)" ;; \
	    *)        echo "FAIL $$fault: no such faulty copy"; status=1; continue ;; \
	  esac; \
	  if cmp -s rtl/$$file $$folder/rtl/$$file; then echo "FAIL $$fault: the edit did not apply"; status=1; continue; fi; \
	  for top in $$tops; do \
	    $(MAKE) --no-print-directory -f mk/bench.mk fault-build FAULT_FOLDER=$$folder/$$top FAULT_RTL=$$folder/rtl FAULT_TOP=$$top \
	      || { status=1; continue; }; \
	    log=$$folder/$$top/$$run.log; \
	    $$folder/$$top/bench +test=$$run +period_ns=7.142 > $$log 2>&1; \
	    if grep -q "BENCH FAIL $$expected" $$log; then \
	      echo "$$fault: rejected by $$top: $$(grep -m1 "BENCH FAIL $$expected" $$log)"; \
	    else echo "FAIL $$fault was not rejected by $$top, see $$log"; status=1; fi; \
	  done; \
	done; \
	[ $$status -eq 0 ] && echo "the probe and summary benches rejected every faulty copy"

FAULT_TOP ?= tcc_probe_tb
FAULT_RTL ?= $(FAULT_FOLDER)/rtl

fault-build:
	$(call bench_build,$(FAULT_FOLDER),$(FAULT_TOP),$(FAULT_RTL),tb/tcc_tb.sv tb/$(FAULT_TOP).sv)

