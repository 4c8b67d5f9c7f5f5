CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DESIGN ?= $(CHECKS_PROJECT)/build/flow/placed.odb
CHECKS_WORK ?= $(CHECKS_PROJECT)/build/checks

.PHONY: scan-shift reset-sim netlist-checks final-checks em-check topmetal2-check antenna-gds antenna-gds-probe spare-check spare-check-faults spare-chain-fault pin-table pin-check ring-timing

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

# Antenna ratios on the final GDS with the metal and the gates inside the banks, under a copy of the
# kit's antenna deck in which a diode or driver protects only the metal that joins it (scripts/antenna_gds.py).
# The deck's result is kept with the GDS's SHA-1, so make signoff starts it beside the sign-off run.
ANTENNA_THREADS = 4

antenna-gds:
	$(or $(PYTHON_EXE),python3) $(CHECKS_PROJECT)/scripts/antenna_gds.py $(abspath $(FINAL_GDS)) \
		--work $(CHECKS_WORK)/antenna_gds --threads $(ANTENNA_THREADS)

# the same check on small layouts of its own, one of which must fail
antenna-gds-probe:
	$(or $(PYTHON_EXE),python3) $(CHECKS_PROJECT)/scripts/antenna_gds.py --probe \
		--work $(CHECKS_WORK)/antenna_gds_probe --threads $(ANTENNA_THREADS)

# spare cells against the list that flow/spares.tcl wrote; SPARE_USED names the cells taken by an ECO,
# comma-separated or in a file of one name a line (the .used file of flow/eco_metal.tcl)
SPARE_LIST ?= $(CHECKS_PROJECT)/build/flow/results/ihp-sg13g2/skara_ttcm/base/spares.txt
SPARE_USED ?=
SPARE_USED_ARGUMENT = $(if $(wildcard $(SPARE_USED)),$(abspath $(SPARE_USED)),$(SPARE_USED))
SPARE_CHECK = python3 $(CHECKS_PROJECT)/scripts/spare_check.py --list $(abspath $(SPARE_LIST)) \
	$(if $(SPARE_USED),$(if $(wildcard $(SPARE_USED)),--used-file,--used) $(SPARE_USED_ARGUMENT))

spare-check:
	$(SPARE_CHECK) $(abspath $(FINAL_DB)) --work $(CHECKS_WORK)/spare_check

# the check on FINAL_DB as it is, which must pass, and on two bad copies, which must fail
spare-check-faults:
	@work=$(CHECKS_WORK)/spare_faults; rm -rf $$work; mkdir -p $$work; \
	if ! SPARE_DB=$(abspath $(FINAL_DB)) SPARE_WORK=$$work SPARE_USED=$(SPARE_USED_ARGUMENT) openroad -no_init -no_splash -exit -threads 4 \
		$(CHECKS_PROJECT)/scripts/spare_faults.tcl > $$work/faults.log 2>&1 || [ ! -f $$work/missing.odb ]; then \
		echo "spare faults: no bad copies written (see $$work/faults.log)"; exit 1; fi; \
	status=0; \
	for case in unchanged missing rewired; do \
		database=$$work/$$case.odb; expect=fails; \
		if [ $$case = unchanged ]; then database=$(abspath $(FINAL_DB)); expect=passes; fi; \
		if $(SPARE_CHECK) $$database --work $$work/$$case > $$work/$$case.log 2>&1; then result=passes; else result=fails; fi; \
		items=$$(sed -n 's/^FAIL \([a-z_]*\) .*/\1/p' $$work/$$case.log | sort -u | paste -sd, -); \
		change=$$(sed -n "s/^$$case: //p" $$work/faults.log); \
		if [ $$result = $$expect ]; then verdict="as expected"; else verdict=WRONG; status=1; fi; \
		echo "spare fault $$case: $${change:-database as built}, check $$result$${items:+ ($$items)}, $$verdict"; \
	done; \
	exit $$status

# scripts/check_floorplan.tcl on a copy of the global placement with a spare flop put into scan chain 0: must fail
spare-chain-fault:
	@work=$(CHECKS_WORK)/chain_fault; rm -rf $$work; mkdir -p $$work; \
	CHAIN_FAULT_DB=$(CHECKS_PROJECT)/build/flow/global.odb CHAIN_FAULT_OUT=$$work/global.odb \
		openroad -no_splash -exit $(CHECKS_PROJECT)/scripts/spare_chain_fault.tcl > $$work/fault.log 2>&1 && test -s $$work/global.odb || \
		{ echo "spare chain fault: no bad copy written (see $$work/fault.log)"; exit 1; }; \
	if FLOORPLAN_DB=$(CHECKS_PROJECT)/build/flow/floorplan.odb PLACED_DB=$$work/global.odb PLACED_STAGE=global \
		openroad -no_splash -exit $(CHECKS_PROJECT)/scripts/check_floorplan.tcl > $$work/check.log 2>&1; then \
		echo "spare chain fault: check_floorplan passed a chain through a spare flop"; exit 1; fi; \
	grep -q "^FAIL chain 0 reaches spare flop" $$work/check.log || { echo "spare chain fault: failed for another reason (see $$work/check.log)"; exit 1; }; \
	grep "^FAIL chain 0 reaches" $$work/check.log; echo "spare chain fault: the check failed, as it must"

# the pin table of flow/pins_fixed.tcl, from a layout: make pin-table PIN_SOURCE_DB=path PIN_SOURCE="what it is"
PIN_SOURCE_DB ?= $(CHECKS_PROJECT)/build/flow/global.odb
PIN_SOURCE ?= $(PIN_SOURCE_DB)
pin-table:
	PIN_TABLE_DB=$(abspath $(PIN_SOURCE_DB)) PIN_TABLE_OUT=$(CHECKS_PROJECT)/flow/pins_release.txt PIN_TABLE_SOURCE="$(PIN_SOURCE)" \
		openroad -no_splash -exit $(CHECKS_PROJECT)/scripts/pin_table.tcl

# every signal pin of the final database where flow/pins_release.txt has it (own check pins)
pin-check:
	@mkdir -p $(CHECKS_WORK); \
	PIN_TABLE_DB=$(abspath $(FINAL_DB)) PIN_TABLE_OUT=$(CHECKS_WORK)/pins_final.txt PIN_TABLE_SOURCE="$(abspath $(FINAL_DB))" \
		openroad -no_splash -exit $(CHECKS_PROJECT)/scripts/pin_table.tcl > $(CHECKS_WORK)/pin_table.log 2>&1 && test -s $(CHECKS_WORK)/pins_final.txt || \
		{ echo "FAIL pins the pin table of $(FINAL_DB) was not written (see $(CHECKS_WORK)/pin_table.log)"; exit 1; }; \
	grep -v '^#' $(CHECKS_PROJECT)/flow/pins_release.txt > $(CHECKS_WORK)/pins_expected.txt; \
	grep -v '^#' $(CHECKS_WORK)/pins_final.txt > $(CHECKS_WORK)/pins_found.txt; \
	if diff $(CHECKS_WORK)/pins_expected.txt $(CHECKS_WORK)/pins_found.txt > $(CHECKS_WORK)/pins.diff; then \
		echo "PASS pins $$(wc -l < $(CHECKS_WORK)/pins_expected.txt) signal pins as in flow/pins_release.txt"; \
	else \
		echo "FAIL pins $$(grep -c '^>' $(CHECKS_WORK)/pins.diff) signal pins differ from flow/pins_release.txt, first:"; \
		grep -m 2 '^[<>]' $(CHECKS_WORK)/pins.diff; exit 1; fi

# measurement of the ring crossings' reset and count delays in a unit bench (judges nothing)
ring-timing:
	mkdir -p build/ring_timing
	iverilog -g2012 -o build/ring_timing/ring_timing tb/unit/ring_timing_tb.v rtl/ttcm_sync.v rtl/ttcm_reset_sync.v rtl/ttcm_ring.v rtl/ttcm_config.v
	vvp -n build/ring_timing/ring_timing | grep '^ring timing'
