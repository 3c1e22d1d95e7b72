# Release 2.1: the current RTL laid out on release 2.0's flow

R2 := build/r2
R2_STAMPS := $(R2)/stamps
R2_FLOW := flow/setup.tcl flow/config.tcl flow/scan.tcl flow/r2/setup.tcl flow/r2/parasitics.tcl flow/r2/clock.tcl flow/r2/scan_order.tcl
R2_ENV = FLOW_BUILD=$(R2)

# Run a stage with its log in the release's own folder
define r2_stage
	@mkdir -p $(R2)/logs
	@echo "make: r2 $(1) started"
	@start=$$(date +%s); $(2) > $(R2)/logs/$(1).log 2>&1 || { tail -30 $(R2)/logs/$(1).log; echo "make: r2 $(1) failed, see $(R2)/logs/$(1).log"; exit 1; }; \
	  echo "make: r2 $(1) took $$(( $$(date +%s) - start )) s"
endef

# Netlist: the RTL synthesized
R2_SYNTH := $(R2)/synth/helmsman_chip.v
$(R2_STAMPS)/synth.sums: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(stamp)
$(R2_SYNTH): $(R2_STAMPS)/synth.sums
	@test -n "$(RTL_FILES)" || { echo "make: $(RTL_LIST) lists no source"; exit 1; }
	@rm -rf $(R2)/synth && mkdir -p $(R2)/synth
	$(call r2_stage,synth,$(SYNTH_RUN) $(R2)/synth $(RTL_LIST) constraints/func.sdc)
	@grep -E "FLOW-040|PROOF-001" $(R2)/logs/synth.log || true
r2-synth: $(R2_SYNTH)
.PHONY: r2-synth

# Floorplan, power grid and global placement, as release 1.0's
R2_FLOORPLAN_DB := $(R2)/floorplan/helmsman_chip.odb
R2_PDN_DB := $(R2)/pdn/helmsman_chip.odb
R2_PLACE_DB := $(R2)/place/helmsman_chip.odb
R2_PLACE_DEF := $(R2)/place/helmsman_chip.def
$(R2_STAMPS)/floorplan.sums: $(R2_SYNTH) $(FLOW_COMMON) flow/floorplan.tcl FORCE
	$(stamp)
$(R2_FLOORPLAN_DB): $(R2_STAMPS)/floorplan.sums
	$(call r2_stage,floorplan,$(R2_ENV) $(PNR_RUN) flow/floorplan.tcl)
$(R2_STAMPS)/pdn.sums: $(R2_FLOORPLAN_DB) $(FLOW_COMMON) flow/pdn.tcl flow/supply_pads.tcl FORCE
	$(stamp)
$(R2_PDN_DB): $(R2_STAMPS)/pdn.sums
	$(call r2_stage,pdn,$(R2_ENV) $(PNR_RUN) flow/pdn.tcl)
$(R2_STAMPS)/place.sums: $(R2_PDN_DB) $(FLOW_COMMON) flow/place.tcl $(SDC_FILES) FORCE
	$(stamp)
$(R2_PLACE_DB) $(R2_PLACE_DEF): $(R2_STAMPS)/place.sums
	$(call r2_stage,place,$(R2_ENV) $(PNR_RUN) flow/place.tcl)
r2-place: $(R2_PLACE_DB)

# Clock distribution, then the chains stitched again in tree order
R2_CTS_DB := $(R2)/cts/helmsman_chip.odb
$(R2_STAMPS)/cts.sums: $(R2_PLACE_DB) $(R2_FLOW) flow/r2/cts.tcl $(SDC_FILES) FORCE
	$(stamp)
$(R2_CTS_DB): $(R2_STAMPS)/cts.sums
	$(call r2_stage,cts,$(R2_ENV) $(PNR_RUN) flow/r2/cts.tcl)
	@grep -E "^cts:|^scan:.*hops|^worst" $(R2)/logs/cts.log | tail -12
r2-cts: $(R2_CTS_DB)

.PHONY: r2-place r2-cts

# Hold in the test modes, then in the functional mode with its setup won back, then the test modes again
R2_HOLD_DB := $(R2)/hold/helmsman_chip.odb
$(R2_STAMPS)/hold.sums: $(R2_CTS_DB) $(R2_FLOW) flow/r2/hold.tcl $(SDC_FILES) FORCE
	$(stamp)
$(R2_HOLD_DB): $(R2_STAMPS)/hold.sums
	$(call r2_stage,hold_capture,$(R2_ENV) FLOW_FROM=cts FLOW_MODE=capture $(PNR_RUN) flow/r2/hold.tcl)
	$(call r2_stage,hold_shift,$(R2_ENV) FLOW_FROM=hold FLOW_MODE=shift $(PNR_RUN) flow/r2/hold.tcl)
	$(call r2_stage,hold_func,$(R2_ENV) FLOW_FROM=hold FLOW_MODE=func $(PNR_RUN) flow/r2/hold.tcl)
	$(call r2_stage,hold_capture_again,$(R2_ENV) FLOW_FROM=hold FLOW_MODE=capture $(PNR_RUN) flow/r2/hold.tcl)
	$(call r2_stage,hold_shift_again,$(R2_ENV) FLOW_FROM=hold FLOW_MODE=shift $(PNR_RUN) flow/r2/hold.tcl)
	@grep -h "^hold: .* hold cells" $(R2)/logs/hold_*.log
r2-hold: $(R2_HOLD_DB)

# Spares, diodes, global and detailed routing
R2_ROUTE_DB := $(R2)/route/helmsman_chip.odb
$(R2_STAMPS)/route.sums: $(R2_HOLD_DB) $(R2_FLOW) flow/r2/route.tcl $(SDC_FILES) FORCE
	$(stamp)
$(R2_ROUTE_DB): $(R2_STAMPS)/route.sums
	$(call r2_stage,route,$(R2_ENV) $(PNR_RUN) flow/r2/route.tcl)
	@grep -E "^route:|GRT-9010|overflow|violations" $(R2)/logs/route.log | tail -8
r2-route: $(R2_ROUTE_DB)

# Last repairs on the routed layout, then hold in each test mode
R2_ECO_DB := $(R2)/eco/helmsman_chip.odb
$(R2_STAMPS)/eco.sums: $(R2_ROUTE_DB) $(R2_FLOW) flow/r2/eco.tcl flow/r2/eco_hold.tcl flow/clock_balance.tcl $(SDC_FILES) FORCE
	$(stamp)
$(R2_ECO_DB): $(R2_STAMPS)/eco.sums
	$(call r2_stage,eco,$(R2_ENV) $(PNR_RUN) flow/r2/eco.tcl)
	$(call r2_stage,eco_hold_shift,$(R2_ENV) FLOW_MODE=shift $(PNR_RUN) flow/r2/eco_hold.tcl)
	$(call r2_stage,eco_hold_capture,$(R2_ENV) FLOW_MODE=capture $(PNR_RUN) flow/r2/eco_hold.tcl)
	@grep -hE "^eco:|^eco_hold:" $(R2)/logs/eco.log $(R2)/logs/eco_hold_*.log
r2-eco: $(R2_ECO_DB)

# Metal fill, the merged GDS and the database that sign-off reads
R2_FILL_DB := $(R2)/fill/helmsman_chip.odb
$(R2_STAMPS)/fill.sums: $(R2_ECO_DB) $(FLOW_COMMON) flow/fill.tcl FORCE
	$(stamp)
$(R2_FILL_DB): $(R2_STAMPS)/fill.sums
	$(call r2_stage,fill,$(R2_ENV) $(PNR_RUN) flow/fill.tcl)
R2_FINAL := $(R2)/final
R2_FINAL_DEF := $(R2_FINAL)/helmsman_chip.def
R2_FINAL_GDS := $(R2_FINAL)/helmsman_chip.gds
R2_FINAL_DB := $(R2_FINAL)/helmsman_chip.odb
$(R2_FINAL_GDS): $(R2_FILL_DB) flow/gds.py flow/gds_fill.py flow/config.tcl
	@mkdir -p $(R2_FINAL)
	cp $(R2)/fill/helmsman_chip.def $(R2_FINAL_DEF)
	$(call merge_gds,$(R2_FINAL),r2_)
$(R2_FINAL_DB): $(R2_FINAL_GDS) scripts/export_db.tcl flow/setup.tcl
	$(call r2_stage,export,EXPORT_DEF=$(R2_FINAL_DEF) EXPORT_DB=$@ $(VIEW_RUN) scripts/export_db.tcl)
r2-gds: $(R2_FINAL_DB)

.PHONY: r2-hold r2-route r2-eco r2-gds

# Parasitics of the filled layout, the picture and the clock and hold reports
R2_FINAL_SPEF := $(R2_FINAL)/helmsman_chip.slow.spef $(R2_FINAL)/helmsman_chip.fast.spef
$(R2_FINAL_SPEF) &: $(R2_FILL_DB) flow/r2/extract_final.tcl $(R2_FLOW)
	$(call r2_stage,extract_final,$(R2_ENV) $(PNR_RUN) flow/r2/extract_final.tcl)
$(R2_FINAL)/helmsman_chip.png: $(R2_FINAL_GDS)
	LAYOUT_DEF=$(R2)/eco/helmsman_chip.def LAYOUT_IMAGE=$@ $(VIEW_RUN) scripts/layout_image.tcl
R2_REPORTS := $(R2)/reports
R2_CLOCK_RUNS := $(foreach corner,slow fast,$(foreach mode,func shift capture,$(R2_REPORTS)/clock_targets_$(corner)_$(mode).txt))
$(R2_REPORTS)/clock_targets_%.txt: $(R2_FINAL_SPEF) scripts/clock_targets.tcl
	@mkdir -p $(R2_REPORTS)
	CLOCK_LAYOUT=$(R2)/fill/helmsman_chip.odb CLOCK_SPEF=$(R2_FINAL)/helmsman_chip.$(word 1,$(subst _, ,$*)).spef \
	    CLOCK_CORNER=$(word 1,$(subst _, ,$*)) CLOCK_MODE=$(word 2,$(subst _, ,$*)) CLOCK_OUTPUT=$@ \
	    $(PNR_TOOL) -exit -no_splash -threads 4 scripts/clock_targets.tcl > $(R2_REPORTS)/clock_targets_$*.log 2>&1 || \
	    { tail -5 $(R2_REPORTS)/clock_targets_$*.log; exit 1; }
$(R2_REPORTS)/hold_classes_%.txt: $(R2_FINAL_SPEF) scripts/hold_classes.tcl
	@mkdir -p $(R2_REPORTS)
	HOLD_LAYOUT=$(R2)/fill/helmsman_chip.odb HOLD_SPEF=$(R2_FINAL)/helmsman_chip.fast.spef HOLD_MODE=$* HOLD_OUTPUT=$@ \
	    $(PNR_TOOL) -exit -no_splash -threads 4 scripts/hold_classes.tcl > $(R2_REPORTS)/hold_classes_$*.log 2>&1 || \
	    { tail -5 $(R2_REPORTS)/hold_classes_$*.log; exit 1; }
r2-clock-report: $(R2_CLOCK_RUNS) $(R2_REPORTS)/hold_classes_capture.txt scripts/check_targets.py
	@grep -h "^clock_targets:" $(R2_CLOCK_RUNS)
	@cat $(R2_REPORTS)/hold_classes_capture.txt
	@status=0; scripts/check_targets.py clock $(R2_CLOCK_RUNS) || status=1; \
	    scripts/check_targets.py hold $(R2_REPORTS)/hold_classes_capture.txt || status=1; exit $$status

# The verdicts must refuse copies of the reports doctored past each limit, and a report without its skew line
R2_REPORT_TESTS := $(R2_REPORTS)/tests
r2-test-clock-report: $(R2_CLOCK_RUNS) $(R2_REPORTS)/hold_classes_capture.txt scripts/check_targets.py
	@rm -rf $(R2_REPORT_TESTS)/clock && mkdir -p $(R2_REPORT_TESTS)/clock/cut
	cp $(R2_CLOCK_RUNS) $(R2_REPORT_TESTS)/clock/
	sed -i 's/^\(clock_targets: core insertion from root .* max \)[0-9.]* ns$$/\13.001 ns/' $(R2_REPORT_TESTS)/clock/clock_targets_slow_func.txt
	sed -i 's/^\(clock_targets: core insertion from port .* max \)[0-9.]* ns$$/\15.501 ns/' $(R2_REPORT_TESTS)/clock/clock_targets_slow_shift.txt
	sed -i 's/^\(clock_targets: core skew [0-9]* registers \)[0-9.]* ns$$/\10.276 ns/' $(R2_REPORT_TESTS)/clock/clock_targets_slow_capture.txt
	sed 's/^\(hold_classes: total *\)[0-9]*/\12001/' $(R2_REPORTS)/hold_classes_capture.txt > $(R2_REPORT_TESTS)/clock/hold_classes_capture.txt
	@if scripts/check_targets.py clock $(addprefix $(R2_REPORT_TESTS)/clock/,$(notdir $(R2_CLOCK_RUNS))) > $(R2_REPORT_TESTS)/clock/clock.log; then \
	    echo "make: check_targets passed clock reports past their limits"; exit 1; fi
	@grep -q "^FAIL clock_insertion_root slow func: 3.001 ns" $(R2_REPORT_TESTS)/clock/clock.log && \
	    grep -q "^FAIL clock_insertion_pad slow shift: 5.501 ns" $(R2_REPORT_TESTS)/clock/clock.log && \
	    grep -q "^FAIL clock_skew slow capture: 0.276 ns" $(R2_REPORT_TESTS)/clock/clock.log && \
	    test $$(grep -c "^FAIL" $(R2_REPORT_TESTS)/clock/clock.log) -eq 3 || \
	    { echo "make: check_targets failed the clock reports for another reason"; cat $(R2_REPORT_TESTS)/clock/clock.log; exit 1; }
	@grep "^FAIL" $(R2_REPORT_TESTS)/clock/clock.log
	@if scripts/check_targets.py hold $(R2_REPORT_TESTS)/clock/hold_classes_capture.txt > $(R2_REPORT_TESTS)/clock/hold.log; then \
	    echo "make: check_targets passed 2,001 hold cells"; exit 1; fi
	@grep -q "^FAIL hold_cells: 2001 hold cells" $(R2_REPORT_TESTS)/clock/hold.log || \
	    { echo "make: check_targets failed the hold cells for another reason"; cat $(R2_REPORT_TESTS)/clock/hold.log; exit 1; }
	@grep "^FAIL" $(R2_REPORT_TESTS)/clock/hold.log
	cp $(R2_CLOCK_RUNS) $(R2_REPORT_TESTS)/clock/cut/
	sed -i '/^clock_targets: core skew /d' $(R2_REPORT_TESTS)/clock/cut/clock_targets_slow_func.txt
	@if scripts/check_targets.py clock $(addprefix $(R2_REPORT_TESTS)/clock/cut/,$(notdir $(R2_CLOCK_RUNS))) > $(R2_REPORT_TESTS)/clock/cut.log; then \
	    echo "make: check_targets passed a report without its skew line"; exit 1; fi
	@grep -q "^FAIL clock_report: 0 core skew lines in .*clock_targets_slow_func.txt" $(R2_REPORT_TESTS)/clock/cut.log && \
	    grep -q "^FAIL clock_report: no func report" $(R2_REPORT_TESTS)/clock/cut.log || \
	    { echo "make: check_targets failed the cut report for another reason"; cat $(R2_REPORT_TESTS)/clock/cut.log; exit 1; }
	@grep "^FAIL" $(R2_REPORT_TESTS)/clock/cut.log
	@echo "make: check_targets refused the late clock, the skew, the hold cells and the cut report, as it should"
# Sign-off DRC of the merged GDS with the kit's extra rules
R2_DRC_EXTRA := build/drc_extra_r2
r2-drc-extra: $(R2_FINAL_DB)
	@mkdir -p $(R2_DRC_EXTRA)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/helmsman_r2.toml > $(R2_DRC_EXTRA)/helmsman_r2.toml
	@grep -q "^extra_rules = true$$" $(R2_DRC_EXTRA)/helmsman_r2.toml || { echo "FAIL r2-drc-extra: no extra_rules line to set"; exit 1; }
	$(SIGNOFF) run $(R2_DRC_EXTRA)/helmsman_r2.toml --only drc --out $(R2_DRC_EXTRA)/run -j 8 | tee $(R2_DRC_EXTRA)/run.log
	@grep -q "^PASS  drc" $(R2_DRC_EXTRA)/run.log
.PHONY: r2-drc-extra

# Power estimate of the tree stage and the routed layout, on the workload activity of the last sign-off run
R2_ACTIVITY := build/signoff/helmsman_r2/activity/activity.tcl
r2-power-estimate: $(R2_FINAL_SPEF)
	@mkdir -p $(R2_REPORTS)
	POWER_LAYOUT=$(R2_CTS_DB) POWER_ACTIVITY=$(R2_ACTIVITY) POWER_OUTPUT=$(R2_REPORTS)/power_estimate_cts.txt \
	    $(PNR_TOOL) -exit -no_splash -threads 4 scripts/power_estimate.tcl > $(R2_REPORTS)/power_estimate_cts.log 2>&1 || \
	    { tail -5 $(R2_REPORTS)/power_estimate_cts.log; exit 1; }
	POWER_LAYOUT=$(R2)/eco/helmsman_chip.odb POWER_SPEF=$(R2)/eco/helmsman_chip.spef POWER_ACTIVITY=$(R2_ACTIVITY) \
	    POWER_OUTPUT=$(R2_REPORTS)/power_estimate_eco.txt \
	    $(PNR_TOOL) -exit -no_splash -threads 4 scripts/power_estimate.tcl > $(R2_REPORTS)/power_estimate_eco.log 2>&1 || \
	    { tail -5 $(R2_REPORTS)/power_estimate_eco.log; exit 1; }
	@cat $(R2_REPORTS)/power_estimate_cts.txt $(R2_REPORTS)/power_estimate_eco.txt
.PHONY: r2-power-estimate

r2-layout: $(R2_FINAL_DB) $(R2_FINAL_SPEF) $(R2_FINAL)/helmsman_chip.png
.PHONY: r2-clock-report r2-test-clock-report r2-layout

# Placed timing, the early run, equivalence and the floorplan check, as continuous integration runs them
$(R2)/timing/place_%.txt: $(R2_PLACE_DB) $(FLOW_COMMON) flow/timing.tcl $(SDC_FILES)
	$(call r2_stage,timing_$*,$(R2_ENV) FLOW_STAGE=place FLOW_MODE=$* $(PNR_RUN) flow/timing.tcl)
	@cat $@
r2-timing: $(foreach mode,$(MODES),$(R2)/timing/place_$(mode).txt)
r2-early: $(R2_PLACE_DEF)
	$(SIGNOFF) run signoff/helmsman_r2.toml --early $(R2_PLACE_DEF) --out build/signoff/r2_early
r2-check-floorplan: $(R2_PLACE_DEF)
	CHECK_DEF=$(R2_PLACE_DEF) $(VIEW_RUN) scripts/check_floorplan.tcl

# The same check must fail on the placed layout with a turned macro, and with its keep-out one row short of a fifth
r2-test-check-floorplan: $(R2_PLACE_DEF)
	@mkdir -p $(R2)/logs $(R2)/tests
	awk -f tests/cases/turn_macro.awk $(R2_PLACE_DEF) > $(R2)/tests/macro_turned.def
	@if CHECK_DEF=$(R2)/tests/macro_turned.def $(VIEW_RUN) scripts/check_floorplan.tcl > $(R2)/logs/test_check_floorplan.log 2>&1; then \
	    echo "make: check_floorplan passed a turned macro"; exit 1; fi
	@grep -q "FAIL macros" $(R2)/logs/test_check_floorplan.log || { echo "make: check_floorplan failed for another reason"; cat $(R2)/logs/test_check_floorplan.log; exit 1; }
	@echo "make: check_floorplan refused the turned macro, as it should"
	CASE_DEF=$(R2_PLACE_DEF) CASE_OUTPUT=$(R2)/tests/keepout_shrunk.def $(VIEW_RUN) tests/cases/keepout_shrink.tcl \
	    > $(R2)/tests/keepout_shrink_case.log 2>&1 || { tail -5 $(R2)/tests/keepout_shrink_case.log; exit 1; }
	@grep "^keepout_shrink:" $(R2)/tests/keepout_shrink_case.log
	@if CHECK_DEF=$(R2)/tests/keepout_shrunk.def $(VIEW_RUN) scripts/check_floorplan.tcl > $(R2)/tests/keepout_shrunk.log 2>&1; then \
	    echo "make: check_floorplan passed a keep-out one row short"; exit 1; fi
	@for item in keepout_placement_blockage keepout_routing_blockage keepout_free; do \
	    grep -q "^FAIL $$item: " $(R2)/tests/keepout_shrunk.log || \
	        { echo "make: check_floorplan did not fail $$item"; grep "^FAIL\|^Error" $(R2)/tests/keepout_shrunk.log; exit 1; }; \
	done
	@! grep "^FAIL" $(R2)/tests/keepout_shrunk.log | grep -qv "^FAIL keepout_" || \
	    { echo "make: check_floorplan failed for another reason"; grep "^FAIL\|^Error" $(R2)/tests/keepout_shrunk.log; exit 1; }
	@grep "^FAIL" $(R2)/tests/keepout_shrunk.log
	@echo "make: check_floorplan refused the keep-out one row short, as it should"

$(R2_STAMPS)/equivalence.sums: $(R2_PLACE_DB) $(RTL_LIST) $(RTL_FILES) $(EQ_FILES) FORCE
	$(stamp)
$(R2)/equivalence/passed: $(R2_STAMPS)/equivalence.sums
	@rm -f $@
	$(call r2_stage,equivalence,$(EQ_RUN) $(R2) $(RTL_LIST) $(R2)/place/helmsman_chip.v equivalence)
	@tail -2 $(R2)/logs/equivalence.log
	@touch $@
r2-equivalence: $(R2)/equivalence/passed
r2-ci: r2-place r2-timing r2-equivalence r2-early r2-check-floorplan r2-test-check-floorplan
.PHONY: r2-timing r2-early r2-check-floorplan r2-test-check-floorplan r2-equivalence r2-ci

# Hand-off views, the project's checks with their failure cases, and the reports beside sign-off
R2_HANDOFF := build/handoff_r2
R2_HANDOFF_VARS := HANDOFF_LAYOUT=$(R2_FINAL) HANDOFF=$(R2_HANDOFF)
R2_CHECK_VARS := CHECK_LAYOUT=$(R2_FINAL) CHECK_NETLIST=$(R2)/eco/helmsman_chip.v CHECKS_BUILD=build/checks_r2 \
    CASE_DEF=$(R2_PLACE_DEF) CASE_NETLIST=$(R2)/place/helmsman_chip.v
r2-handoff: $(R2_FINAL_DB) $(R2_FINAL_SPEF)
	$(MAKE) --no-print-directory handoff spare-report $(R2_HANDOFF_VARS)
r2-handoff-docs: r2-handoff
	@mkdir -p doc/handoff/r2
	cp $(R2_HANDOFF)/scan_chains.txt $(R2_HANDOFF)/manifest.txt $(R2_HANDOFF)/spares/spares.txt doc/handoff/r2/
	cp $(R2_HANDOFF)/keepout.txt $(R2_HANDOFF)/pads.txt doc/handoff/
r2-checks: $(R2_FINAL_DB) $(R2_FINAL_SPEF)
	$(MAKE) --no-print-directory checks $(R2_CHECK_VARS)
r2-test-checks: $(R2_FINAL_DB) $(R2_FINAL_SPEF)
	$(MAKE) --no-print-directory test-checks $(R2_CHECK_VARS)
r2-ir-report: $(R2_FINAL_DB)
	$(MAKE) --no-print-directory ir-report test-ir-report $(R2_HANDOFF_VARS) IR_ACTIVITY=build/signoff/helmsman_r2/activity/activity.tcl
r2-bist-timed: $(R2_FINAL_DB)
	$(MAKE) --no-print-directory bist-timed test-bist-timed BIST_BUILD=build/bistwork_r2 \
	    BIST_NETLIST=$(R2)/eco/helmsman_chip.v BIST_DEF=$(R2_FINAL_DEF)
r2-fill-rc-report: r2-handoff
	$(MAKE) --no-print-directory fill-rc-report $(R2_HANDOFF_VARS) FILL_RC=build/fill_rc_r2
r2-test-fill-rc-report: r2-handoff
	$(MAKE) --no-print-directory test-fill-rc-report $(R2_HANDOFF_VARS) FILL_RC=build/fill_rc_r2

# Flow's slack against sign-off's on the 100 worst paths of each mode at each corner, from the sign-off run's SPEF
R2_SIGNOFF_SPEF := build/signoff/helmsman_r2/parasitics
R2_CORRELATION_RUNS := $(foreach corner,slow fast,$(foreach mode,$(MODES),$(R2_REPORTS)/correlation_$(corner)_$(mode).txt))
$(R2_REPORTS)/correlation_%.txt: $(R2_FINAL_SPEF) scripts/correlation.tcl
	@mkdir -p $(R2_REPORTS)
	@corner=$(word 1,$(subst _, ,$*)); test -f $(R2_SIGNOFF_SPEF)/$$(echo $$corner | sed 's/slow/slow_1p08V_125C/; s/fast/fast_1p32V_m40C/').spef || \
	    { echo "FAIL correlation: no sign-off SPEF in $(R2_SIGNOFF_SPEF)"; exit 1; }
	CORRELATION_LAYOUT=$(R2)/fill/helmsman_chip.odb CORRELATION_MODE=$(word 2,$(subst _, ,$*)) CORRELATION_CORNER=$(word 1,$(subst _, ,$*)) \
	    CORRELATION_FLOW_SPEF=$(R2_FINAL)/helmsman_chip.$(word 1,$(subst _, ,$*)).spef \
	    CORRELATION_SIGNOFF_SPEF=$(R2_SIGNOFF_SPEF)/$(if $(filter slow,$(word 1,$(subst _, ,$*))),slow_1p08V_125C,fast_1p32V_m40C).spef \
	    $(PNR_TOOL) -exit -no_splash -threads 4 scripts/correlation.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
r2-correlation: $(R2_CORRELATION_RUNS) scripts/check_targets.py
	@grep -h "^correlation:" $(R2_CORRELATION_RUNS)
	scripts/check_targets.py correlation $(R2_CORRELATION_RUNS)

# The verdict must refuse a setup difference and a hold difference past their limits
r2-test-correlation: $(R2_CORRELATION_RUNS) scripts/check_targets.py
	@rm -rf $(R2_REPORT_TESTS)/correlation && mkdir -p $(R2_REPORT_TESTS)/correlation
	cp $(R2_CORRELATION_RUNS) $(R2_REPORT_TESTS)/correlation/
	sed -i 's/^\(correlation: func slow setup worst_diff=\)[0-9.]*/\10.0210/' $(R2_REPORT_TESTS)/correlation/correlation_slow_func.txt
	sed -i 's/^\(correlation: shift fast .* hold worst_diff=\)[0-9.]*/\10.0110/' $(R2_REPORT_TESTS)/correlation/correlation_fast_shift.txt
	@if scripts/check_targets.py correlation $(addprefix $(R2_REPORT_TESTS)/correlation/,$(notdir $(R2_CORRELATION_RUNS))) \
	    > $(R2_REPORT_TESTS)/correlation/correlation.log; then echo "make: check_targets passed differences past their limits"; exit 1; fi
	@grep -q "^FAIL correlation func slow setup: 0.0210 ns" $(R2_REPORT_TESTS)/correlation/correlation.log && \
	    grep -q "^FAIL correlation shift fast hold: 0.0110 ns" $(R2_REPORT_TESTS)/correlation/correlation.log && \
	    test $$(grep -c "^FAIL" $(R2_REPORT_TESTS)/correlation/correlation.log) -eq 2 || \
	    { echo "make: check_targets failed the correlation for another reason"; cat $(R2_REPORT_TESTS)/correlation/correlation.log; exit 1; }
	@grep "^FAIL" $(R2_REPORT_TESTS)/correlation/correlation.log
	@echo "make: check_targets refused the setup and hold differences, as it should"
.PHONY: r2-correlation r2-test-correlation

# Proofs against the RTL: its synthesis in full, which sign-off's own comparison leaves to random simulation at 47
# points of the tracking multiplier, the netlist that the layout starts from, and the routed netlist
$(R2_STAMPS)/equivalence_synth.sums: $(R2_SYNTH) $(RTL_LIST) $(RTL_FILES) $(EQ_FILES) FORCE
	$(stamp)
$(R2)/equivalence_synth/passed: $(R2_STAMPS)/equivalence_synth.sums
	@rm -f $@
	$(call r2_stage,equivalence_synth,$(EQ_RUN) $(R2) $(RTL_LIST) $(R2_SYNTH) equivalence_synth)
	@tail -2 $(R2)/logs/equivalence_synth.log
	@touch $@
r2-equivalence-synth: $(R2)/equivalence_synth/passed

# The same proof must find a difference once one AND gate of the netlist is made an OR gate
# Exit status 1 is a found difference, 2 an undecided proof, which would not count.
r2-test-equivalence-synth: $(R2_SYNTH)
	@mkdir -p $(R2)/equivalence_case $(R2)/logs
	awk '!done && /^  sg13g2_and2_1 / { sub(/sg13g2_and2_1/, "sg13g2_or2_1"); done = 1 } { print }' $(R2_SYNTH) \
	    > $(R2)/equivalence_case/helmsman_chip.v
	@! cmp -s $(R2_SYNTH) $(R2)/equivalence_case/helmsman_chip.v || { echo "make: no AND gate to change"; exit 1; }
	@$(EQ_RUN) $(R2) $(RTL_LIST) $(R2)/equivalence_case/helmsman_chip.v equivalence_case_run > $(R2)/logs/test_equivalence_synth.log 2>&1; \
	    status=$$?; tail -2 $(R2)/logs/test_equivalence_synth.log; \
	    test $$status -eq 1 || { echo "make: the changed netlist gave exit status $$status, not a difference"; exit 1; }
	@echo "make: the equivalence proof found the changed gate, as it should"

$(R2)/equivalence_final/passed: $(R2_FINAL_DB) $(RTL_LIST) $(RTL_FILES) $(EQ_FILES)
	@rm -f $@
	$(call r2_stage,equivalence_final,$(EQ_RUN) $(R2) $(RTL_LIST) $(R2)/eco/helmsman_chip.v equivalence_final)
	@tail -2 $(R2)/logs/equivalence_final.log
	@touch $@
r2-equivalence-final: $(R2)/equivalence_final/passed
.PHONY: r2-equivalence-synth r2-test-equivalence-synth r2-equivalence-final

# Sign-off from a clean checkout: layout to GDS, hand-off views, the sign-off command, then the project's checks and
# reports with their failure cases, and the seeded bench runs. Each of these runs even where one before it failed,
# and make fails at the end if any did. The routed netlist's direct proof against the RTL comes last, since it ends
# undecided (signoff/pending, r2_routed_proof).
r2-signoff: r2-layout
	$(MAKE) r2-handoff
	$(SIGNOFF) run signoff/helmsman_r2.toml --out build/signoff/helmsman_r2 -j 8 $(SIGNOFF_ARGS) | tee build/signoff_r2_run.log
	@! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" build/signoff_r2_run.log
	$(MAKE) -k r2-checks r2-test-checks r2-equivalence-synth r2-test-equivalence-synth r2-ir-report r2-bist-timed \
	    r2-fill-rc-report r2-test-fill-rc-report r2-clock-report r2-test-clock-report r2-correlation r2-test-correlation \
	    regression test-regression bench-window test-bench-window r2-equivalence-final
.PHONY: r2-handoff r2-handoff-docs r2-checks r2-test-checks r2-ir-report r2-bist-timed r2-fill-rc-report r2-test-fill-rc-report \
    r2-equivalence-synth r2-signoff
