# Verification targets

PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/cgeq.toml

.PHONY: model-tests cases-check function-checks

# Run the model's own tests
model-tests:
	@echo "verify: model tests"
	$(PYTHON) -m pytest -q model

# Check that the committed vectors match the model
cases-check:
	@echo "verify: vectors against the model"
	$(PYTHON) model/make_cases.py --check

# Run the bench, coverage and mutants through sign-off
function-checks:
	@echo "verify: lock, design, bench, coverage and mutants"
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function
