# ==========================================================================
# eco.mk: revision B, two late changes on routed databases
# ==========================================================================

BUILD_A     ?= $(BUILD)
ECO1_OUT    ?= build/eco1
ECO2_OUT    ?= build/eco2
ECO_THREADS ?= 4

ECO1_SIGNOFF ?= build/signoff/tcc_eco1
ECO2_SIGNOFF ?= build/signoff/tcc_eco2

# Source patches of each change, applied in name order
ECO1_PATCHES ?= $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES ?= $(sort $(wildcard eco/eco2/*.patch))

.PHONY: eco1 eco2 eco1-netlist eco2-netlist eco1-signoff eco2-signoff eco-scripts \
        eco1-scan-sim eco2-scan-sim eco1-cycle-a eco2-cycle-a eco1-check-floorplan eco2-check-floorplan \
        eco1-abstract eco2-abstract eco-abstract-selftest eco-undriven-selftest

# ==========================================================================
# Settings of each change
# ==========================================================================

ECO1_TARGETS = eco1 eco1-netlist eco1-signoff eco1-scan-sim eco1-cycle-a eco1-check-floorplan eco1-abstract
ECO2_TARGETS = eco2 eco2-netlist eco2-signoff eco2-scan-sim eco2-cycle-a eco2-check-floorplan eco2-abstract

$(ECO1_TARGETS): ECO             = eco1
$(ECO1_TARGETS): ECO_OUT         = $(ECO1_OUT)
$(ECO1_TARGETS): ECO_SIGNOFF     = $(ECO1_SIGNOFF)
$(ECO1_TARGETS): ECO_MODULES     = tcc_bank_arbiter
$(ECO1_TARGETS): ECO_PATCHES     = $(ECO1_PATCHES)
$(ECO1_TARGETS): ECO_OWN_PATCHES = $(ECO1_PATCHES)
$(ECO1_TARGETS): ECO_START       = $(BUILD_A)/final.odb
$(ECO1_TARGETS): ECO_START_SCAN  = $(BUILD_A)/orfs/reports/ihp-sg13g2/tcc/base/scan_chains.rpt

# Revision B carries both changes, so ECO 2 starts from ECO 1's database and
# its copy of the sources takes both sets of patches
$(ECO2_TARGETS): ECO             = eco2
$(ECO2_TARGETS): ECO_OUT         = $(ECO2_OUT)
$(ECO2_TARGETS): ECO_SIGNOFF     = $(ECO2_SIGNOFF)
$(ECO2_TARGETS): ECO_MODULES     = tcc_cleaner
$(ECO2_TARGETS): ECO_PATCHES     = $(ECO1_PATCHES) $(ECO2_PATCHES)
$(ECO2_TARGETS): ECO_OWN_PATCHES = $(ECO2_PATCHES)
$(ECO2_TARGETS): ECO_START       = $(ECO1_OUT)/final.odb
$(ECO2_TARGETS): ECO_START_SCAN  = $(ECO1_OUT)/scan_chains.rpt

# ECO 2's word and claim logic drives long wires towards the claimed-hit
# SRAMs and the output register, where sign-off read 0.9 ns more delay than
# the estimates (run 14). Release 1.0 sized the gates of strength 1 on paths
# through its new cells out to 1.0 ns of estimated slack (36 cells), and
# still missed on kept gates. Both changes now size on routed parasitics
# after their first route (eco_close.tcl), which sees kept and new cells
# alike, so the estimate-based gate sizing is left off.
ECO_SIZE ?=

# ECO 2 leaves off the sizing of buffers on near-critical paths by estimated
# slack, which ECO 1's cycle A path needed (run 14): on run 24's database it
# sized 106 buffers for ECO 2, which then counted 344 cells added or moved
# against the goal of 300 (run 25). ECO 2's cone is sized by load on routed
# parasitics after its first route.
$(ECO2_TARGETS): ECO_SIZE = ECO_SIZE_BUFFERS=0

# Repair of the changed cone on routed parasitics (eco_close.tcl). ECO 1 was
# made and signed off in run 25 with the rule that changes every overloaded
# driver on every path of the cone under 0.1 ns at once, and keeps it, so
# that make repeats that database. ECO 2 mends the cone one endpoint at a
# time, worst first, leaves alone the paths that are no worse than at the
# start, and aims at 0.05 ns: on ECO 1's database the stage's extraction
# reads the worst setup slack at +0.010179 ns and sign-off read +0.010178 ns
# (runs 27 and 25), so the margin needs to cover only the new routes of the
# round's own changes, which the next round's extraction sees.
$(ECO1_TARGETS): ECO_CONE = ECO_ROUTED_GOAL=0
$(ECO2_TARGETS): ECO_CONE = ECO_ROUTED_GOAL=1 ECO_ROUTED_SLACK=0.05

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(abspath $(ECO_OUT))/orfs TCC_RTL=$(abspath $(ECO_OUT))/rtl NUM_CORES=$(ECO_THREADS)
ECO_ORFS_RESULTS = $(abspath $(ECO_OUT))/orfs/results/ihp-sg13g2/tcc

# ==========================================================================
# Patched sources and their netlist
# ==========================================================================

# The copy holds everything that a patch may touch, and its design.json
# points at it. The full netlist of the copy is the one that equivalence
# proves the layout against, and the layout takes its changed modules.
eco1-netlist eco2-netlist:
	test -n "$(ECO_OWN_PATCHES)" || { echo "no patches for $(ECO) in eco/$(ECO)"; exit 1; }
	rm -rf $(ECO_OUT)/rtl $(ECO_OUT)/tb $(ECO_OUT)/model $(ECO_OUT)/tests $(ECO_OUT)/orfs
	mkdir -p $(ECO_OUT)/tests
	cp -r $(RTL) $(ECO_OUT)/rtl
	cp -r tb model $(ECO_OUT)
	cp -r tests/cases $(ECO_OUT)/tests
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(ECO_OUT) --forward --no-backup-if-mismatch -i $$(realpath $$patch) || exit 1; \
	done
	sed -e 's#"\(rtl\|tb\|model\|tests\)/#"$(ECO_OUT)/\1/#g' design.json > $(ECO_OUT)/design.json
	$(ECO_ORFS) synth > $(ECO_OUT)/synth.log 2>&1 || { tail -20 $(ECO_OUT)/synth.log; exit 1; }
	cp $(ECO_ORFS_RESULTS)/base/1_2_yosys.v $(ECO_OUT)/synth.v

# ==========================================================================
# Layout
# ==========================================================================

eco1: eco1-netlist
eco2: eco2-netlist

# The change is made in one OpenROAD session and written as the fill stage
# of the flow variant named after the change, whose report and GDS stages
# then run as in the flow. Revision A's netlist names the cells of both
# start databases, because ECO 1 leaves the cleaner as it was. Repair keeps
# the margins of the flow's repair on the routed database (route-eco), and
# eco_close.tcl caps them at the start's own worst slacks.
eco1 eco2:
	for file in $(ECO_START) $(ECO_START_SCAN) $(BUILD_A)/synth.v $(BUILD_A)/final.sdc; do \
	  test -s $$file || { echo "missing $$file"; exit 1; }; \
	done
	rm -rf $(ECO_ORFS_RESULTS)/$(ECO) $(ECO_OUT)/reports
	mkdir -p $(ECO_ORFS_RESULTS)/$(ECO) $(ECO_OUT)/reports \
	  $(ECO_OUT)/orfs/logs/ihp-sg13g2/tcc/$(ECO) $(ECO_OUT)/orfs/reports/ihp-sg13g2/tcc/$(ECO)
	FLOW_HOME=$(FLOW_HOME) TCC_FLOW=$(CURDIR)/flow TCC_FUNC_SDC=$(CURDIR)/constraints/func.sdc NUM_CORES=$(ECO_THREADS) \
	  ECO_START=$(abspath $(ECO_START)) ECO_OUT=$(ECO_ORFS_RESULTS)/$(ECO)/6_1_fill.odb ECO_REPORTS=$(abspath $(ECO_OUT))/reports \
	  ECO_NETLIST_A=$(abspath $(BUILD_A))/synth.v ECO_NETLIST=$(abspath $(ECO_OUT))/synth.v ECO_MODULES="$(ECO_MODULES)" \
	  ECO_SCAN_IN=$(abspath $(ECO_START_SCAN)) ECO_SCAN_OUT=$(abspath $(ECO_OUT))/scan_chains.rpt \
	  FILL_CELLS="$(call flow_setting,FILL_CELLS)" SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=30 \
	  ECO_SETUP_MARGIN=0.45 ECO_HOLD_MARGIN=0.05 $(ECO_SIZE) $(ECO_CONE) \
	  $(OPENROAD) -python -exit -no_init -threads $(ECO_THREADS) flow/eco_stage.py > $(ECO_OUT)/eco_stage.log 2>&1 \
	  || { grep "^ECO" $(ECO_OUT)/eco_stage.log; tail -20 $(ECO_OUT)/eco_stage.log; exit 1; }
	grep "^ECO:\|^worst slack\|^tns" $(ECO_OUT)/eco_stage.log
	cp $(BUILD_A)/final.sdc $(ECO_ORFS_RESULTS)/$(ECO)/6_1_fill.sdc
	$(ECO_ORFS) FLOW_VARIANT=$(ECO) do-6_report do-gds > $(ECO_OUT)/finish.log 2>&1 || { tail -20 $(ECO_OUT)/finish.log; exit 1; }
	cp $(ECO_ORFS_RESULTS)/$(ECO)/6_final.odb $(ECO_OUT)/final.odb
	cp $(ECO_ORFS_RESULTS)/$(ECO)/6_final.gds $(ECO_OUT)/final.gds
	cp $(ECO_ORFS_RESULTS)/$(ECO)/6_1_fill.sdc $(ECO_OUT)/final.sdc

# ==========================================================================
# Sign-off
# ==========================================================================

eco1-signoff eco2-signoff:
	signoff run signoff/tcc_$(ECO).toml -D eco=$(ECO_OUT) -D start=$(ECO_START) -j $(ECO_THREADS) \
	  --out $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

# ==========================================================================
# Own checks of each change
# ==========================================================================

ECO_SCRIPTS = eco1-scan-sim eco1-cycle-a eco1-check-floorplan eco1-abstract \
              eco2-scan-sim eco2-cycle-a eco2-check-floorplan eco2-abstract eco-abstract-selftest \
              eco-undriven-selftest

eco-scripts:
	@passed=0; failed=0; \
	for target in $(ECO_SCRIPTS); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target; then passed=$$((passed + 1)); \
	  else echo "=== $$target: FAIL"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ECO checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every chain, the new flops included, against the report that the change
# wrote
eco1-scan-sim eco2-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(ECO_OUT)/final.odb SCAN_REPORT=$(ECO_OUT)/scan_chains.rpt \
	  CHECKS=$(ECO_OUT)/checks CHECK_JOBS=$(ECO_THREADS)

# ECO 1 spends the 0.8 ns that revision A keeps on cycle A, so the routed
# change needs only a slack that is not negative
ECO_SLOW_SPEF = $(firstword $(wildcard $(ECO_SIGNOFF)/parasitics/slow*.spef))

eco1-cycle-a eco2-cycle-a:
	test -n "$(ECO_SLOW_SPEF)" || { echo "no slow-corner parasitics in $(ECO_SIGNOFF)"; exit 1; }
	CYCLE_A_DB=$(ECO_OUT)/final.odb CYCLE_A_SDC=constraints/func.sdc CYCLE_A_SPEF=$(ECO_SLOW_SPEF) CYCLE_A_MIN_NS=0.0 \
	  $(OPENROAD) -exit -no_init -threads $(ECO_THREADS) scripts/cycle_a_slack.tcl > $(ECO_OUT)/cycle_a.rpt; \
	  status=$$?; grep "^cycle_a_slack_ns\|^FAIL" $(ECO_OUT)/cycle_a.rpt; [ $$status -eq 0 ]
	grep -q "^cycle_a_slack_ns" $(ECO_OUT)/cycle_a.rpt

# Floorplan targets on the changed database, against revision A's floorplan
eco1-check-floorplan eco2-check-floorplan:
	$(OPENROAD) -python -exit scripts/check_floorplan.py \
	  --floorplan $(BUILD_A)/orfs/results/ihp-sg13g2/tcc/base/2_floorplan.odb --placed $(ECO_OUT)/final.odb \
	  --config flow/config.mk --pdn flow/pdn.tcl --top $(ECO_OUT)/rtl/tcc.sv

# The abstract of each revision, written as the hand-off writes it, must
# have the same outline and the same pin shapes
ECO_ABSTRACT = python3 flow/eco_abstract.py

eco1-abstract eco2-abstract:
	$(MAKE) --no-print-directory BUILD=$(BUILD_A) $(BUILD_A)/handoff/tcc.lef
	$(MAKE) --no-print-directory BUILD=$(ECO_OUT) $(ECO_OUT)/handoff/tcc.lef
	$(ECO_ABSTRACT) $(BUILD_A)/handoff/tcc.lef $(ECO_OUT)/handoff/tcc.lef

# A copy of revision A's abstract with one pin moved by a track must fail
eco-abstract-selftest:
	$(MAKE) --no-print-directory BUILD=$(BUILD_A) $(BUILD_A)/handoff/tcc.lef
	mkdir -p $(ECO1_OUT)/selftest
	awk '/^  PIN cand_valid$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$3 = $$3 + 0.48; $$5 = $$5 + 0.48; done = 1 } { print }' \
	  $(BUILD_A)/handoff/tcc.lef > $(ECO1_OUT)/selftest/tcc.lef
	! cmp -s $(BUILD_A)/handoff/tcc.lef $(ECO1_OUT)/selftest/tcc.lef
	! $(ECO_ABSTRACT) $(BUILD_A)/handoff/tcc.lef $(ECO1_OUT)/selftest/tcc.lef > $(ECO1_OUT)/selftest/abstract.log
	grep "^FAIL pin cand_valid" $(ECO1_OUT)/selftest/abstract.log
	@echo "eco_abstract rejected the moved pin"

# The stage's check for inputs left undriven (flow/eco_undriven.py) finds
# none on revision A's database, and finds the load of a gate of the
# cleaner once that gate is destroyed
eco-undriven-selftest:
	test -s $(BUILD_A)/final.odb || { echo "missing $(BUILD_A)/final.odb"; exit 1; }
	UNDRIVEN_DB=$(BUILD_A)/final.odb UNDRIVEN_CELL=u_cleaner/_2630_ \
	  $(OPENROAD) -python -exit -no_init flow/eco_undriven.py > $(BUILD_A)/eco_undriven.log 2>&1; \
	  status=$$?; grep "^eco_undriven\|^FAIL" $(BUILD_A)/eco_undriven.log; [ $$status -eq 0 ]
	grep -q "^eco_undriven: pass" $(BUILD_A)/eco_undriven.log
