# Seeded bench regression of release 1.0 and of release 1.1's patched copy

REGRESSION := build/regression
REGRESSION_JOBS ?= 8
REGRESSION_SEEDS ?= 1 20
REGRESSION_SHORT_SEEDS := 1 3
REGRESSION_CASES := tests/cases/regression

# Each release over the seeds, on a pinned number of jobs
regression_env = REGRESSION_RUN="$(REGRESSION_RUN)" REGRESSION_JOBS=$(REGRESSION_JOBS) SEED_FIRST=$(word 1,$(1)) \
    SEED_LAST=$(word 2,$(1)) REGRESSION_OUT=$(REGRESSION)/$(2)-$(word 1,$(1))-$(word 2,$(1))

.PHONY: regression regression-short regression-1.0 regression-1.1 regression-short-1.0 regression-short-1.1 test-regression
regression: regression-1.0 regression-1.1
regression-short: regression-short-1.0 regression-short-1.1

regression-1.0:
	$(call regression_env,$(REGRESSION_SEEDS),1.0) RELEASE=1.0 DESIGN_JSON=design.json scripts/regression.sh

regression-1.1: $(ECO1_SRC)/applied
	$(call regression_env,$(REGRESSION_SEEDS),1.1) RELEASE=1.1 DESIGN_JSON=design_eco1.json scripts/regression.sh

regression-short-1.0:
	$(call regression_env,$(REGRESSION_SHORT_SEEDS),1.0) RELEASE=1.0 DESIGN_JSON=design.json scripts/regression.sh

regression-short-1.1: $(ECO1_SRC)/applied
	$(call regression_env,$(REGRESSION_SHORT_SEEDS),1.1) RELEASE=1.1 DESIGN_JSON=design_eco1.json scripts/regression.sh

# Failure cases of the table: an unlisted failure, a listed run that passed, and a line that does not parse
test-regression:
	@mkdir -p $(REGRESSION)
	python3 scripts/regression_table.py --out $(REGRESSION_CASES)/runs --pending $(REGRESSION_CASES)/listed \
	    --release 1.0 --seeds 1 2 --tests alpha beta
	@for pending in unlisted stale malformed; do \
	    if python3 scripts/regression_table.py --out $(REGRESSION_CASES)/runs --pending $(REGRESSION_CASES)/$$pending \
	            --release 1.0 --seeds 1 2 --tests alpha beta > $(REGRESSION)/test-$$pending.log 2>&1; then \
	        cat $(REGRESSION)/test-$$pending.log; echo "make: the regression table passed the $$pending case"; exit 1; fi; \
	    tail -1 $(REGRESSION)/test-$$pending.log; \
	done
	@echo "make: the regression table failed each bad case, as it should"
