# ==========================================================================
# revb.mk: revision B copies patched from eco/, and their benches
# ==========================================================================

# Uses VERILATOR_BENCH and BENCH_MODELS of mk/bench.mk
ECO             ?= eco2
OUT             ?= build/revb/$(ECO)
REVB_AREAS       = rtl tb model tests/cases design.json
REVB_PROBE_RUNS  = test=trunk test=random,seed=1 test=ordered test=resets test=testmode test=ring test=forest test=apbhold test=deep test=cross test=groups test=spread test=searched test=tight
REVB_RUN_LIMIT  ?= 12
REVB_SECONDS    ?= $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['seconds'])")

# ECO 2 is made on top of ECO 1, so revision B carries both
REVB_ECOS_eco1 = eco1
REVB_ECOS_eco2 = eco1 eco2
REVB_ECOS      = $(REVB_ECOS_$(ECO))

.PHONY: revb-copy revb-bench revb-model revb-selftest revb-cases-check revb-cases-check-selftest

# ==========================================================================
# Patched copy
# ==========================================================================

# Only the copied areas are replaced, because OUT may also hold an ECO's
# layout. The copy's design.json names the copy's own files, so sign-off
# can read it from the repository root.
revb-copy:
	@test -n "$(REVB_ECOS)" || { echo "FAIL revb-copy: ECO must be eco1 or eco2, not '$(ECO)'"; exit 1; }
	rm -rf $(addprefix $(OUT)/,$(REVB_AREAS))
	mkdir -p $(OUT)/tests
	cp -r rtl tb model design.json $(OUT)
	cp -r tests/cases $(OUT)/tests/cases
	@for eco in $(REVB_ECOS); do \
	  patches=$$(ls eco/$$eco/*.patch 2>/dev/null); \
	  test -n "$$patches" || { echo "FAIL revb-copy: no patch in eco/$$eco"; exit 1; }; \
	  for patch in $$patches; do \
	    echo "patch -p1 < $$patch"; \
	    patch -p1 -d $(OUT) --batch --forward --no-backup-if-mismatch -s -i $(CURDIR)/$$patch \
	      || { echo "FAIL revb-copy: $$patch does not apply"; exit 1; }; \
	  done; \
	done
	@! find $(OUT) -name '*.rej' | grep . || { echo "FAIL revb-copy: rejected hunks in $(OUT)"; exit 1; }
	sed -i 's#"\(rtl\|tb\|model\|tests\)/#"$(OUT)/\1/#g' $(OUT)/design.json
	@echo "revision B copy with $(REVB_ECOS) in $(OUT)"

# ==========================================================================
# Benches of the copy
# ==========================================================================

# $(1) bench top, $(2) bench files
define revb_build
	mkdir -p $(OUT)/bench/$(1)
	$(VERILATOR_BENCH) --Mdir $(OUT)/bench/$(1) --top-module $(1) -o bench $(BENCH_MODELS) \
	  $$(python3 -c "import json; print(' '.join(json.load(open('$(OUT)/design.json'))['files']))") $(2) \
	  > $(OUT)/bench/$(1)/build.log 2>&1 || { tail -20 $(OUT)/bench/$(1)/build.log; exit 1; }
endef

# Runs start in the repository root, as sign-off's do, and the bench finds
# the copy's cases beside its own folder. A run passes on a last line of
# BENCH PASS with no BENCH FAIL anywhere. A probe run must also have judged
# the grants, which it skips when no arbiter is found in the hierarchy. The
# design bench keeps revision A's limits on its run count and on the total
# time of its runs.
revb-bench: revb-copy
	$(call revb_build,tcc_tb,$(OUT)/tb/tcc_tb.sv)
	$(call revb_build,tcc_probe_tb,$(OUT)/tb/tcc_tb.sv $(OUT)/tb/tcc_probe_tb.sv)
	@status=0; \
	design_runs=$$(python3 -c "import json; print(' '.join(','.join(t.lstrip('+') for t in a.split()) for a in json.load(open('$(OUT)/design.json'))['bench']['plusargs']))"); \
	count=$$(echo $$design_runs | wc -w); \
	if [ $$count -gt $(REVB_RUN_LIMIT) ]; then echo "FAIL $(ECO) tcc_tb: $$count runs, limit $(REVB_RUN_LIMIT)"; status=1; fi; \
	for top in tcc_tb tcc_probe_tb; do \
	  runs="$(REVB_PROBE_RUNS)"; \
	  [ $$top = tcc_tb ] && runs="$$design_runs"; \
	  passed=0; failed=0; total_ms=0; \
	  for run in $$runs; do \
	    log=$(OUT)/bench/$$top/$$run.log; \
	    start=$$(date +%s%N); \
	    $(OUT)/bench/$$top/bench $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=7.142 > $$log 2>&1; \
	    run_ms=$$((($$(date +%s%N) - start) / 1000000)); total_ms=$$((total_ms + run_ms)); \
	    grep "^FIGURE" $$log | sed "s/^/  $$run: /"; \
	    if [ $$top = tcc_probe_tb ] && ! grep -q "^ARBITER bank 0:" $$log; then \
	      echo "FAIL $(ECO) $$top $$run: no grant judged"; failed=$$((failed + 1)); \
	    elif [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	      echo "PASS $(ECO) $$top $$run ($$run_ms ms)"; passed=$$((passed + 1)); \
	    else echo "FAIL $(ECO) $$top $$run ($$run_ms ms): $$(grep -m1 'BENCH FAIL\|%Error' $$log)"; failed=$$((failed + 1)); fi; \
	  done; \
	  echo "$(ECO) $$top: $$passed passed, $$failed failed, $$total_ms ms"; \
	  [ $$failed -eq 0 ] || status=1; \
	  if [ $$top = tcc_tb ] && [ $$total_ms -gt $$(($(REVB_SECONDS) * 1000)) ]; then \
	    echo "FAIL $(ECO) tcc_tb: runs took $$total_ms ms, limit $(REVB_SECONDS) s"; status=1; \
	  fi; \
	done; \
	exit $$status

# ==========================================================================
# Model of the copy
# ==========================================================================

revb-model: revb-copy
	cd $(OUT) && python3 -m pytest -q -p no:cacheprovider model
	cd $(OUT) && python3 model/gen_cases.py --check

# ==========================================================================
# Self-test of the revision B benches
# ==========================================================================

# Faulty copies that the benches must reject in the named run, each with
# its own message:
#   arbiter     revision A arbiter (probe bench, random)
#   once        qualification after a single loss (probe bench, random)
#   cleaner     revision A cleaner (design bench, ghost)
#   count       shortened word keeps the full hit count (design bench, ghost)
#   inner       a claimed innermost hit counts as any other (design bench, ghost)
#   stored      slots taken from the stored record, not the candidate word
#               (design bench, ghost)
# and the arbiter must refuse to elaborate with four lanes.
FAULTS_eco1    = arbiter once
FAULTS_eco2    = arbiter once cleaner count inner stored
FAULT_once     = s/qualified   <= lost \& lost_before;/qualified   <= lost;/
FAULT_count    = s/shorten ? short_count : candidate\[111:108\]/candidate[111:108]/
FAULT_inner    = s/if (check_inner\[2\]) begin/if (1'"'"'b0) begin/
FAULT_stored   = s/out_hits = candidate\[107:0\];/out_hits = {record_high[43:0], record_low};/
EXPECT_GRANT   = BENCH FAIL bank [0-9]: grant [01]* for requests
EXPECT_WORD    = BENCH FAIL candidate beat [0-9]* (window [0-9]

revb-selftest: revb-copy
	@status=0; \
	if verilator --lint-only -Wno-fatal -GLANES=4 $(OUT)/rtl/tcc_bank_arbiter.sv > $(OUT)/lanes.log 2>&1; then \
	  echo "FAIL lanes: the arbiter elaborates with four lanes"; status=1; \
	else echo "lanes: rejected: $$(grep -m1 '%Error' $(OUT)/lanes.log)"; fi; \
	for fault in $(FAULTS_$(ECO)); do \
	  folder=$(OUT)/fault_$$fault; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r $(OUT)/rtl $$folder/rtl; \
	  top=tcc_probe_tb; run=random; file=tcc_bank_arbiter.sv; expected="$(EXPECT_GRANT)"; \
	  case $$fault in \
	    cleaner|count|inner|stored) top=tcc_tb; run=ghost; file=tcc_cleaner.sv; expected="$(EXPECT_WORD)" ;; \
	  esac; \
	  case $$fault in \
	    arbiter|cleaner) cp rtl/$$file $$folder/rtl ;; \
	    once)  sed -i '$(FAULT_once)' $$folder/rtl/$$file ;; \
	    count) sed -i '$(FAULT_count)' $$folder/rtl/$$file ;; \
	    inner) sed -i '$(FAULT_inner)' $$folder/rtl/$$file ;; \
	    stored) sed -i '$(FAULT_stored)' $$folder/rtl/$$file ;; \
	  esac; \
	  if cmp -s $(OUT)/rtl/$$file $$folder/rtl/$$file; then echo "FAIL $$fault: the edit did not apply"; status=1; continue; fi; \
	  benches="$(OUT)/tb/tcc_tb.sv"; [ $$top = tcc_probe_tb ] && benches="$$benches $(OUT)/tb/tcc_probe_tb.sv"; \
	  $(VERILATOR_BENCH) --Mdir $$folder/bench --top-module $$top -o bench $(BENCH_MODELS) \
	    $$(python3 -c "import json; print(' '.join(json.load(open('$(OUT)/design.json'))['files']))" | sed "s#$(OUT)/rtl/#$$folder/rtl/#g") \
	    $$benches > $$folder/build.log 2>&1 || { tail -20 $$folder/build.log; status=1; continue; }; \
	  $$folder/bench/bench +test=$$run $$([ $$run = random ] && echo +seed=1) +period_ns=7.142 > $$folder/$$run.log 2>&1; \
	  if grep -q "$$expected" $$folder/$$run.log; then \
	    echo "$$fault: rejected: $$(grep -m1 "$$expected" $$folder/$$run.log)"; \
	  else echo "FAIL $$fault was not rejected, see $$folder/$$run.log"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "the $(ECO) benches rejected every faulty copy"

# ==========================================================================
# Case patches of revision B
# ==========================================================================

# The case patches must hold exactly what revision B's model generates.
# Write them again with python3 scripts/revb_cases_patch.py after a change
# of the model or the cases.
revb-cases-check:
	python3 scripts/revb_cases_patch.py --check --out $(OUT)/cases-check

# A case patch with one added word changed must fail
revb-cases-check-selftest:
	rm -rf $(OUT)/cases-selftest
	mkdir -p $(OUT)/cases-selftest/tests
	cp -r scripts model eco $(OUT)/cases-selftest
	cp -r tests/cases $(OUT)/cases-selftest/tests/cases
	cp -r tests/fixtures $(OUT)/cases-selftest/tests/fixtures
	sed -i '0,/^+[0-9a-f]\{8\}$$/s//+ffffffff/' $(OUT)/cases-selftest/eco/eco1/cases.patch
	! cmp -s eco/eco1/cases.patch $(OUT)/cases-selftest/eco/eco1/cases.patch
	! python3 $(OUT)/cases-selftest/scripts/revb_cases_patch.py --check > $(OUT)/cases-selftest/check.log 2>&1
	grep -q "^FAIL eco/eco1/cases.patch differs" $(OUT)/cases-selftest/check.log
	@echo "revb_cases_patch rejected a changed case patch"

