# Slack with the metal fill in the parasitics, a report beside sign-off

FILL_RC := build/fill_rc
FILL_RC_VARIANTS := nofill fill
FILL_RC_CORNERS := slow fast
FILL_RC_MODES := func shift bist capture
FILL_RC_RUNS := $(foreach variant,$(FILL_RC_VARIANTS),$(foreach corner,$(FILL_RC_CORNERS),$(foreach mode,$(FILL_RC_MODES),\
    $(FILL_RC)/timing/$(variant)_$(corner)_$(mode).log)))

.PHONY: fill-rc-report test-fill-rc-report

# Fill rectangles from the final GDS
$(FILL_RC)/fill_shapes.txt: $(HANDOFF_LAYOUT_SUMS) scripts/fill_rc/fill_shapes.py
	@mkdir -p $(FILL_RC)/logs
	klayout -b -r scripts/fill_rc/fill_shapes.py -rd source=$(HANDOFF_GDS) -rd target=$@ > $(FILL_RC)/logs/fill_shapes.log 2>&1 || \
	    { tail -5 $(FILL_RC)/logs/fill_shapes.log; exit 1; }
	@grep "^fill_shapes:" $(FILL_RC)/logs/fill_shapes.log

# Parasitics without and with the fill
$(FILL_RC)/nofill/helmsman_chip.spef: $(HANDOFF_LAYOUT_SUMS) scripts/fill_rc/extract.tcl flow/setup.tcl
	@mkdir -p $(FILL_RC)/logs
	FILL_RC_DEF=$(HANDOFF_DEF) FILL_RC_SHAPES= FILL_RC_OUT=$(@D) $(VIEW_RUN) scripts/fill_rc/extract.tcl \
	    > $(FILL_RC)/logs/extract_nofill.log 2>&1 || { tail -5 $(FILL_RC)/logs/extract_nofill.log; exit 1; }
	@grep "^fill_rc:" $(FILL_RC)/logs/extract_nofill.log
$(FILL_RC)/fill/helmsman_chip.spef: $(FILL_RC)/fill_shapes.txt scripts/fill_rc/extract.tcl flow/setup.tcl
	@mkdir -p $(FILL_RC)/logs
	FILL_RC_DEF=$(HANDOFF_DEF) FILL_RC_SHAPES=$< FILL_RC_OUT=$(@D) $(VIEW_RUN) scripts/fill_rc/extract.tcl \
	    > $(FILL_RC)/logs/extract_fill.log 2>&1 || { tail -5 $(FILL_RC)/logs/extract_fill.log; exit 1; }
	@grep "^fill_rc:" $(FILL_RC)/logs/extract_fill.log

# Worst slack of each mode at each corner, one session each
define fill_rc_timing
$(FILL_RC)/timing/$(1)_$(2)_$(3).log: $(FILL_RC)/$(1)/helmsman_chip.spef $(HANDOFF)/helmsman_$(3).sdc scripts/fill_rc/timing.tcl \
    scripts/handoff/corner.tcl
	@mkdir -p $$(dir $$@)
	FILL_RC_CORNER=$(2) FILL_RC_MODE=$(3) FILL_RC_DEF=$(HANDOFF_DEF) FILL_RC_SPEF=$(FILL_RC)/$(1)/helmsman_chip.$(2).spef \
	    FILL_RC_SDC=$(HANDOFF)/helmsman_$(3).sdc $(VIEW_RUN) scripts/fill_rc/timing.tcl > $$@.new 2>&1 || { tail -5 $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach variant,$(FILL_RC_VARIANTS),$(foreach corner,$(FILL_RC_CORNERS),$(foreach mode,$(FILL_RC_MODES),\
    $(eval $(call fill_rc_timing,$(variant),$(corner),$(mode))))))

# Table of the slack and capacitance with and without the fill, and the verdict on the slack with it
fill-rc-report: $(FILL_RC_RUNS) scripts/fill_rc/summary.py scripts/check_targets.py
	scripts/fill_rc/summary.py $(FILL_RC) $(FILL_RC)/summary.txt
	scripts/check_targets.py fill $(FILL_RC)/summary.txt

# The verdict must refuse a summary with one slack below zero
test-fill-rc-report: $(FILL_RC_RUNS) scripts/fill_rc/summary.py scripts/check_targets.py
	@rm -rf $(FILL_RC)/tests && mkdir -p $(FILL_RC)/tests
	scripts/fill_rc/summary.py $(FILL_RC) $(FILL_RC)/tests/summary.txt > $(FILL_RC)/tests/summary.log
	awk '$$1 == "func" && $$2 == "slow" && $$3 == "setup" { $$5 = "-0.0010" } { print }' $(FILL_RC)/tests/summary.txt \
	    > $(FILL_RC)/tests/summary_negative.txt
	@if scripts/check_targets.py fill $(FILL_RC)/tests/summary_negative.txt > $(FILL_RC)/tests/fill.log; then \
	    echo "make: check_targets passed a negative slack with the fill"; exit 1; fi
	@grep -q "^FAIL fill_slack func slow setup: -0.0010 ns" $(FILL_RC)/tests/fill.log && \
	    grep -q "^FAIL fill_slack: worst -0.0010 ns (func slow setup)" $(FILL_RC)/tests/fill.log && \
	    test $$(grep -c "^FAIL" $(FILL_RC)/tests/fill.log) -eq 2 || \
	    { echo "make: check_targets failed the fill summary for another reason"; cat $(FILL_RC)/tests/fill.log; exit 1; }
	@grep "^FAIL" $(FILL_RC)/tests/fill.log
	@echo "make: check_targets refused the negative slack with the fill, as it should"
