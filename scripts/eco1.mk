# Release 1.1: the frame adjustment change, made as a metal-only ECO on release 1.0's routed layout

ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

# Patched copy of the frozen RTL and bench
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.sv rtl/files.f tb/*.sv)
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's|^rtl/|$(ECO1_SRC)/rtl/|' rtl/files.f > $(ECO1_SRC)/files.f
	@touch $@
eco-src: $(ECO1_SRC)/applied
.PHONY: eco-src

# Synthesis of the patched RTL, the netlist that the ECO's layout is proved against
ECO1_SYNTH := $(ECO1)/synth/helmsman_chip.v
$(ECO1_SYNTH): $(ECO1_SRC)/applied tools/synth.tcl $(SDC_FILES)
	@rm -rf $(ECO1)/synth && mkdir -p $(ECO1)/synth
	$(call run_stage,eco1_synth,$(SYNTH_RUN) $(ECO1)/synth $(ECO1_SRC)/files.f constraints/func.sdc)
eco-synth: $(ECO1_SYNTH)
.PHONY: eco-synth

# Layout: nets of release 1.0 found by function, then spare cells rewired and the touched nets routed again
ECO1_LAYOUT := $(ECO1)/layout
ECO1_DB := $(ECO1_LAYOUT)/helmsman_chip.odb
STDCELL_TYP_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
$(ECO1_LAYOUT)/nets.tcl: $(ECO_DB) flow/eco1_nets.py
	@mkdir -p $(ECO1_LAYOUT)
	python3 flow/eco1_nets.py $(FLOW)/eco/helmsman_chip.v $(STDCELL_TYP_LIB) $@
$(ECO1_DB): $(FILL_DB) $(ECO1_LAYOUT)/nets.tcl flow/eco1.tcl $(FLOW_COMMON) doc/handoff/scan_chains.txt
	$(call run_stage,eco1_layout,ECO1_BUILD=$(ECO1_LAYOUT) $(PNR_RUN) flow/eco1.tcl)
	@grep -E "^eco1:" $(FLOW)/logs/eco1_layout.log
eco-layout: $(ECO1_DB)
.PHONY: eco-layout

# Final GDS with pads, SRAMs, seal ring and fill, merged as release 1.0's, and the database that sign-off reads
ECO1_FINAL := $(ECO1)/final
ECO1_FINAL_GDS := $(ECO1_FINAL)/helmsman_chip.gds
ECO1_FINAL_DB := $(ECO1_FINAL)/helmsman_chip.odb
$(ECO1_FINAL_GDS): $(ECO1_DB) flow/gds.py flow/gds_fill.py flow/config.tcl
	@mkdir -p $(ECO1_FINAL)
	cp $(ECO1_LAYOUT)/helmsman_chip.def $(ECO1_LAYOUT)/helmsman_chip.slow.spef $(ECO1_LAYOUT)/helmsman_chip.fast.spef $(ECO1_FINAL)/
	$(call merge_gds,$(ECO1_FINAL),eco1_)
$(ECO1_FINAL_DB): $(ECO1_FINAL_GDS) scripts/export_db.tcl flow/setup.tcl
	$(call run_stage,eco1_export,EXPORT_DEF=$(ECO1_FINAL)/helmsman_chip.def EXPORT_DB=$@ $(VIEW_RUN) scripts/export_db.tcl)
eco-gds: $(ECO1_FINAL_DB)
.PHONY: eco-gds

# Setup and hold of release 1.0 and of the ECO in every mode, on the flow's own extraction, four sessions at once
ECO1_TIMING := $(ECO1)/timing
$(ECO1_TIMING)/summary.txt: $(ECO1_DB) $(FINAL_SPEF) flow/eco1_timing.tcl flow/setup.tcl $(SDC_FILES)
	@mkdir -p $(ECO1_TIMING)
	@for layout in before after; do \
	    if [ $$layout = before ]; then db=$(FILL_DB); spef=$(FLOW)/final/helmsman_chip; \
	    else db=$(ECO1_DB); spef=$(ECO1_LAYOUT)/helmsman_chip; fi; \
	    for mode in $(MODES); do \
	        FLOW_MODE=$$mode TIMING_LAYOUT=$$db TIMING_SPEF=$$spef TIMING_REPORT=$(ECO1_TIMING)/$${layout}_$$mode.rpt \
	            $(PNR_TOOL) -exit -no_splash -threads 2 flow/eco1_timing.tcl > $(ECO1_TIMING)/$${layout}_$$mode.log 2>&1 & \
	    done; \
	    wait; \
	    for mode in $(MODES); do \
	        grep "^eco1_timing:" $(ECO1_TIMING)/$${layout}_$$mode.log | sed "s/^eco1_timing:/$$layout/" || \
	            { echo "FAIL eco-timing: no figures for $$layout $$mode"; tail -5 $(ECO1_TIMING)/$${layout}_$$mode.log; exit 1; }; \
	    done; \
	done > $@.new
	@mv $@.new $@
	@cat $@
eco-timing: $(ECO1_TIMING)/summary.txt
.PHONY: eco-timing

# Equivalence of the patched RTL's synthesized netlist with the patched RTL, in full
$(ECO1)/equivalence_synth/passed: $(ECO1_SYNTH) $(EQ_FILES)
	@rm -f $@
	$(call run_stage,eco1_equivalence_synth,$(EQ_RUN) $(ECO1) $(ECO1_SRC)/files.f $(ECO1_SYNTH) equivalence_synth)
	@tail -2 $(FLOW)/logs/eco1_equivalence_synth.log
	@touch $@
eco-equivalence-synth: $(ECO1)/equivalence_synth/passed
.PHONY: eco-equivalence-synth

# Project checks on the ECO layout, with their failure cases
# Spares that the ECO took over serve the design, so the spare check counts only the cells still tied.
ECO1_CHECK_VARS := CHECK_LAYOUT=$(ECO1_FINAL) CHECK_NETLIST=$(ECO1_LAYOUT)/helmsman_chip.v CHECKS_BUILD=build/checks_eco1
eco-checks: $(ECO1_FINAL_DB)
	SPARE_USED=1 $(MAKE) --no-print-directory checks $(ECO1_CHECK_VARS)
eco-test-checks: $(ECO1_FINAL_DB)
	SPARE_USED=1 $(MAKE) --no-print-directory test-checks $(ECO1_CHECK_VARS)
.PHONY: eco-checks eco-test-checks

# Release 1.1's hand-off views with their own manifest, and the reports that go with them
ECO1_HANDOFF := build/handoff_eco1
ECO1_HANDOFF_VARS := HANDOFF_LAYOUT=$(ECO1_FINAL) HANDOFF=$(ECO1_HANDOFF)
eco-handoff: $(ECO1_FINAL_DB)
	SPARE_USED=1 $(MAKE) --no-print-directory handoff spare-report $(ECO1_HANDOFF_VARS)
eco-ir-report: $(ECO1_FINAL_DB)
	$(MAKE) --no-print-directory ir-report test-ir-report $(ECO1_HANDOFF_VARS) IR_ACTIVITY=build/signoff/helmsman_eco1/activity/activity.tcl
eco-handoff-docs: eco-handoff
	@mkdir -p doc/handoff/eco1
	cp $(ECO1_HANDOFF)/scan_chains.txt $(ECO1_HANDOFF)/manifest.txt $(ECO1_HANDOFF)/spares/spares.txt doc/handoff/eco1/
	cp $(ECO1_LAYOUT)/spares_used.txt doc/handoff/eco1/
.PHONY: eco-handoff eco-ir-report eco-handoff-docs

# Timed BIST on the ECO netlist with its slow-corner delays, and its failure case
ECO1_BIST_VARS := BIST_BUILD=build/bistwork_eco1 BIST_NETLIST=$(ECO1_LAYOUT)/helmsman_chip.v BIST_DEF=$(ECO1_FINAL)/helmsman_chip.def
eco-bist-timed: $(ECO1_FINAL_DB) $(ECO1_SRC)/applied
	DESIGN_JSON=design_eco1.json $(MAKE) --no-print-directory bist-timed test-bist-timed $(ECO1_BIST_VARS)
.PHONY: eco-bist-timed

# The ECO configuration's checks of the patched RTL and bench, for continuous integration
eco-bench: $(ECO1_SRC)/applied
	$(SIGNOFF) run signoff/helmsman_eco1.toml --only lock,design,bench --out build/signoff/eco1_bench -j 6
.PHONY: eco-bench

# Sign-off of release 1.1: the ECO's layout and views, the command on its own configuration, then the project's
# checks, reports and proofs on the ECO layout
eco-signoff: $(ECO1_FINAL_DB) $(ECO1_SYNTH) $(ECO1_TIMING)/summary.txt
	$(MAKE) eco-handoff
	$(SIGNOFF) run signoff/helmsman_eco1.toml --out build/signoff/helmsman_eco1 -j 8 $(SIGNOFF_ARGS) | tee build/signoff_eco1_run.log
	@! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" build/signoff_eco1_run.log
	$(MAKE) eco-checks eco-test-checks eco-check-base-layers test-eco-check-base-layers eco-equivalence-synth eco-ir-report \
	    eco-bist-timed eco-unit test-eco-unit
.PHONY: eco-signoff

# Base layers of the ECO's GDS against release 1.0's: every layer but Metal1 to Metal5 and their vias
# Release 1.0's GDS is read as it stands, so that this check never starts release 1.0's flow.
eco-check-base-layers: $(ECO1_FINAL_GDS) scripts/check_base_layers.py
	@test -f $(FINAL_GDS) || { echo "FAIL base_layers: no release 1.0 GDS $(FINAL_GDS)"; exit 1; }
	@mkdir -p build/checks_eco1
	klayout -b -r scripts/check_base_layers.py -rd reference=$(FINAL_GDS) -rd changed=$(ECO1_FINAL_GDS) \
	    > build/checks_eco1/base_layers.log 2>&1; status=$$?; grep "^PASS\|^FAIL" build/checks_eco1/base_layers.log; exit $$status

# A GatPoly bar added beside a moved Metal2 wire must fail, on GatPoly alone
test-eco-check-base-layers: scripts/check_base_layers.py tests/cases/base_layer_change.py
	@mkdir -p build/checks_eco1/tests
	klayout -b -r tests/cases/base_layer_change.py -rd output=build/checks_eco1/tests
	@if klayout -b -r scripts/check_base_layers.py -rd reference=build/checks_eco1/tests/reference.gds \
	    -rd changed=build/checks_eco1/tests/changed.gds > build/checks_eco1/tests/base_layers.log 2>&1; then \
	    echo "make: check_base_layers passed an added GatPoly bar"; exit 1; fi
	@grep -q "^FAIL base_layers: 1 of 2 layers differ: 5/0" build/checks_eco1/tests/base_layers.log || \
	    { echo "make: check_base_layers failed for another reason"; cat build/checks_eco1/tests/base_layers.log; exit 1; }
	@grep "^FAIL" build/checks_eco1/tests/base_layers.log
	@echo "make: check_base_layers refused the added GatPoly bar and let the moved wire stand, as it should"
.PHONY: eco-check-base-layers test-eco-check-base-layers
