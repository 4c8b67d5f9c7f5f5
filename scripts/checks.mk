CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DESIGN ?= $(CHECKS_PROJECT)/build/flow/placed.odb
CHECKS_WORK ?= $(CHECKS_PROJECT)/build/checks

.PHONY: scan-shift reset-sim netlist-checks

# scan flush and four-state reset on a database or netlist: make scan-shift CHECKS_DESIGN=path
scan-shift:
	python3 $(CHECKS_PROJECT)/scripts/scan_shift.py $(CHECKS_DESIGN) --work $(CHECKS_WORK)/scan_shift

reset-sim:
	python3 $(CHECKS_PROJECT)/scripts/reset_sim.py $(CHECKS_DESIGN) --work $(CHECKS_WORK)/reset_sim

netlist-checks: reset-sim scan-shift
