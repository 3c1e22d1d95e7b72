# Seeded bench regression

REGRESSION := build/regression
REGRESSION_JOBS ?= 8
REGRESSION_SEEDS ?= 1 20
REGRESSION_SHORT_SEEDS := 1 3
REGRESSION_CASES := tests/cases/regression

# Every test over the seeds, on a pinned number of jobs
regression_env = REGRESSION_RUN="$(REGRESSION_RUN)" REGRESSION_JOBS=$(REGRESSION_JOBS) SEED_FIRST=$(word 1,$(1)) \
    SEED_LAST=$(word 2,$(1)) REGRESSION_OUT=$(REGRESSION)/$(2)-$(word 1,$(1))-$(word 2,$(1))

.PHONY: regression regression-short test-regression
regression:
	$(call regression_env,$(REGRESSION_SEEDS),2.1) RELEASE=2.1 DESIGN_JSON=design.json scripts/regression.sh

regression-short:
	$(call regression_env,$(REGRESSION_SHORT_SEEDS),2.1) RELEASE=2.1 DESIGN_JSON=design.json scripts/regression.sh

# Failure cases of the table: an unlisted failure, a listed run that passed, and a line that does not parse
test-regression:
	@mkdir -p $(REGRESSION)
	python3 scripts/regression_table.py --out $(REGRESSION_CASES)/runs --listed $(REGRESSION_CASES)/listed \
	    --release 1.0 --seeds 1 2 --tests alpha beta
	@for listed in unlisted stale malformed; do \
	    if python3 scripts/regression_table.py --out $(REGRESSION_CASES)/runs --listed $(REGRESSION_CASES)/$$listed \
	            --release 1.0 --seeds 1 2 --tests alpha beta > $(REGRESSION)/test-$$listed.log 2>&1; then \
	        cat $(REGRESSION)/test-$$listed.log; echo "make: the regression table passed the $$listed case"; exit 1; fi; \
	    tail -1 $(REGRESSION)/test-$$listed.log; \
	done
	@echo "make: the regression table failed each bad case, as it should"

# Long run outside the sign-off bench: a two-way update in the last slot of a frame that the filter shortens
BENCH_WINDOW := build/bench_window
WINDOW_EARLY := $(BENCH_WINDOW)/early
WINDOW_LINE := ^(  assign adjust_end = )smp_valid && smp_last_int && 
WINDOW_EARLY_LINE := \1!(smp_valid \&\& smp_last_int) \&\& 
WINDOW_FAILURE := check failed: steering of 0.0000 chip applied in frame 240

.PHONY: bench-window test-bench-window
bench-window:
	env DESIGN_JSON=design.json BENCH_OUT=$(BENCH_WINDOW)/run $(BENCH_WINDOW_RUN) "+test=window +seed=1"

# The same run on a copy of the RTL that takes the whole sample out of S at the start of the last slot
test-bench-window:
	@rm -rf $(WINDOW_EARLY) && mkdir -p $(WINDOW_EARLY)
	cp -r rtl $(WINDOW_EARLY)/
	sed -i -E 's/$(WINDOW_LINE)/$(WINDOW_EARLY_LINE)/' $(WINDOW_EARLY)/rtl/steer_offset.sv
	@! cmp -s rtl/steer_offset.sv $(WINDOW_EARLY)/rtl/steer_offset.sv || \
	    { echo "make: no adjust_end line to change in rtl/steer_offset.sv"; exit 1; }
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = [sys.argv[1] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
	    json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=1)' $(WINDOW_EARLY)
	@if env DESIGN_JSON=$(WINDOW_EARLY)/design.json BENCH_OUT=$(WINDOW_EARLY)/run $(BENCH_WINDOW_RUN) "+test=window +seed=1" \
	        > $(WINDOW_EARLY)/run.log 2>&1; then \
	    echo "make: the window run passed a design that takes the whole sample out of S too early"; exit 1; fi
	@grep -q "$(WINDOW_FAILURE)" $(WINDOW_EARLY)/run/*.log || \
	    { echo "make: the window run failed on the early step for another reason"; cat $(WINDOW_EARLY)/run.log; exit 1; }
	@grep -h "check failed" $(WINDOW_EARLY)/run/*.log
	@echo "make: the window run refused the design that takes the whole sample out of S too early, as it should"
