# Depth-from-defocus engine: build, test and sign-off entry points

THREADS ?= 4
LEVELS := dfd_slice dfd_selector dfd_top
PYTHON ?= python3

.PHONY: test test-model test-bench test-flow cases mutants early signoff clean

# Checks run on every landing
test: test-model test-bench test-flow

test-model:
	$(PYTHON) -m pytest -q tests

test-bench:
	@for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

cases:
	$(PYTHON) model/make_cases.py

include flow/flow.mk
