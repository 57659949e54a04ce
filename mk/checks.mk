# ==========================================================================
# checks.mk: scan shift and reset X simulations
# ==========================================================================

CHECKS      ?= build/checks
CHECK_JOBS  ?= 4
SCAN_DB     ?= $(BUILD)/placed.odb
SCAN_REPORT ?= $(BUILD)/orfs/reports/ihp-sg13g2/tcc/base/scan_chains.rpt
SCAN_OUT     = $(CHECKS)/scan_$(basename $(notdir $(SCAN_DB)))
SCAN_SIM     = python3 scripts/scan_shift_sim.py $(if $(wildcard $(SCAN_REPORT)),--report $(SCAN_REPORT)) --jobs $(CHECK_JOBS)

.PHONY: scan-sim scan-sim-selftest xprop-sim xprop-sim-selftest

# ==========================================================================
# Scan shift
# ==========================================================================

scan-sim:
	$(SCAN_SIM) --db $(SCAN_DB) --out $(SCAN_OUT)

# Chains 3 and 4 swap their scan inputs, so each must fail to reach its own
# scan output. The first SRAM with its memory enable on scan_en must fail the
# enable check, alone.
scan-sim-selftest:
	rm -rf $(CHECKS)/scan_selftest
	$(SCAN_SIM) --db $(SCAN_DB) --netlist-only --out $(CHECKS)/scan_selftest
	sed -e 's/(scan_in\[3\])/(scan_in[8])/' -e 's/(scan_in\[4\])/(scan_in[3])/' -e 's/(scan_in\[8\])/(scan_in[4])/' \
	  $(CHECKS)/scan_selftest/netlist.v > $(CHECKS)/scan_selftest/swapped.v
	! cmp -s $(CHECKS)/scan_selftest/netlist.v $(CHECKS)/scan_selftest/swapped.v
	! $(SCAN_SIM) --netlist $(CHECKS)/scan_selftest/swapped.v --out $(CHECKS)/scan_selftest/swapped \
	  > $(CHECKS)/scan_selftest/swapped.log
	grep "^chain [34] .*FAIL" $(CHECKS)/scan_selftest/swapped.log
	grep -q "^chain 3 .*mismatches" $(CHECKS)/scan_selftest/swapped.log
	grep -q "^FAIL" $(CHECKS)/scan_selftest/swapped.log
	@echo "scan_shift_sim rejected the swapped chains"
	sed '0,/\.A_MEN([^)]*)/s//.A_MEN(scan_en)/' $(CHECKS)/scan_selftest/netlist.v > $(CHECKS)/scan_selftest/enabled.v
	! cmp -s $(CHECKS)/scan_selftest/netlist.v $(CHECKS)/scan_selftest/enabled.v
	! $(SCAN_SIM) --netlist $(CHECKS)/scan_selftest/enabled.v --out $(CHECKS)/scan_selftest/enabled \
	  > $(CHECKS)/scan_selftest/enabled.log
	grep "^sram .* FAIL A_MEN in [0-9]* cycles with scan_en 1" $(CHECKS)/scan_selftest/enabled.log
	[ $$(grep -c "^sram .* FAIL" $(CHECKS)/scan_selftest/enabled.log) -eq 1 ]
	grep -q "^FAIL" $(CHECKS)/scan_selftest/enabled.log
	@echo "scan_shift_sim rejected the SRAM enabled in shift"

# ==========================================================================
# Reset X
# ==========================================================================

xprop-sim:
	scripts/xprop_sim.sh $(RTL) $(CHECKS)/xprop

# A copy of the RTL without the reset of cand_valid must fail
xprop-sim-selftest:
	rm -rf $(CHECKS)/xprop_selftest
	mkdir -p $(CHECKS)/xprop_selftest/rtl
	cp $(RTL)/*.sv $(CHECKS)/xprop_selftest/rtl
	sed -i "0,/cand_valid  <= 1'b0;/{//d}" $(CHECKS)/xprop_selftest/rtl/tcc_cand_out.sv
	! cmp -s $(RTL)/tcc_cand_out.sv $(CHECKS)/xprop_selftest/rtl/tcc_cand_out.sv
	! scripts/xprop_sim.sh $(CHECKS)/xprop_selftest/rtl $(CHECKS)/xprop_selftest > $(CHECKS)/xprop_selftest/check.log
	grep "^FAIL cand_valid unknown" $(CHECKS)/xprop_selftest/check.log
	@echo "xprop_sim rejected the RTL without the cand_valid reset"
