# ==========================================================================
# bench.mk: testbench builds, runs and probe self-test
# ==========================================================================

BENCH_OUT   ?= build/bench
BENCH_JOBS  ?= 4
SRAM_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
DESIGN_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_RUNS   = $(shell python3 -c "import json; print(' '.join(','.join(t.lstrip('+') for t in a.split()) for a in json.load(open('design.json'))['bench']['plusargs']))")
PROBE_RUNS   = test=trunk test=random,seed=1 test=ordered test=resets
BENCH_MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
               $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
               tests/scan/sg13g2_slgcp_1.v

VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j $(BENCH_JOBS) \
                  --x-initial unique --x-assign unique

.PHONY: bench bench-probe bench-probe-selftest

# ==========================================================================
# Builds
# ==========================================================================

$(BENCH_OUT)/tcc_tb/bench: $(DESIGN_RTL) tb/tcc_tb.sv
	mkdir -p $(BENCH_OUT)/tcc_tb
	$(VERILATOR_BENCH) --Mdir $(BENCH_OUT)/tcc_tb --top-module tcc_tb -o bench \
	  $(BENCH_MODELS) $(DESIGN_RTL) tb/tcc_tb.sv > $(BENCH_OUT)/tcc_tb/build.log 2>&1 \
	  || { tail -20 $(BENCH_OUT)/tcc_tb/build.log; exit 1; }

$(BENCH_OUT)/tcc_probe_tb/bench: $(DESIGN_RTL) tb/tcc_tb.sv tb/tcc_probe_tb.sv
	mkdir -p $(BENCH_OUT)/tcc_probe_tb
	$(VERILATOR_BENCH) --Mdir $(BENCH_OUT)/tcc_probe_tb --top-module tcc_probe_tb -o bench \
	  $(BENCH_MODELS) $(DESIGN_RTL) tb/tcc_tb.sv tb/tcc_probe_tb.sv > $(BENCH_OUT)/tcc_probe_tb/build.log 2>&1 \
	  || { tail -20 $(BENCH_OUT)/tcc_probe_tb/build.log; exit 1; }

# ==========================================================================
# Runs
# ==========================================================================

# One log per run, named after its plusargs; a run passes on a last line of
# BENCH PASS with no BENCH FAIL anywhere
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

# Each injected fault must stop the probe bench with its own message
bench-probe-selftest: $(BENCH_OUT)/tcc_probe_tb/bench
	@for fault in reread stray edge; do \
	  log=$(BENCH_OUT)/tcc_probe_tb/inject_$$fault.log; \
	  $(BENCH_OUT)/tcc_probe_tb/bench +test=trunk +inject=$$fault +period_ns=7.142 > $$log 2>&1; \
	  case $$fault in \
	    reread) expected="SRAM word [0-9a-f]* read 2 times in window" ;; \
	    stray)  expected="cell-list SRAM word [0-9a-f]* read in cycle [0-9]*, which no walk asked for" ;; \
	    edge)   expected="walker 0 cell data changed at .* ns after the rising clk edge" ;; \
	  esac; \
	  if grep -q "BENCH FAIL $$expected" $$log; then echo "$$fault: rejected: $$(grep -m1 "BENCH FAIL $$expected" $$log)"; \
	  else echo "FAIL $$fault was not rejected, see $$log"; exit 1; fi; \
	done
	@echo "the probe bench rejected every injected fault"
