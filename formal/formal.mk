PYTHON ?= python3

.PHONY: proofs

# the sby tasks run at most four at a time, whatever the -j of make
proofs:
	$(PYTHON) formal/generate.py
	$(PYTHON) formal/run.py
