# Helmsman-TWTT implementation flow

include tools/tools.mk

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

.PHONY: all synth floorplan place cts timing timing-cts early equivalence check-floorplan test-check-floorplan image clean FORCE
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

# Clock tree, a first cut
CTS_DB := $(FLOW)/cts/helmsman_chip.odb
$(STAMPS)/cts.sums: $(PLACE_DB) $(FLOW_COMMON) flow/cts.tcl $(SDC_FILES) FORCE
	$(stamp)
$(CTS_DB): $(STAMPS)/cts.sums
	$(call run_stage,cts,FLOW_BUILD=$(FLOW) $(PNR_RUN) flow/cts.tcl)
cts: $(CTS_DB)
$(FLOW)/timing/cts_%.txt: $(CTS_DB) $(FLOW_COMMON) flow/timing.tcl $(SDC_FILES)
	$(call run_stage,timing_cts_$*,FLOW_BUILD=$(FLOW) FLOW_STAGE=cts FLOW_MODE=$* $(PNR_RUN) flow/timing.tcl)
	@cat $@
timing-cts: $(foreach mode,$(MODES),$(FLOW)/timing/cts_$(mode).txt)

# Placed timing in each mode, at the slow corner
$(FLOW)/timing/place_%.txt: $(PLACE_DB) $(FLOW_COMMON) flow/timing.tcl $(SDC_FILES)
	$(call run_stage,timing_$*,FLOW_BUILD=$(FLOW) FLOW_STAGE=place FLOW_MODE=$* $(PNR_RUN) flow/timing.tcl)
	@cat $@
timing: $(foreach mode,$(MODES),$(FLOW)/timing/place_$(mode).txt)

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	$(SIGNOFF) run signoff/helmsman.toml --early $(PLACE_DEF)

# Equivalence of the placed netlist with the RTL
$(STAMPS)/equivalence.sums: $(PLACE_DB) $(RTL_LIST) $(RTL_FILES) $(EQ_FILES) FORCE
	$(stamp)
$(FLOW)/equivalence/passed: $(STAMPS)/equivalence.sums
	@rm -f $@
	$(call run_stage,equivalence,$(EQ_RUN) $(FLOW))
	@tail -2 $(FLOW)/logs/equivalence.log
	@touch $@
equivalence: $(FLOW)/equivalence/passed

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
