SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/skara_ttcm.toml

.PHONY: all model vectors test-model bench mutants function early check-floorplan signoff clean

all: bench

# reference model and vectors
model: test-model

vectors:
	$(PYTHON) model/gen_vectors.py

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

clean:
	rm -rf build/*
