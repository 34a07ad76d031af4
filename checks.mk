# Checks: bench, sign-off runs and the landing test

SIGNOFF_CONFIG := signoff/wpe.toml
PLACED_DEF := build/flow/3_place.def

.PHONY: model-test bench signoff-function signoff-early ci

model-test:
	python3 -m unittest discover -s model

# Bench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed layout, both modes
signoff-early: flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# The landing test: every step runs, and the summary line counts them
ci:
	@scripts/ci_steps.sh
