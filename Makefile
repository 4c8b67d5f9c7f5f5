SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/skara_ttcm.toml
# every stage runs on a pinned thread count, so that a run repeats exactly
SIGNOFF_CORES := 8

.PHONY: all ci function-ci model vectors vectors-check test-model bench mutants function signoff signoff-run density own-checks notes notes-check notes-stale worst-paths clean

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mutants

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only function --out build/signoff/function

-include flow/flow.mk
-include scripts/checks.mk
include formal/formal.mk

# continuous integration: model, proofs, the GDS antenna check on its probes, bench with coverage and mutants,
# flow through global placement
CI_STEPS = test-model vectors-check proofs antenna-gds-probe function-ci flow-check

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else echo "ci step failed: $$step"; failed=$$((failed + 1)); break; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

function-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# sign-off: the layout from the committed files to GDS, the sign-off run in both modes,
# then the project's own checks on the final database and the run's extraction, and the hand-off views
SIGNOFF_OUT = build/signoff/skara_ttcm
SIGNOFF_ARGS ?=
OWN_CHECKS = scan-shift reset-sim final-checks em-check topmetal2-check antenna-gds spare-check pin-check
OWN_ENV = CHECKS_DESIGN=$(CURDIR)/build/flow/final.odb CHECKS_WORK=$(CURDIR)/build/checks/final FINAL_DB=$(CURDIR)/build/flow/final.odb

# The GDS antenna check's deck takes about as long as the sign-off run, so it starts beside it; the
# own check antenna-gds then reads its result.
signoff: final
	@status=0; mkdir -p build/checks; \
	$(MAKE) --no-print-directory antenna-gds $(OWN_ENV) > build/checks/antenna-gds-early.log 2>&1 & early=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	wait $$early || true; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory notes-check || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# The integration notes' port timing, density and antenna tables, written from the views and the sign-off
# run that made them. NOTES_RUN is the run that their captions name. A release sets it to its own run name
# here, runs make notes on its record build and commits the notes, so that the release run's check passes.
NOTES_RUN ?= signoff-edge-diodes
NOTES_VIEWS ?= $(VIEWS_DIR)
NOTES_DB ?= $(FLOW_WORK)/final.odb
NOTES_WORK ?= build/checks/notes
NOTES = $(PYTHON) scripts/integration_tables.py --run $(NOTES_RUN) --views $(NOTES_VIEWS) \
	--report $(SIGNOFF_OUT)/report.json --database $(NOTES_DB)

notes:
	$(NOTES) --write doc/integration.rst

notes-check:
	$(NOTES) --check doc/integration.rst

# the three worst setup paths at the slow corner and the worst hold path of the sign-off run, for its record
worst-paths:
	$(PYTHON) scripts/worst_paths.py $(SIGNOFF_OUT)

# the check must fail on a copy of the notes with one density figure changed
notes-stale:
	mkdir -p $(NOTES_WORK)
	awk '/table density:/ { inside = 1 } /end of generated table density/ { inside = 0 } \
		inside && !done && /^     - [0-9]+\.[0-9]+$$/ { sub(/[0-9.]+$$/, "99.99"); done = 1 } { print }' \
		doc/integration.rst > $(NOTES_WORK)/integration.rst
	@if cmp -s doc/integration.rst $(NOTES_WORK)/integration.rst; then echo "FAIL notes-stale: no density figure to change"; exit 1; fi
	@diff doc/integration.rst $(NOTES_WORK)/integration.rst || true
	@if $(NOTES) --check $(NOTES_WORK)/integration.rst; then echo "FAIL notes-stale: the check passed a stale table"; exit 1; fi
	@echo "notes-stale: the check failed on the changed figure, as it must"

# the kit's density rules and extra DRC decks on the final GDS, under the configuration that shares the
# block's settings and adds only those decks' (about half an hour); TM2.c, TopMetal2 density, stays
# open there as the chip's (signoff/pending, runs/fill.rst)
DENSITY_CONFIG := signoff/skara_ttcm_density.toml
DENSITY_OUT = build/signoff/skara_ttcm_density

density:
	signoff run $(DENSITY_CONFIG) -j $(SIGNOFF_CORES) --only drc --out $(DENSITY_OUT)

# An own check that fails stands only if signoff/pending lists it as own:NAME.
own-checks:
	@mkdir -p build/checks; passed=0; failed=0; open=0; \
	for check in $(OWN_CHECKS); do \
		log=build/checks/$$check.log; \
		if $(MAKE) --no-print-directory $$check $(OWN_ENV) > $$log 2>&1; then \
			echo "own check $$check: pass"; passed=$$((passed + 1)); continue; fi; \
		items=$$(sed -n 's/^FAIL \([a-z_]*\) .*/\1/p' $$log | sort -u); \
		[ -n "$$items" ] || items=$$check; \
		listed=1; \
		for item in $$items; do grep -q "^own:$$item " signoff/pending 2>/dev/null || listed=0; done; \
		if [ $$listed -eq 1 ]; then echo "own check $$check: open ($$items pending)"; open=$$((open + 1)); \
		else echo "own check $$check: FAIL (see $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/*
