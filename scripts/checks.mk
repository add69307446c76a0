# PROJECT TESTS
# make test is what CI runs. Each step runs even when an earlier one fails.
TEST_PYTHON ?= /usr/bin/python3
SIGNOFF_CI_OUT ?= build/signoff-ci

.PHONY: test signoff-function model-tests

test:
	scripts/run_checks.sh signoff-function model-tests ci-flow

signoff-function:
	signoff run signoff/igloo_ifu.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_CI_OUT)

model-tests:
	$(TEST_PYTHON) -m pytest -q model
