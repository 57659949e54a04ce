# ==========================================================================
# Makefile: build and check targets of block tcc
# ==========================================================================

FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build/tcc
RTL       ?= rtl
OPENROAD  ?= openroad

ORFS_WORK    = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/tcc/base
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(ORFS_WORK) \
       TCC_RTL=$(abspath $(RTL))

PLACED = $(BUILD)/placed.odb

.PHONY: synth place check-constraints check-constraints-selftest early check-floorplan check-floorplan-selftest cycle-a clean-flow

# ==========================================================================
# Flow
# ==========================================================================

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(wildcard $(RTL)/*.sv) design.json flow/config.mk flow/synth_keep.tcl flow/tcc.sdc constraints/func.sdc
	mkdir -p $(BUILD)
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

place: $(BUILD)/synth.v
	$(ORFS) clean_floorplan clean_place
	$(ORFS) place
	cp $(ORFS_RESULTS)/3_place.odb $(PLACED)
	cp $(ORFS_RESULTS)/3_place.sdc $(BUILD)/placed.sdc
	$(MAKE) --no-print-directory check-constraints

# Every mode's SDC and the flow's own must name only what exists and leave
# no endpoint unconstrained on the placed design
check-constraints:
	for sdc in flow/tcc.sdc constraints/func.sdc constraints/shift.sdc; do \
	  out=$(BUILD)/constraints_$$(basename $$sdc .sdc); \
	  TCC_ROOT=$(CURDIR) TCC_FUNC_SDC=$(CURDIR)/constraints/func.sdc CHECK_DB=$(PLACED) CHECK_SDC=$$sdc CHECK_OUT=$$out \
	    $(OPENROAD) -exit -no_init -threads 8 flow/check_constraints.tcl > $$out.log 2>&1; \
	  status=$$?; grep "^slack\|^PASS\|^FAIL" $$out.log; \
	  [ $$status -eq 0 ] || { echo "constraint check failed: $$out.log"; exit 1; }; \
	done

# A copy of the functional SDC that names a missing port must fail
check-constraints-selftest:
	mkdir -p $(BUILD)/selftest
	sed 's/cell_valid cell_first/cell_vld cell_first/' constraints/func.sdc > $(BUILD)/selftest/func.sdc
	! TCC_ROOT=$(CURDIR) CHECK_DB=$(PLACED) CHECK_SDC=$(BUILD)/selftest/func.sdc CHECK_OUT=$(BUILD)/selftest/func \
	  $(OPENROAD) -exit -no_init flow/check_constraints.tcl > $(BUILD)/selftest/func.log 2>&1
	grep -q "^FAIL unmatched: get_ports cell_vld" $(BUILD)/selftest/func.log
	@echo "check_constraints rejected the bad SDC"

clean-flow:
	rm -rf $(ORFS_WORK) $(BUILD)/synth.v $(PLACED) $(BUILD)/placed.sdc

# ==========================================================================
# Checks
# ==========================================================================

early:
	signoff run signoff/tcc.toml --early $(PLACED) --out build/signoff/early

check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(ORFS_RESULTS)/2_floorplan.odb --placed $(PLACED) --config flow/config.mk --pdn flow/pdn.tcl --top $(RTL)/tcc.sv

# A copy of the settings that routes signals on TopMetal2 must fail
check-floorplan-selftest:
	mkdir -p $(BUILD)/selftest
	sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER      = TopMetal2/' flow/config.mk > $(BUILD)/selftest/config.mk
	! $(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(ORFS_RESULTS)/2_floorplan.odb --placed $(PLACED) --config $(BUILD)/selftest/config.mk --pdn flow/pdn.tcl --top $(RTL)/tcc.sv \
	  > $(BUILD)/selftest/check_floorplan.log
	grep -q "^FAIL routing_layers" $(BUILD)/selftest/check_floorplan.log
	@echo "check_floorplan rejected the bad settings"

cycle-a:
	CYCLE_A_DB=$(PLACED) CYCLE_A_SDC=$(BUILD)/placed.sdc \
	  $(OPENROAD) -exit -no_init -threads 8 scripts/cycle_a_slack.tcl | tee $(BUILD)/cycle_a.rpt
	grep -q "^cycle_a_slack_ns" $(BUILD)/cycle_a.rpt

# ==========================================================================
# Function: specification model, bench, coverage and mutants
# ==========================================================================

.PHONY: model-test cases-check review-cases function cell-count layout-png ci

model-test:
	python3 -m pytest -q -p no:cacheprovider model

cases-check:
	python3 model/gen_cases.py --check

# The fork case of the second review is an open item while the script
# finds a difference; any other failure of the script fails here.
review-cases:
	@python3 model/review_cases.py; status=$$?; \
	listed=$$(grep -c '^fork_ranking ' signoff/pending); \
	if [ $$status -eq 1 ] && [ $$listed -eq 1 ]; then echo "fork_ranking: open, listed in signoff/pending"; \
	elif [ $$status -eq 0 ] && [ $$listed -eq 0 ]; then echo "fork_ranking: pass"; \
	else echo "review-cases: exit $$status with $$listed pending rows"; exit 1; fi

function:
	signoff run signoff/tcc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

SIGNOFF_CORES ?= 6

cell-count:
	python3 scripts/count_cells.py 3 4

layout-png:
	LAYOUT_DB=$(abspath $(PLACED)) LAYOUT_PNG=$(abspath $(BUILD))/placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui scripts/layout_png.tcl

# ==========================================================================
# Continuous integration
# ==========================================================================

# The sign-off function checks run beside the flow, which takes 8 threads
CI_TARGETS = model-test cases-check review-cases place early check-floorplan \
             check-floorplan-selftest check-constraints-selftest cycle-a

ci:
	mkdir -p build
	$(MAKE) --no-print-directory function > build/function.log 2>&1 & function=$$!; \
	passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else echo "=== $$target: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "=== function"; \
	if wait $$function; then passed=$$((passed + 1)); \
	else echo "=== function: FAIL"; failed=$$((failed + 1)); fi; \
	tail -n 15 build/function.log; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
