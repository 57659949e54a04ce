# ==========================================================================
# handoff.mk: hand-off views of the routed block for the chip top
# ==========================================================================

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS  = slow typ fast
HANDOFF_MODES    = func shift

HANDOFF_LAYOUT = $(addprefix $(HANDOFF)/,tcc.lef tcc.v tcc_pg.v)
HANDOFF_VIEWS  = $(HANDOFF)/tcc.gds $(HANDOFF_LAYOUT) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tcc_$(corner).spef $(HANDOFF)/tcc_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/tcc_$(mode).sdc)

HANDOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics

HANDOFF_ENV = FLOW_HOME=$(FLOW_HOME) HANDOFF_DB=$(abspath $(BUILD)/final.odb) HANDOFF_DIR=$(abspath $(HANDOFF)) \
              HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) HANDOFF_PARASITICS=$(abspath $(HANDOFF_PARASITICS))

# Each OpenROAD step writes a log, and a failed step removes its outputs
handoff_run = $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1 \
              || { tail -n 20 $(2); rm -f $(3); exit 1; }
handoff_need = for view in $(1); do test -s $$view || { echo "missing or empty: $$view"; rm -f $(1); exit 1; }; done

.PHONY: handoff handoff-views handoff-check handoff-check-selftest

# Views of one routed database (BUILD), then both revisions: revision A from
# BUILD and revision B from ECO 2's folder, whose abstracts must have the
# same outline and pins
handoff-views: handoff-check
	@ls -l $(HANDOFF_VIEWS)

handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-views BUILD=$(ECO2_OUT) SIGNOFF_OUT=$(ECO2_SIGNOFF)
	python3 flow/eco_abstract.py $(BUILD)/handoff/tcc.lef $(ECO2_OUT)/handoff/tcc.lef

# ==========================================================================
# Layout, abstract and netlists
# ==========================================================================

$(HANDOFF)/tcc.gds: $(BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@
	$(call handoff_need,$@)

$(HANDOFF_LAYOUT) &: $(BUILD)/final.odb flow/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_LAYOUT)
	$(HANDOFF_ENV) $(call handoff_run,flow/handoff_layout.tcl,$(HANDOFF_WORK)/layout.log,$(HANDOFF_LAYOUT))
	$(call handoff_need,$(HANDOFF_LAYOUT))

# ==========================================================================
# Parasitics and timing models, one session for each corner
# ==========================================================================

# The parasitics are sign-off's own, so a sign-off run on the same database
# comes first (make signoff runs it ahead of the views)

# The models are written without the input driver, because
# write_timing_model counts the clock port's driving cell into every arc
# and the top drives the clock itself
$(HANDOFF_WORK)/func_views.sdc: constraints/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

$(HANDOFF)/tcc_%.spef $(HANDOFF)/tcc_%.lib: $(BUILD)/final.odb $(HANDOFF_WORK)/func_views.sdc flow/handoff_corner.tcl flow/handoff_corners.tcl
	rm -f $(HANDOFF)/tcc_$*.spef $(HANDOFF)/tcc_$*.lib
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/func_views.sdc \
	  $(call handoff_run,flow/handoff_corner.tcl,$(HANDOFF_WORK)/corner_$*.log,$(HANDOFF)/tcc_$*.spef $(HANDOFF)/tcc_$*.lib)
	grep "^worst slack" $(HANDOFF_WORK)/corner_$*.log
	$(call handoff_need,$(HANDOFF)/tcc_$*.spef $(HANDOFF)/tcc_$*.lib)

# ==========================================================================
# Mode constraints
# ==========================================================================

# write_sdc resolves the sign-off tool's procedures, so that the copy reads
# in any STA. A line that still sources a file fails the step.
$(HANDOFF)/tcc_%.sdc: constraints/%.sdc $(BUILD)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/tcc_$(corner).spef) \
                      flow/handoff_sdc.tcl flow/handoff_corners.tcl
	rm -f $@ $(HANDOFF_WORK)/resolved_$*.sdc
	$(HANDOFF_ENV) HANDOFF_MODE_SDC=$(abspath $<) HANDOFF_OUT=$(abspath $(HANDOFF_WORK))/resolved_$*.sdc \
	  $(call handoff_run,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,$(HANDOFF_WORK)/resolved_$*.sdc)
	$(call handoff_need,$(HANDOFF_WORK)/resolved_$*.sdc)
	! grep -n '^source\|mean_arrival\|mean_clock_arrival' $(HANDOFF_WORK)/resolved_$*.sdc
	{ echo "# tcc_$*.sdc: resolved by write_sdc from $< on $(BUILD)/final.odb"; \
	  echo "# The reasons for its exceptions are given in $<"; \
	  cat $(HANDOFF_WORK)/resolved_$*.sdc; } > $@

# ==========================================================================
# Checks of the views
# ==========================================================================

HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
STA             ?= sta

# The abstract reads back into OpenROAD, and the three timing views read into
# sta with arcs that fall from the slow corner to the fast one
handoff-check: $(HANDOFF_VIEWS)
	HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF)/tcc.lef \
	  $(OPENROAD) -exit -no_init -no_splash flow/handoff_lef_check.tcl > $(HANDOFF_WORK)/lef_check.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(HANDOFF_WORK)/lef_check.log; [ $$status -eq 0 ]
	grep -q "^handoff_lef_check: pass" $(HANDOFF_WORK)/lef_check.log
	HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(STA) -no_init -exit flow/handoff_lib_check.tcl > $(HANDOFF_WORK)/lib_check.log 2>&1; \
	  status=$$?; cat $(HANDOFF_WORK)/lib_check.log; [ $$status -eq 0 ]
	grep -q "^handoff_lib_check: pass" $(HANDOFF_WORK)/lib_check.log

# A fast view that carries the slow corner's arcs, as a session with several
# corners loaded writes it, and an abstract without its VDD pin must fail
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest

handoff-check-selftest: $(HANDOFF)/tcc_slow.lib $(HANDOFF)/tcc_typ.lib $(HANDOFF)/tcc.lef
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	cp $(HANDOFF)/tcc_slow.lib $(HANDOFF)/tcc_typ.lib $(HANDOFF_SELFTEST)
	sed 's/^library (tcc_slow)/library (tcc_fast)/' $(HANDOFF)/tcc_slow.lib > $(HANDOFF_SELFTEST)/tcc_fast.lib
	! HANDOFF_DIR=$(HANDOFF_SELFTEST) HANDOFF_WORK=$(HANDOFF_SELFTEST) \
	  $(STA) -no_init -exit flow/handoff_lib_check.tcl > $(HANDOFF_SELFTEST)/lib_check.log 2>&1
	grep "^FAIL cand_valid clock-to-output" $(HANDOFF_SELFTEST)/lib_check.log
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' $(HANDOFF)/tcc.lef > $(HANDOFF_SELFTEST)/tcc.lef
	! cmp -s $(HANDOFF)/tcc.lef $(HANDOFF_SELFTEST)/tcc.lef
	! HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_LEF=$(HANDOFF_SELFTEST)/tcc.lef \
	  $(OPENROAD) -exit -no_init -no_splash flow/handoff_lef_check.tcl > $(HANDOFF_SELFTEST)/lef_check.log 2>&1
	grep "^FAIL supply: no POWER pin" $(HANDOFF_SELFTEST)/lef_check.log
	@echo "handoff checks rejected the fast view with slow arcs and the abstract without VDD"
