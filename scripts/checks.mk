CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DESIGN ?= $(CHECKS_PROJECT)/build/flow/placed.odb
CHECKS_WORK ?= $(CHECKS_PROJECT)/build/checks

.PHONY: scan-shift reset-sim netlist-checks final-checks em-check topmetal2-check

# scan flush and four-state reset on a database or netlist: make scan-shift CHECKS_DESIGN=path
scan-shift:
	python3 $(CHECKS_PROJECT)/scripts/scan_shift.py $(CHECKS_DESIGN) --work $(CHECKS_WORK)/scan_shift

reset-sim:
	python3 $(CHECKS_PROJECT)/scripts/reset_sim.py $(CHECKS_DESIGN) --work $(CHECKS_WORK)/reset_sim

netlist-checks: reset-sim scan-shift

# final database: clock skew at both corners, utilization, pin sides, cell count
FINAL_DB ?= $(CHECKS_PROJECT)/build/flow/final.odb
FINAL_SPEF_SLOW ?= $(CHECKS_PROJECT)/build/signoff/skara_ttcm/parasitics/slow_1p08V_125C.spef
FINAL_SPEF_FAST ?= $(CHECKS_PROJECT)/build/signoff/skara_ttcm/parasitics/fast_1p32V_m40C.spef

final-checks:
	cd $(CHECKS_PROJECT) && FINAL_DB=$(abspath $(FINAL_DB)) FINAL_SPEF_SLOW=$(abspath $(FINAL_SPEF_SLOW)) \
		FINAL_SPEF_FAST=$(abspath $(FINAL_SPEF_FAST)) openroad -no_splash -exit scripts/final_checks.tcl

# current density of the supply grid from the sign-off IR run, with widths from EM_DB or else from that run's layout/final.odb
EM_IR ?= $(CHECKS_PROJECT)/build/signoff/skara_ttcm/ir
EM_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
EM_DB ?=

em-check:
	python3 $(CHECKS_PROJECT)/scripts/em_check.py $(abspath $(EM_IR)) --lef $(EM_LEF) $(if $(EM_DB),--db $(abspath $(EM_DB)))

# nothing of the block on TopVia2 or TopMetal2, which belong to the chip
FINAL_GDS ?= $(CHECKS_PROJECT)/build/flow/results/ihp-sg13g2/skara_ttcm/fill/6_final.gds

topmetal2-check:
	$(or $(PYTHON_EXE),python3) $(CHECKS_PROJECT)/scripts/topmetal2_check.py $(abspath $(FINAL_GDS))
