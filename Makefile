# Helmsman-TWTT implementation flow

include tools/tools.mk
include scripts/checks.mk
include scripts/bist.mk
include scripts/handoff.mk
include scripts/fill_rc.mk

FLOW := build/flow
STAMPS := $(FLOW)/stamps
MODES := func shift bist capture
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL_LIST := rtl/files.f
RTL_FILES := $(foreach file,$(shell sed -e 's/#.*//' -e 's|//.*||' $(RTL_LIST) 2>/dev/null),$(if $(wildcard $(file)),$(file),rtl/$(file)))
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/setup.tcl flow/config.tcl flow/scan.tcl

SYNTH_NETLIST := $(FLOW)/synth/helmsman_chip.v
FLOORPLAN_DB := $(FLOW)/floorplan/helmsman_chip.odb
PDN_DB := $(FLOW)/pdn/helmsman_chip.odb
PLACE_DB := $(FLOW)/place/helmsman_chip.odb
PLACE_DEF := $(FLOW)/place/helmsman_chip.def

.PHONY: all synth unit-sizes floorplan place cts clock-report route eco fill gds layout timing timing-cts early equivalence equivalence-synth test-equivalence-synth check-floorplan test-check-floorplan image clean bench bench-long ci check-model export signoff FORCE
all: place timing check-floorplan

# Refresh a stamp only when the sums of its inputs change
# Each stage depends on such a stamp, so it is redone when the content of an input changes, not its date.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "make: inputs of $(basename $(notdir $@)) changed"; fi
endef

# Run a stage with its log, and print how long it took
define run_stage
	@mkdir -p $(FLOW)/logs
	@echo "make: $(1) started"
	@start=$$(date +%s); $(2) > $(FLOW)/logs/$(1).log 2>&1 || { tail -30 $(FLOW)/logs/$(1).log; echo "make: $(1) failed, see $(FLOW)/logs/$(1).log"; exit 1; }; \
	  echo "make: $(1) took $$(( $$(date +%s) - start )) s"
endef

# Synthesis
$(STAMPS)/synth.sums: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(stamp)
$(SYNTH_NETLIST): $(STAMPS)/synth.sums
	@test -n "$(RTL_FILES)" || { echo "make: $(RTL_LIST) lists no source"; exit 1; }
	@rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth
	$(call run_stage,synth,$(SYNTH_RUN) $(FLOW)/synth $(RTL_LIST) constraints/func.sdc)
	@grep -E "FLOW-040|PROOF-001" $(FLOW)/logs/synth.log || true
synth: $(SYNTH_NETLIST)

# Cells by unit, from a synthesis that keeps the seven units apart; the flow's netlist stays flat
UNITS := helmsman_frontend helmsman_bank helmsman_track helmsman_meas helmsman_filter helmsman_spi helmsman_mbist
$(FLOW)/units/cells.txt: $(STAMPS)/synth.sums
	@rm -rf $(FLOW)/units && mkdir -p $(FLOW)/units
	$(call run_stage,synth_units,SYNTH_KEEP_UNITS="$(UNITS)" $(SYNTH_RUN) $(FLOW)/units $(RTL_LIST) constraints/func.sdc)
	@grep -A4 "^=== helmsman" $@ | grep "===\|cells$$"
unit-sizes: $(FLOW)/units/cells.txt

# Floorplan with scan flops, then the power grid
$(STAMPS)/floorplan.sums: $(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl FORCE
	$(stamp)
$(FLOORPLAN_DB): $(STAMPS)/floorplan.sums
	$(call run_stage,floorplan,FLOW_BUILD=$(FLOW) $(PNR_RUN) flow/floorplan.tcl)
$(STAMPS)/pdn.sums: $(FLOORPLAN_DB) $(FLOW_COMMON) flow/pdn.tcl flow/supply_pads.tcl FORCE
	$(stamp)
$(PDN_DB): $(STAMPS)/pdn.sums
	$(call run_stage,pdn,FLOW_BUILD=$(FLOW) $(PNR_RUN) flow/pdn.tcl)
floorplan: $(PDN_DB)

# Global placement with the scan chains stitched
$(STAMPS)/place.sums: $(PDN_DB) $(FLOW_COMMON) flow/place.tcl $(SDC_FILES) FORCE
	$(stamp)
$(PLACE_DB) $(PLACE_DEF): $(STAMPS)/place.sums
	$(call run_stage,place,FLOW_BUILD=$(FLOW) $(PNR_RUN) flow/place.tcl)
place: $(PLACE_DB)

# Clock trees with the functional repairs, then hold in the test modes, once more after the functional setup
CTS_DB := $(FLOW)/cts/helmsman_chip.odb
HOLD_DB := $(FLOW)/hold/helmsman_chip.odb
ROUTE_DB := $(FLOW)/route/helmsman_chip.odb
ECO_DB := $(FLOW)/eco/helmsman_chip.odb
$(STAMPS)/cts.sums: $(PLACE_DB) $(FLOW_COMMON) flow/cts.tcl flow/clock_balance.tcl $(SDC_FILES) FORCE
	$(stamp)
$(CTS_DB): $(STAMPS)/cts.sums
	$(call run_stage,cts,FLOW_BUILD=$(FLOW) $(PNR_RUN) flow/cts.tcl)
$(STAMPS)/hold.sums: $(CTS_DB) $(FLOW_COMMON) flow/hold.tcl $(SDC_FILES) FORCE
	$(stamp)
$(HOLD_DB): $(STAMPS)/hold.sums
	$(call run_stage,hold_capture,FLOW_BUILD=$(FLOW) FLOW_FROM=cts FLOW_MODE=capture $(PNR_RUN) flow/hold.tcl)
	$(call run_stage,hold_shift,FLOW_BUILD=$(FLOW) FLOW_FROM=hold FLOW_MODE=shift $(PNR_RUN) flow/hold.tcl)
	$(call run_stage,hold_func,FLOW_BUILD=$(FLOW) FLOW_FROM=hold FLOW_MODE=func $(PNR_RUN) flow/hold.tcl)
	$(call run_stage,hold_capture_again,FLOW_BUILD=$(FLOW) FLOW_FROM=hold FLOW_MODE=capture $(PNR_RUN) flow/hold.tcl)
	$(call run_stage,hold_shift_again,FLOW_BUILD=$(FLOW) FLOW_FROM=hold FLOW_MODE=shift $(PNR_RUN) flow/hold.tcl)
cts: $(HOLD_DB)
$(FLOW)/timing/hold_%.txt: $(HOLD_DB) $(FLOW_COMMON) flow/timing.tcl $(SDC_FILES)
	$(call run_stage,timing_hold_$*,FLOW_BUILD=$(FLOW) FLOW_STAGE=hold FLOW_MODE=$* $(PNR_RUN) flow/timing.tcl)
	@cat $@
timing-cts: $(foreach mode,$(MODES),$(FLOW)/timing/hold_$(mode).txt)

# Skew and insertion delay of each clock on the routed layout, at each corner in a session of its own
$(FLOW)/eco/clock_report.txt: $(ECO_DB) scripts/clock_report.tcl flow/setup.tcl
	$(call run_stage,clock_report_slow,CLOCK_STAGE=eco CLOCK_CORNER=slow FLOW_BUILD=$(FLOW) $(PNR_RUN) scripts/clock_report.tcl)
	$(call run_stage,clock_report_fast,CLOCK_STAGE=eco CLOCK_CORNER=fast FLOW_BUILD=$(FLOW) $(PNR_RUN) scripts/clock_report.tcl)
	@grep -h "^clock_report" $(FLOW)/logs/clock_report_slow.log $(FLOW)/logs/clock_report_fast.log > $@
	@grep "global\|hold cells" $@
clock-report: $(FLOW)/eco/clock_report.txt

# Spares, macro pin diodes, global and detailed routing, with decap and fill ahead of the detailed route
$(STAMPS)/route.sums: $(HOLD_DB) $(FLOW_COMMON) flow/route.tcl $(SDC_FILES) FORCE
	$(stamp)
$(ROUTE_DB): $(STAMPS)/route.sums
	$(call run_stage,route,FLOW_BUILD=$(FLOW) $(PNR_RUN) flow/route.tcl)
	@grep -E "^route:|GRT-9010|overflow|Total wire|violations" $(FLOW)/logs/route.log | tail -12
route: $(ROUTE_DB)

# Last repairs on the routed layout
$(STAMPS)/eco.sums: $(ROUTE_DB) $(FLOW_COMMON) flow/eco.tcl flow/clock_balance.tcl $(SDC_FILES) FORCE
	$(stamp)
$(ECO_DB): $(STAMPS)/eco.sums
	$(call run_stage,eco,FLOW_BUILD=$(FLOW) $(PNR_RUN) flow/eco.tcl)
	@grep -E "^eco:" $(FLOW)/logs/eco.log
eco: $(ECO_DB)

# Metal fill over the whole die
FILL_DB := $(FLOW)/fill/helmsman_chip.odb
$(STAMPS)/fill.sums: $(ECO_DB) $(FLOW_COMMON) flow/fill.tcl FORCE
	$(stamp)
$(FILL_DB): $(STAMPS)/fill.sums
	$(call run_stage,fill,FLOW_BUILD=$(FLOW) $(PNR_RUN) flow/fill.tcl)
	@grep -E "^fill:" $(FLOW)/logs/fill.log
fill: $(FILL_DB)

# Final DEF and GDS: cells, pads, bond pads and SRAMs merged by KLayout, the kit's seal ring round the die, then
# Activ and GatPoly fill in the room that no cell covers
FINAL_DEF := $(FLOW)/final/helmsman_chip.def
FINAL_GDS := $(FLOW)/final/helmsman_chip.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
LAYOUT_SIZES = $(shell echo 'source flow/config.tcl; puts "$$die_side $$core_margin $$keepout_side"' | tclsh)
# Merge a final DEF into its GDS: $(1) is the folder, $(2) the prefix of the logs
define merge_gds
	$(call run_stage,$(2)gds_merge,klayout -b -r flow/gds.py -rd source=$(1)/helmsman_chip.def -rd target=$(1)/helmsman_chip_merged.gds)
	$(call run_stage,$(2)gds_seal,PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$(word 1,$(LAYOUT_SIZES)) -rd height=$(word 1,$(LAYOUT_SIZES)) \
	    -rd input=$(1)/helmsman_chip_merged.gds -rd output=$(1)/helmsman_chip_sealed.gds)
	$(call run_stage,$(2)gds_fill,klayout -b -r flow/gds_fill.py -rd source=$(1)/helmsman_chip_sealed.gds -rd target=$(1)/helmsman_chip.gds \
	    -rd core_low=$(word 2,$(LAYOUT_SIZES)) -rd keepout_side=$(word 3,$(LAYOUT_SIZES)))
	@grep -h "^gds" $(FLOW)/logs/$(2)gds_merge.log $(FLOW)/logs/$(2)gds_fill.log
endef
$(FINAL_GDS): $(FILL_DB) flow/gds.py flow/gds_fill.py flow/config.tcl
	@mkdir -p $(FLOW)/final
	cp $(FLOW)/fill/helmsman_chip.def $(FINAL_DEF)
	$(call merge_gds,$(FLOW)/final,)
gds: $(FINAL_GDS)

# Parasitics of the filled layout at each corner, for the project's checks
FINAL_SPEF := $(FLOW)/final/helmsman_chip.slow.spef $(FLOW)/final/helmsman_chip.fast.spef
$(FINAL_SPEF) &: $(FILL_DB) scripts/extract_final.tcl flow/setup.tcl
	$(call run_stage,extract_final,FLOW_BUILD=$(FLOW) $(PNR_RUN) scripts/extract_final.tcl)

# Picture of the routed chip
$(FLOW)/final/helmsman_chip.png: $(FINAL_GDS)
	LAYOUT_DEF=$(FLOW)/eco/helmsman_chip.def LAYOUT_IMAGE=$@ $(VIEW_RUN) scripts/layout_image.tcl
layout: $(FINAL_GDS) $(FLOW)/final/helmsman_chip.png $(FLOW)/eco/clock_report.txt $(FINAL_SPEF)

# Placed timing in each mode, at the slow corner
$(FLOW)/timing/place_%.txt: $(PLACE_DB) $(FLOW_COMMON) flow/timing.tcl $(SDC_FILES)
	$(call run_stage,timing_$*,FLOW_BUILD=$(FLOW) FLOW_STAGE=place FLOW_MODE=$* $(PNR_RUN) flow/timing.tcl)
	@cat $@
timing: $(foreach mode,$(MODES),$(FLOW)/timing/place_$(mode).txt)

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	$(SIGNOFF) run signoff/helmsman.toml --early $(PLACE_DEF) --out build/signoff/early

# Equivalence of the placed netlist with the RTL
$(STAMPS)/equivalence.sums: $(PLACE_DB) $(RTL_LIST) $(RTL_FILES) $(EQ_FILES) FORCE
	$(stamp)
$(FLOW)/equivalence/passed: $(STAMPS)/equivalence.sums
	@rm -f $@
	$(call run_stage,equivalence,$(EQ_RUN) $(FLOW))
	@tail -2 $(FLOW)/logs/equivalence.log
	@touch $@
equivalence: $(FLOW)/equivalence/passed

# Equivalence of the synthesized netlist with the RTL in full, which the sign-off command's own comparison leaves
# to random simulation at 47 points of the tracking multiplier; sign-off then proves the routed netlist equal to it
$(STAMPS)/equivalence_synth.sums: $(SYNTH_NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQ_FILES) FORCE
	$(stamp)
$(FLOW)/equivalence_synth/passed: $(STAMPS)/equivalence_synth.sums
	@rm -f $@
	$(call run_stage,equivalence_synth,$(EQ_RUN) $(FLOW) $(RTL_LIST) $(SYNTH_NETLIST) equivalence_synth)
	@tail -2 $(FLOW)/logs/equivalence_synth.log
	@touch $@
equivalence-synth: $(FLOW)/equivalence_synth/passed

# The same proof must find a difference once one AND gate of the netlist is made an OR gate
# Exit status 1 is a found difference, 2 an undecided proof, which would not count.
test-equivalence-synth: $(SYNTH_NETLIST)
	@mkdir -p $(FLOW)/equivalence_case
	awk '!done && /^  sg13g2_and2_1 / { sub(/sg13g2_and2_1/, "sg13g2_or2_1"); done = 1 } { print }' $(SYNTH_NETLIST) \
	    > $(FLOW)/equivalence_case/helmsman_chip.v
	@! cmp -s $(SYNTH_NETLIST) $(FLOW)/equivalence_case/helmsman_chip.v || { echo "make: no AND gate to change"; exit 1; }
	@$(EQ_RUN) $(FLOW) $(RTL_LIST) $(FLOW)/equivalence_case/helmsman_chip.v equivalence_case_run > $(FLOW)/logs/test_equivalence_synth.log 2>&1; \
	    status=$$?; tail -2 $(FLOW)/logs/test_equivalence_synth.log; \
	    test $$status -eq 1 || { echo "make: the changed netlist gave exit status $$status, not a difference"; exit 1; }
	@echo "make: the equivalence proof found the changed gate, as it should"

# The project's own floorplan and scan check on the placed design
check-floorplan: $(PLACE_DEF)
	CHECK_DEF=$(PLACE_DEF) $(VIEW_RUN) scripts/check_floorplan.tcl

# The same check must fail on a layout with a turned macro
test-check-floorplan: $(PLACE_DEF)
	@mkdir -p $(FLOW)/logs $(FLOW)/tests
	awk -f tests/cases/turn_macro.awk $(PLACE_DEF) > $(FLOW)/tests/macro_turned.def
	@if CHECK_DEF=$(FLOW)/tests/macro_turned.def $(VIEW_RUN) scripts/check_floorplan.tcl > $(FLOW)/logs/test_check_floorplan.log 2>&1; then \
	    echo "make: check_floorplan passed a turned macro"; exit 1; fi
	@grep -q "FAIL macros" $(FLOW)/logs/test_check_floorplan.log || { echo "make: check_floorplan failed for another reason"; cat $(FLOW)/logs/test_check_floorplan.log; exit 1; }
	@echo "make: check_floorplan refused the turned macro, as it should"

# Picture of the placed design
image: $(PLACE_DEF)
	LAYOUT_DEF=$(PLACE_DEF) LAYOUT_IMAGE=$(FLOW)/place/helmsman_chip.png $(VIEW_RUN) scripts/layout_image.tcl

clean:
	rm -rf $(FLOW)

# Sign-off command: the bench and design checks on the RTL
bench:
	$(SIGNOFF) run signoff/helmsman_r2.toml --only lock,design,bench,mutants --out build/signoff/bench -j 6

# Long runs beside the sign-off bench, one at a time: frequency pull-in at 20 ms frames
BENCH_LONG_OUT ?= build/bench_long
BENCH_LONG_TESTS := +test=pullin
bench-long:
	BENCH_OUT=$(BENCH_LONG_OUT) JOBS=1 $(BENCH_LONG_RUN) $(BENCH_LONG_TESTS)

# Continuous integration: bench, flow through placement, equivalence, constraints and floorplan, the register
# block's unit test and a short seeded regression
ci: bench check-model r2-ci r2-equivalence-synth r2-test-equivalence-synth r2-test-check-floorplan eco-unit test-eco-unit \
    regression-short test-regression

# The reference model checked against itself
check-model:
	@mkdir -p build/model
	verilator --binary --timing -j $(FLOW_THREADS) -Wno-fatal -Wno-lint -Wno-style --assert --top-module helmsman_model_tb \
	  -Mdir build/model/obj rtl/helmsman_pkg.sv tb/helmsman_model_pkg.sv tb/spi_host.sv tb/adc_source.sv tb/dac_monitor.sv \
	  tb/helmsman_model_tb.sv > build/model/build.log 2>&1 || { tail -20 build/model/build.log; exit 1; }
	build/model/obj/Vhelmsman_model_tb | tee build/model/run.log | grep -v "^-"
	@tail -1 build/model/run.log | grep -q "BENCH PASS" || grep -q "^BENCH PASS" build/model/run.log

# Database for the sign-off command, read from the final DEF with every view, pads and bond pads included
FINAL_DB := $(FLOW)/final/helmsman_chip.odb
$(FINAL_DB): $(FINAL_GDS) scripts/export_db.tcl flow/setup.tcl
	$(call run_stage,export,EXPORT_DEF=$(FINAL_DEF) EXPORT_DB=$@ $(VIEW_RUN) scripts/export_db.tcl)
export: $(FINAL_DB)

# The register block's unit test, the seeded regression and the current layout
include scripts/eco1_tests.mk
include scripts/regression.mk
include scripts/release2.mk

# Sign-off of the current layout
signoff: r2-signoff
