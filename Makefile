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

.PHONY: clock-report synth outline place check-constraints check-constraints-selftest early check-floorplan check-floorplan-selftest cycle-a cycle-a-final cycle-a-selftest sram-offset sram-offset-selftest clean-flow

# ==========================================================================
# Flow
# ==========================================================================

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(wildcard $(RTL)/*.sv) design.json flow/config.mk flow/synth_keep.tcl flow/tcc.sdc flow/cycle_a_registers.tcl constraints/func.sdc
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

# The outline that the floorplan script derives from the synthesized netlist
# at TCC_UTILIZATION, with the settings' fixed outline left out
outline: $(BUILD)/synth.v
	rm -rf $(BUILD)/outline
	mkdir -p $(BUILD)/outline/results/ihp-sg13g2/tcc/base
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc $(BUILD)/outline/results/ihp-sg13g2/tcc/base/
	$(ORFS) WORK_HOME=$(abspath $(BUILD))/outline CORE_AREA= DIE_AREA= do-2_1_floorplan > $(BUILD)/outline.log 2>&1 \
	  || { tail -20 $(BUILD)/outline.log; exit 1; }
	grep "^Outline:" $(BUILD)/outline.log

# Every mode's SDC and the flow's own must name only what exists and leave
# no endpoint unconstrained on the placed design
check-constraints:
	for sdc in flow/tcc.sdc constraints/func.sdc constraints/shift.sdc; do \
	  out=$(BUILD)/constraints_$$(basename $$sdc .sdc); \
	  TCC_ROOT=$(CURDIR) TCC_FLOW=$(CURDIR)/flow TCC_FUNC_SDC=$(CURDIR)/constraints/func.sdc CHECK_DB=$(PLACED) CHECK_SDC=$$sdc CHECK_OUT=$$out \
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

# ==========================================================================
# Back end: clock tree, routing, fill, GDS
# ==========================================================================

FINAL = $(BUILD)/final.odb

.PHONY: cts grt route layout power-sources

# Each stage starts from the database of the one before, so a change to a
# stage's hook needs only that stage and the later ones run again
cts:
	$(ORFS) clean_cts clean_route clean_finish
	$(ORFS) cts
	cp $(ORFS_RESULTS)/4_cts.odb $(BUILD)/cts.odb

# Global route alone, to judge a placement and its tree before detailed
# routing
grt:
	$(ORFS) clean_route clean_finish
	$(ORFS) grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(BUILD)/grt.odb

route:
	$(ORFS) clean_route clean_finish
	$(ORFS) route
	cp $(ORFS_RESULTS)/5_route.odb $(BUILD)/route.odb

layout:
	$(ORFS) finish
	cp $(ORFS_RESULTS)/6_final.odb $(FINAL)
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(ORFS_RESULTS)/6_final.sdc $(BUILD)/final.sdc

clean-flow:
	rm -rf $(ORFS_WORK) $(BUILD)/synth.v $(PLACED) $(BUILD)/placed.sdc $(BUILD)/cts.odb $(BUILD)/route.odb $(FINAL) $(BUILD)/final.gds $(BUILD)/final.sdc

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
	: > $(BUILD)/selftest/no_pending
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(ORFS_RESULTS)/2_floorplan.odb --placed $(PLACED) --config flow/config.mk --pdn flow/pdn.tcl --top $(RTL)/tcc.sv \
	  --pending $(BUILD)/selftest/no_pending > $(BUILD)/selftest/check_floorplan_unlisted.log; \
	status=$$?; grep "utilization" $(BUILD)/selftest/check_floorplan_unlisted.log; \
	if grep -q "^OPEN " $(BUILD)/selftest/check_floorplan_unlisted.log; then echo "FAIL: an item was open without a pending row"; exit 1; fi; \
	if grep -q "^FAIL " $(BUILD)/selftest/check_floorplan_unlisted.log && [ $$status -eq 0 ]; then echo "FAIL: a failed item passed the check"; exit 1; fi
	@echo "check_floorplan fails every item that no pending row lists"

# Feed points for the IR drop check, where the chip top's TopMetal2 straps
# cross the block's TopMetal1 straps; regenerate when the outline changes
power-sources:
	$(OPENROAD) -python -exit scripts/power_sources.py $(ORFS_RESULTS)/2_floorplan.odb signoff/tcc.sources.toml

# At placement on the flow SDC; after sign-off on the routed database with
# the functional SDC and sign-off's slow-corner parasitics
cycle-a:
	CYCLE_A_DB=$(PLACED) CYCLE_A_SDC=$(BUILD)/placed.sdc \
	  $(OPENROAD) -exit -no_init -threads 8 scripts/cycle_a_slack.tcl | tee $(BUILD)/cycle_a.rpt
	grep -q "^cycle_a_slack_ns" $(BUILD)/cycle_a.rpt

SLOW_SPEF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/slow*.spef))
FAST_SPEF = $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/fast*.spef))

cycle-a-final:
	test -n "$(SLOW_SPEF)" || { echo "no slow-corner parasitics in $(SIGNOFF_OUT)"; exit 1; }
	CYCLE_A_DB=$(FINAL) CYCLE_A_SDC=constraints/func.sdc CYCLE_A_SPEF=$(SLOW_SPEF) CYCLE_A_MIN_NS=0.8 \
	  $(OPENROAD) -exit -no_init -threads 8 scripts/cycle_a_slack.tcl > $(BUILD)/cycle_a_final.rpt; \
	  status=$$?; grep "^cycle_a_slack_ns\|^FAIL" $(BUILD)/cycle_a_final.rpt; [ $$status -eq 0 ]
	grep -q "^cycle_a_slack_ns" $(BUILD)/cycle_a_final.rpt

# A least slack of 7 ns, which no cycle A path has, must fail
cycle-a-selftest:
	CYCLE_A_DB=$(PLACED) CYCLE_A_SDC=$(BUILD)/placed.sdc CYCLE_A_MIN_NS=7.0 \
	  $(OPENROAD) -exit -no_init -threads 8 scripts/cycle_a_slack.tcl > $(BUILD)/cycle_a_selftest.rpt; \
	  status=$$?; [ $$status -ne 0 ]
	grep -q "^FAIL cycle A slack" $(BUILD)/cycle_a_selftest.rpt
	@echo "cycle_a_slack rejected the 7 ns requirement"

# The SRAM clock pins must lead the registers' mean clock by their input hold
sram-offset:
	test -n "$(SLOW_SPEF)" -a -n "$(FAST_SPEF)" || { echo "no parasitics in $(SIGNOFF_OUT)"; exit 1; }
	OFFSET_DB=$(FINAL) OFFSET_SDC=constraints/func.sdc OFFSET_SPEF=$(SLOW_SPEF) OFFSET_CORNER=slow \
	  $(OPENROAD) -exit -no_init scripts/sram_clock_offset.tcl | tee $(BUILD)/sram_offset_slow.rpt
	OFFSET_DB=$(FINAL) OFFSET_SDC=constraints/func.sdc OFFSET_SPEF=$(FAST_SPEF) OFFSET_CORNER=fast \
	  $(OPENROAD) -exit -no_init scripts/sram_clock_offset.tcl | tee $(BUILD)/sram_offset_fast.rpt
	grep -q "^sram_clock_offset: 0 failed" $(BUILD)/sram_offset_slow.rpt
	grep -q "^sram_clock_offset: 0 failed" $(BUILD)/sram_offset_fast.rpt

# Levels, cells and latency of the clock trees at each corner, with
# sign-off's parasitics; the integration notes take the latency from here
clock-report:
	@for corner in slow typ fast; do \
	  spef=$$(ls $(SIGNOFF_OUT)/parasitics/$$corner*.spef 2>/dev/null | head -1); \
	  test -n "$$spef" || { echo "no $$corner parasitics in $(SIGNOFF_OUT)"; exit 1; }; \
	  TREE_DB=$(FINAL) TREE_SDC=constraints/func.sdc TREE_CORNER=$$corner TREE_SPEF=$$spef \
	    $(OPENROAD) -exit -no_init -threads 4 scripts/clock_tree_report.tcl > $(BUILD)/clock_tree_$$corner.rpt 2>&1; \
	  grep -q "^clock_tree_report: $$corner done" $(BUILD)/clock_tree_$$corner.rpt \
	    || { grep "FAIL\|Error" $(BUILD)/clock_tree_$$corner.rpt; exit 1; }; \
	  echo "--- $$corner"; grep "tree cells: .*total\|insertion\|levels\|skew" $(BUILD)/clock_tree_$$corner.rpt; \
	done

# A hold requirement of 5 ns, which no SRAM's lead meets, must fail
sram-offset-selftest:
	test -n "$(SLOW_SPEF)" || { echo "no parasitics in $(SIGNOFF_OUT)"; exit 1; }
	OFFSET_DB=$(FINAL) OFFSET_SDC=constraints/func.sdc OFFSET_SPEF=$(SLOW_SPEF) OFFSET_CORNER=slow OFFSET_HOLD_NS=5.0 \
	  $(OPENROAD) -exit -no_init scripts/sram_clock_offset.tcl > $(BUILD)/sram_offset_selftest.rpt; \
	  status=$$?; [ $$status -ne 0 ]
	grep -q "^FAIL .*A_CLK: arrival" $(BUILD)/sram_offset_selftest.rpt
	grep -q "^sram_clock_offset: 10 failed" $(BUILD)/sram_offset_selftest.rpt
	@echo "sram_clock_offset rejected the 5 ns hold requirement"

# ==========================================================================
# Function: specification model, bench, coverage and mutants
# ==========================================================================

.PHONY: model-test cases-check review-cases revb-grant-enum revb-grant-enum-selftest function cell-count cell-count-flow layout-png floorplan-png routed-png ci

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

# The revision B grant rule against its wait bounds, over every request
# pattern of three lanes at one bank; revision A's rule must fail them
revb-grant-enum:
	mkdir -p $(BUILD)
	python3 model/revb_grant_enum.py > $(BUILD)/revb_grant_enum.txt; status=$$?; \
	  grep "longest losing run per lane\|^FAIL\|^FAILURES" $(BUILD)/revb_grant_enum.txt; [ $$status -eq 0 ]

revb-grant-enum-selftest:
	mkdir -p $(BUILD)
	! python3 model/revb_grant_enum.py --checked A > $(BUILD)/revb_grant_enum_a.txt
	grep -q "FAIL lane 1 exceeds 2" $(BUILD)/revb_grant_enum_a.txt
	@echo "revb_grant_enum rejected revision A's rule"

function:
	signoff run signoff/tcc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

SIGNOFF_CORES ?= 6

cell-count:
	python3 scripts/count_cells.py 3 4

# The flow's own synthesis, once flat as the layout uses it and once with
# every unit kept as its own hierarchy for the table by unit
cell-count-flow: $(BUILD)/synth.v
	python3 scripts/count_cells.py --netlist $(BUILD)/synth.v
	$(MAKE) --no-print-directory synth BUILD=$(BUILD)-units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0
	python3 scripts/count_cells.py --stat $(BUILD)-units/orfs/reports/ihp-sg13g2/tcc/base/synth_stat.txt

layout-png:
	LAYOUT_DB=$(abspath $(PLACED)) LAYOUT_PNG=$(abspath $(BUILD))/placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -gui scripts/layout_png.tcl

# Macros, cell density and pins, drawn from the GDS
floorplan-png:
	klayout -zz -r scripts/floorplan_png.py -rd gds=$(BUILD)/final.gds -rd png=$(BUILD)/floorplan.png

# The routed picture is drawn from the GDS, with the kit's layer colours
routed-png:
	klayout -zz -r scripts/gds_png.py -rd gds=$(BUILD)/final.gds -rd png=$(BUILD)/final.png \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

# ==========================================================================
# Repair on the routed database
# ==========================================================================

# One round of repair on the routed database (flow/route_eco.tcl), with
# margins set against sign-off's extraction, written as the flow variant
# "eco", whose final stage gives the new database and GDS. Repair judges
# slew at the driver, and extraction read SRAM input pins up to 1.59 times
# the estimate there (run 07), so the slew margin is 45%.
ECO_RESULTS  = $(ORFS_WORK)/results/ihp-sg13g2/tcc/eco
ECO_REPORTS  = $(ORFS_WORK)/reports/ihp-sg13g2/tcc/eco

.PHONY: route-eco

ECO_SLEW_MARGIN ?= 45

# Repair reads sign-off's parasitics, so its setup margin covers only the
# nets that it estimates itself and the routes that it changes
ROUTE_ECO_SETUP_MARGIN ?= 0.15

flow_setting = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')

# Each round extracts the routed database as sign-off does (signoff run
# --only parasitics, its own folder), repairs on those parasitics, routes
# what changed and writes the fill, report and GDS stages again. A round
# starts from the last one's database. On run 20's database the first round
# left 25 endpoints at -0.24 ns, 2 antenna nets and one SRAM output over its
# capacitance limit, for the second (run 21).
ROUTE_ECO_ROUNDS ?= 2
ROUTE_ECO_PARASITICS = $(BUILD)/route_eco_parasitics

route-eco:
	test -s $(FINAL) || { echo "missing $(FINAL)"; exit 1; }
	cp $(FINAL) $(BUILD)/final_pre_eco.odb
	for round in $$(seq 1 $(ROUTE_ECO_ROUNDS)); do \
	  echo "=== route ECO round $$round"; \
	  rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ORFS_WORK)/logs/ihp-sg13g2/tcc/eco && \
	  mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ORFS_WORK)/logs/ihp-sg13g2/tcc/eco && \
	  cp $(FINAL) $(BUILD)/route_eco_in.odb && \
	  signoff run signoff/tcc.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --only parasitics --out $(ROUTE_ECO_PARASITICS) \
	    > $(BUILD)/route_eco_parasitics.log 2>&1 && grep -q "^PASS  parasitics" $(BUILD)/route_eco_parasitics.log \
	    || { tail -20 $(BUILD)/route_eco_parasitics.log; exit 1; }; \
	  FILL_CELLS="$(call flow_setting,FILL_CELLS)" SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=30 \
	    FLOW_HOME=$(FLOW_HOME) TCC_FLOW=$(CURDIR)/flow TCC_FUNC_SDC=$(CURDIR)/constraints/func.sdc NUM_CORES=$(NUM_CORES) \
	    ECO_IN=$(abspath $(BUILD))/route_eco_in.odb ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	    ROUTE_ECO_SPEF_DIR=$(abspath $(ROUTE_ECO_PARASITICS))/parasitics \
	    ECO_SETUP_MARGIN=$(ROUTE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=0.05 \
	    $(OPENROAD) -exit -no_init flow/route_eco.tcl > $(BUILD)/route_eco.log 2>&1 \
	    || { tail -20 $(BUILD)/route_eco.log; exit 1; }; \
	  cp $(BUILD)/route_eco.log $(BUILD)/route_eco_$$round.log; \
	  grep "^ECO\|^worst slack\|^tns" $(BUILD)/route_eco.log; \
	  cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  $(ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	  cp $(ECO_RESULTS)/6_final.odb $(FINAL) && \
	  cp $(ECO_RESULTS)/6_final.gds $(BUILD)/final.gds && \
	  cp $(ECO_RESULTS)/6_1_fill.sdc $(BUILD)/final.sdc || exit 1; \
	done

# Sizing by load on the routed database (flow/route_size.tcl), judged on
# its own extraction with sign-off's corner scaling, after the route ECO:
# the resizer there estimates every net that it touches, and its second
# round on run 20's database read +0.06 ns where sign-off read -0.791 ns
# (run 21). ROUTE_SIZE_LOAD is the load per unit of drive strength (fF)
# over which a driver on a path within ROUTE_SIZE_SLACK is sized or
# buffered; ROUTE_SIZE_MACRO_LOAD is three quarters of the SRAM outputs'
# 64 fF limit in their timing views. ROUTE_SIZE_MACRO_SLEW is the SRAM
# input slew (ns) over which the pin's driver is mended, three quarters of
# sign-off's 0.595 ns limit for those pins (run 23); ROUTE_SIZE_ROOM (um)
# frees the unchanged cells near each change for legalization, so that a
# new buffer finds a site beside its driver (run 22 placed one 166 um away).
.PHONY: route-size

ROUTE_SIZE_ROUNDS ?= 2
ROUTE_SIZE_SLACK ?= 0.1
ROUTE_SIZE_LOAD ?= 16
ROUTE_SIZE_MACRO_LOAD ?= 48
ROUTE_SIZE_MACRO_SLEW ?= 0.45
ROUTE_SIZE_ROOM ?= 10

route-size:
	test -s $(FINAL) || { echo "missing $(FINAL)"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ORFS_WORK)/logs/ihp-sg13g2/tcc/eco
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ORFS_WORK)/logs/ihp-sg13g2/tcc/eco
	cp $(FINAL) $(BUILD)/route_size_in.odb
	FILL_CELLS="$(call flow_setting,FILL_CELLS)" FLOW_HOME=$(FLOW_HOME) TCC_FLOW=$(CURDIR)/flow \
	  TCC_FUNC_SDC=$(CURDIR)/constraints/func.sdc NUM_CORES=$(NUM_CORES) \
	  ROUTE_SIZE_IN=$(abspath $(BUILD))/route_size_in.odb ROUTE_SIZE_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  ROUTE_SIZE_REPORTS=$(abspath $(ECO_REPORTS)) ROUTE_SIZE_ROUNDS=$(ROUTE_SIZE_ROUNDS) \
	  ROUTE_SIZE_SLACK=$(ROUTE_SIZE_SLACK) ROUTE_SIZE_LOAD=$(ROUTE_SIZE_LOAD) ROUTE_SIZE_MACRO_LOAD=$(ROUTE_SIZE_MACRO_LOAD) \
	  ROUTE_SIZE_MACRO_SLEW=$(ROUTE_SIZE_MACRO_SLEW) ROUTE_SIZE_ROOM=$(ROUTE_SIZE_ROOM) \
	  $(OPENROAD) -exit -no_init flow/route_size.tcl > $(BUILD)/route_size.log 2>&1 \
	  || { tail -20 $(BUILD)/route_size.log; exit 1; }
	grep "^ROUTED: \(before\|round\)\|^worst slack\|^tns" $(BUILD)/route_size.log
	mkdir -p $(BUILD)/route_size_reports && cp $(ECO_REPORTS)/route_size_*.rpt $(BUILD)/route_size_reports/
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(FINAL)
	cp $(ECO_RESULTS)/6_final.gds $(BUILD)/final.gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(BUILD)/final.sdc

# ==========================================================================
# Sign-off: the whole build from a clean checkout, then every check
# ==========================================================================

SIGNOFF_OUT ?= build/signoff/tcc

.PHONY: signoff signoff-run signoff-scripts

# Revision A from scratch, then revision B by the two changes on its routed
# database. Each sign-off run, the views and the own checks run whatever
# the others give.
signoff:
	$(MAKE) --no-print-directory place NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory layout NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory route-eco NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory route-size NUM_CORES=$(NUM_CORES)
	$(MAKE) --no-print-directory signoff-run; run=$$?; \
	$(MAKE) --no-print-directory eco1 ECO_THREADS=$(NUM_CORES) && \
	  $(MAKE) --no-print-directory eco1-signoff ECO_THREADS=$(SIGNOFF_CORES); eco1=$$?; \
	$(MAKE) --no-print-directory eco2 ECO_THREADS=$(NUM_CORES) && \
	  $(MAKE) --no-print-directory eco2-signoff ECO_THREADS=$(SIGNOFF_CORES); eco2=$$?; \
	$(MAKE) --no-print-directory handoff; views=$$?; \
	$(MAKE) --no-print-directory signoff-scripts; scripts=$$?; \
	$(MAKE) --no-print-directory eco-scripts; eco_scripts=$$?; \
	echo "sign-off A $$run, ECO 1 $$eco1, ECO 2 $$eco2, views $$views, own checks A $$scripts, B $$eco_scripts"; \
	[ $$run -eq 0 ] && [ $$eco1 -eq 0 ] && [ $$eco2 -eq 0 ] && [ $$views -eq 0 ] && [ $$scripts -eq 0 ] && [ $$eco_scripts -eq 0 ]

NUM_CORES ?= 8

SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/tcc.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The project's own checks on the routed design, each run whatever the
# others give
SIGNOFF_SCRIPTS = check-floorplan-final scan-sim-final xprop-sim cycle-a-final sram-offset sram-offset-selftest

signoff-scripts:
	@passed=0; failed=0; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else echo "=== $$target: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan PLACED=$(FINAL)

scan-sim-final:
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(FINAL)

include mk/checks.mk
include mk/handoff.mk
include mk/bench.mk
include mk/revb.mk
include mk/eco.mk

# ==========================================================================
# Continuous integration
# ==========================================================================

# The sign-off function checks run beside the flow, which takes 8 threads
CI_TARGETS = model-test cases-check review-cases revb-cases-check revb-cases-check-selftest revb-grant-enum revb-grant-enum-selftest xprop-sim xprop-sim-selftest bench-summary place early check-floorplan \
             check-floorplan-selftest check-constraints-selftest cycle-a cycle-a-selftest scan-sim scan-sim-selftest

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
