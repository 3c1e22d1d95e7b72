# Hand-off views of the final layout

# Final layout, which the command line can override, and the folder of the views
HANDOFF_LAYOUT ?= build/flow/final
HANDOFF_DEF ?= $(HANDOFF_LAYOUT)/helmsman_chip.def
HANDOFF_GDS ?= $(HANDOFF_LAYOUT)/helmsman_chip.gds
HANDOFF ?= build/handoff
HANDOFF_MODES := func shift bist capture
HANDOFF_CORNERS := slow typ fast
HANDOFF_SMALL := pads.txt keepout.txt scan_chains.txt manifest.txt
HANDOFF_NETLISTS := $(HANDOFF)/helmsman_chip.v $(HANDOFF)/helmsman_chip_pwr.v $(HANDOFF)/helmsman_chip.lef
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/helmsman_chip_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF_NETLISTS) $(HANDOFF_SPEF)
HANDOFF_ENV = HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_OUT=$(HANDOFF)

# Sessions run one at a time, with 4 threads at most
$(HANDOFF)/%: FLOW_THREADS := 4
ir-report test-ir-report spare-report test-handoff-sdc handoff-docs: FLOW_THREADS := 4

.PHONY: handoff handoff-docs test-handoff

# Note the layout's sums, and refresh the note only when they change
# The layout's files are never named as prerequisites, since the flow's own rules would then rebuild them: the
# hand-off only reads the layout that is there.
HANDOFF_LAYOUT_SUMS := $(HANDOFF)/work/layout.sums
$(HANDOFF_LAYOUT_SUMS): handoff-layout-check
	@mkdir -p $(dir $@)
	@sha256sum $(HANDOFF_DEF) $(HANDOFF_GDS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "handoff: layout $(HANDOFF_LAYOUT) changed"; fi
.PHONY: handoff-layout-check
handoff-layout-check:
	@test -f $(HANDOFF_DEF) && test -f $(HANDOFF_GDS) || { echo "FAIL handoff: no layout in $(HANDOFF_LAYOUT)"; exit 1; }

# Run a hand-off step with its log
define handoff_step
	@mkdir -p $(HANDOFF)/logs
	@echo "handoff: $(1)"
	@$(2) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF)/logs/$(1).log"; exit 1; }
endef

# Copies of the final GDS and DEF, and the README
$(HANDOFF)/helmsman_chip.gds: $(HANDOFF_LAYOUT_SUMS)
	cp $(HANDOFF_GDS) $@
$(HANDOFF)/helmsman_chip.def: $(HANDOFF_LAYOUT_SUMS)
	cp $(HANDOFF_DEF) $@
$(HANDOFF)/README.rst: doc/handoff/README.rst
	@mkdir -p $(HANDOFF)
	cp $< $@

# Netlists and the abstract
$(HANDOFF_NETLISTS) &: $(HANDOFF_LAYOUT_SUMS) scripts/handoff/views.tcl flow/setup.tcl
	$(call handoff_step,views,$(HANDOFF_ENV) $(PNR_RUN) scripts/handoff/views.tcl)
	@grep "^handoff:" $(HANDOFF)/logs/views.log

# Parasitics at three corners, extracted as sign-off extracts them
$(HANDOFF_SPEF) &: $(HANDOFF_LAYOUT_SUMS) scripts/handoff/spef.tcl flow/setup.tcl
	$(call handoff_step,spef,$(HANDOFF_ENV) $(VIEW_RUN) scripts/handoff/spef.tcl)
	@grep "^handoff:" $(HANDOFF)/logs/spef.log

# Constraints of each mode, written flat on the routed trees and read back alone
$(HANDOFF)/helmsman_%.sdc: $(HANDOFF_VIEWS) scripts/handoff/mode_sdc.tcl scripts/handoff/check_sdc.tcl scripts/handoff/corner.tcl \
    $(wildcard constraints/*.sdc)
	$(call handoff_step,sdc_$*,HANDOFF_MODE=$* $(HANDOFF_ENV) $(PNR_RUN) scripts/handoff/mode_sdc.tcl)
	$(call handoff_step,check_sdc_$*,CHECK_SDC=$@ CHECK_DEF=$(HANDOFF_DEF) $(PNR_RUN) scripts/handoff/check_sdc.tcl)
	@grep "^check_sdc:" $(HANDOFF)/logs/check_sdc_$*.log | tail -1

# Liberty models, one corner a session
$(HANDOFF)/helmsman_chip_%.lib: $(HANDOFF)/helmsman_func.sdc $(HANDOFF_VIEWS) scripts/handoff/timing_model.tcl scripts/handoff/corner.tcl
	$(call handoff_step,model_$*,HANDOFF_CORNER=$* $(HANDOFF_ENV) $(PNR_RUN) scripts/handoff/timing_model.tcl)

# Pad list, keep-out and scan chains
$(HANDOFF)/pads.txt $(HANDOFF)/work/keepout_layout.txt &: $(HANDOFF_LAYOUT_SUMS) scripts/handoff/lists.tcl flow/config.tcl
	$(call handoff_step,lists,$(HANDOFF_ENV) $(PNR_RUN) scripts/handoff/lists.tcl)
$(HANDOFF)/keepout.txt: $(HANDOFF)/work/keepout_layout.txt $(HANDOFF_LAYOUT_SUMS) scripts/handoff/keepout_gds.py
	$(call handoff_step,keepout,klayout -b -r scripts/handoff/keepout_gds.py -rd source=$(HANDOFF_GDS) \
	    -rd layout_facts=$(HANDOFF)/work/keepout_layout.txt -rd target=$@)
	@tail -1 $(HANDOFF)/logs/keepout.log
$(HANDOFF)/scan_chains.txt: $(HANDOFF_LAYOUT_SUMS) scripts/handoff/scan_list.tcl
	$(call handoff_step,scan_list,$(HANDOFF_ENV) $(PNR_RUN) scripts/handoff/scan_list.tcl)
	@grep "^scan_list: chain" $(HANDOFF)/logs/scan_list.log

# Manifest of every view
HANDOFF_ALL := $(HANDOFF)/README.rst $(HANDOFF)/helmsman_chip.gds $(HANDOFF)/helmsman_chip.def $(HANDOFF_VIEWS) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/helmsman_$(mode).sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/helmsman_chip_$(corner).lib) \
    $(HANDOFF)/pads.txt $(HANDOFF)/keepout.txt $(HANDOFF)/scan_chains.txt
$(HANDOFF)/manifest.txt: $(HANDOFF_ALL) scripts/handoff/manifest.py
	scripts/handoff/manifest.py $(HANDOFF) $@ $(HANDOFF_DEF) $(HANDOFF_GDS)

# Release 1.0's views, then release 1.1's from the ECO layout with their own manifest
handoff: $(HANDOFF)/manifest.txt
	@echo "handoff: views in $(HANDOFF)"
ifeq ($(HANDOFF),build/handoff)
	$(MAKE) --no-print-directory eco-handoff
endif

# Copy the small views and the results to the committed folder
handoff-docs: $(HANDOFF)/manifest.txt ir-report spare-report
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_SMALL)) $(IR_OUT)/ir.txt $(HANDOFF)/spares/spares.txt doc/handoff/
	cp $(IR_OUT)/VDD_x$(lastword $(IR_SCALES)).png doc/handoff/ir_vdd.png
	cp $(IR_OUT)/VSS_x$(lastword $(IR_SCALES)).png doc/handoff/ir_vss.png

# Static IR drop of each rail fed from the core supply pads, at the workload's power and 1.25 times it
# The activity is the one that the sign-off command's power check leaves from its workload run.
IR_ACTIVITY ?= build/signoff/helmsman/activity/activity.tcl
IR_SCALES ?= 1.00 1.25
IR_LIMIT ?= 2.0
IR_OUT ?= $(HANDOFF)/ir
IR_POWER ?= $(HANDOFF)/ir/instances_power.rpt
IR_TAG = $(subst $(eval) ,_,$(IR_SCALES))
IR_ENV = IR_DEF=$(HANDOFF_DEF) IR_SPEF=$(HANDOFF)/helmsman_chip_typ.spef IR_SDC=$(HANDOFF)/helmsman_func.sdc \
    IR_ACTIVITY=$(IR_ACTIVITY) IR_POWER=$(IR_POWER) IR_LIMIT=$(IR_LIMIT) IR_LAYOUT_ID=$$(sha256sum $(HANDOFF_DEF) | cut -c1-16)
DIE_SIDE = $(shell echo 'source flow/config.tcl; puts $$die_side' | tclsh)

.PHONY: ir-report test-ir-report
$(IR_POWER): $(IR_ACTIVITY) $(HANDOFF_LAYOUT_SUMS) $(HANDOFF)/helmsman_chip_typ.spef $(HANDOFF)/helmsman_func.sdc scripts/handoff/ir_power.tcl
	$(call handoff_step,ir_power,$(IR_ENV) $(VIEW_RUN) scripts/handoff/ir_power.tcl)
	@grep "^ir:" $(HANDOFF)/logs/ir_power.log
ir-report: $(IR_POWER) scripts/handoff/ir_report.tcl scripts/handoff/ir_map.py
	@mkdir -p $(IR_OUT) && rm -f $(IR_OUT)/ir.txt
	@echo "ir: $(IR_ACTIVITY) at $(IR_SCALES) times its power"
	@$(IR_ENV) IR_SCALES="$(IR_SCALES)" IR_OUT=$(IR_OUT) $(PNR_RUN) scripts/handoff/ir_report.tcl > $(HANDOFF)/logs/ir_$(IR_TAG).log 2>&1; \
	    status=$$?; grep "^ir:\|^FAIL" $(HANDOFF)/logs/ir_$(IR_TAG).log; \
	    test -f $(IR_OUT)/ir.txt || { echo "FAIL ir: no summary, see $(HANDOFF)/logs/ir_$(IR_TAG).log"; tail -5 $(HANDOFF)/logs/ir_$(IR_TAG).log; exit 1; }; \
	    for net in VDD VSS; do scripts/handoff/ir_map.py $(IR_OUT)/$${net}_x$(lastword $(IR_SCALES)).csv $(IR_OUT)/$${net}_sources.txt \
	        $(IR_OUT)/$${net}_x$(lastword $(IR_SCALES)).png $(DIE_SIDE) $$([ $$net = VDD ] && echo 1.2 || echo 0.0) || exit 1; done; \
	    exit $$status

# Twelve times the workload's power must break the limit on both rails
test-ir-report: $(IR_POWER)
	@if $(MAKE) --no-print-directory ir-report IR_SCALES=12.00 IR_OUT=$(HANDOFF)/tests/ir > $(HANDOFF)/logs/test_ir.log 2>&1; then \
	    echo "make: ir-report passed twelve times the workload's power"; exit 1; fi
	@grep -q "^FAIL ir: 2 rails over" $(HANDOFF)/logs/test_ir.log || { echo "make: ir-report failed for another reason"; tail -20 $(HANDOFF)/logs/test_ir.log; exit 1; }
	@grep "^FAIL\|worst drop" $(HANDOFF)/logs/test_ir.log
	@echo "make: ir-report refused twelve times the workload's power, as it should"

# Spare groups, their share and their squares, and the decap share of the filler area
.PHONY: spare-report
spare-report: $(HANDOFF_LAYOUT_SUMS) scripts/check_spares.tcl
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/spares
	CHECK_DEF=$(HANDOFF_DEF) SPARE_REPORT=$(HANDOFF)/spares/spares.txt SPARE_LAYOUT_ID="final DEF sha256 $$(sha256sum $(HANDOFF_DEF) | cut -c1-16)" \
	    $(VIEW_RUN) scripts/check_spares.tcl > $(HANDOFF)/logs/spares.log 2>&1 || { grep "^FAIL\|^check_spares" $(HANDOFF)/logs/spares.log; exit 1; }
	@grep "^PASS\|^check_spares: wrote" $(HANDOFF)/logs/spares.log

# Hand-off checks on bad cases: an SDC that sources the sign-off helper, metal in the keep-out, and too much power
.PHONY: test-handoff-sdc test-handoff-keepout
test-handoff-sdc: $(HANDOFF_LAYOUT_SUMS)
	@mkdir -p $(HANDOFF)/tests
	@if CHECK_SDC=tests/cases/sdc_helper.sdc CHECK_DEF=$(HANDOFF_DEF) $(PNR_RUN) scripts/handoff/check_sdc.tcl \
	    > $(HANDOFF)/tests/check_sdc.log 2>&1; then echo "make: check_sdc passed constraints that source the helper"; exit 1; fi
	@grep -q "^FAIL check_sdc: source" $(HANDOFF)/tests/check_sdc.log || { echo "make: check_sdc failed for another reason"; tail -20 $(HANDOFF)/tests/check_sdc.log; exit 1; }
	@grep "^FAIL" $(HANDOFF)/tests/check_sdc.log
	@echo "make: check_sdc refused the constraints that source the helper, as it should"
test-handoff-keepout:
	@mkdir -p $(HANDOFF)/tests
	klayout -b -r tests/cases/keepout_metal.py -rd output=$(HANDOFF)/tests/keepout_metal.gds -rd facts=$(HANDOFF)/tests/keepout_facts.txt
	@if klayout -b -r scripts/handoff/keepout_gds.py -rd source=$(HANDOFF)/tests/keepout_metal.gds -rd layout_facts=$(HANDOFF)/tests/keepout_facts.txt \
	    -rd target=$(HANDOFF)/tests/keepout.txt > $(HANDOFF)/tests/keepout.log 2>&1; then echo "make: keepout_gds passed Metal2 in the keep-out"; exit 1; fi
	@grep -q "^FAIL keepout_gds: Metal2" $(HANDOFF)/tests/keepout.log || { echo "make: keepout_gds failed for another reason"; cat $(HANDOFF)/tests/keepout.log; exit 1; }
	@grep "^FAIL" $(HANDOFF)/tests/keepout.log
	@echo "make: keepout_gds refused Metal2 in the keep-out and let TopMetal2 stand, as it should"
test-handoff: test-handoff-sdc test-handoff-keepout test-ir-report
