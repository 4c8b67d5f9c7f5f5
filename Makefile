SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/skara_ttcm.toml

.PHONY: all ci function-ci model vectors vectors-check test-model bench mutants function clean

all: bench

# reference model and vectors
model: test-model

vectors:
	$(PYTHON) model/gen_vectors.py

vectors-check:
	$(PYTHON) model/gen_vectors.py --check

test-model:
	$(PYTHON) model/test_model.py

# testbench and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

function:
	signoff run $(SIGNOFF_CONFIG) --only function --out build/signoff/function

-include flow/flow.mk
-include scripts/checks.mk

# continuous integration: model, bench with coverage and mutants, flow through placement
CI_STEPS = test-model vectors-check function-ci flow-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else echo "ci step failed: $$step"; failed=$$((failed + 1)); break; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

function-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

clean:
	rm -rf build/*
