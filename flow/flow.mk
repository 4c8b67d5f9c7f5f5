FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/skara_ttcm/base

# sources from design.json, else every file in rtl/
FLOW_LISTED := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_PROJECT)/design.json"))["files"]))' 2>/dev/null)
FLOW_RTL ?= $(if $(FLOW_LISTED),$(addprefix $(FLOW_PROJECT)/,$(FLOW_LISTED)),$(sort $(wildcard $(FLOW_PROJECT)/rtl/*.v $(FLOW_PROJECT)/rtl/*.sv)))

# The thread count is pinned because placement results depend on it.
ORFS = cd $(FLOW_PROJECT) && $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=8 \
	VERILOG_FILES="$(FLOW_RTL)"

# A change of flow/config.mk reruns the flow from the floorplan, one of flow/synth.mk from synthesis.
FLOW_SYNTH_INPUTS = $(FLOW_RTL) $(wildcard $(FLOW_PROJECT)/constraints/*.sdc) $(FLOW_PROJECT)/flow/synth.mk
FLOW_FLOORPLAN_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,config.mk layer_rc.tcl outline.tcl scan_replace.tcl tracks.tcl routing_layers.tcl banks.tcl macros.tcl bands.tcl rows.tcl spares.tcl pdn.tcl)
FLOW_GLOBAL_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,scan_stitch.tcl pins.tcl pins_fixed.tcl pins_release.txt place_connect.tcl)
FLOW_PLACE_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,place_repair.tcl mirror.sh mirror.tcl)

# The stock stage reports are skipped from the tree on, since cts-report and grt-report give the figures.
FLOW_LATE = $(ORFS) SKIP_REPORT_METRICS=1
FLOW_CTS_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,cts.tcl clock_fanout.tcl clock_balance.tcl banks.tcl)
FLOW_GRT_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,route_layers.tcl route_diodes.tcl edge_diodes.tcl banks.tcl)
FLOW_ROUTE_INPUTS = $(FLOW_PROJECT)/flow/route.mk

# Route settings sit in their own file, so that a change there reruns routing alone.
FLOW_ROUTE = $(subst flow/config.mk,flow/route.mk,$(FLOW_LATE))

# Only the flow's do- targets are called, because its own targets follow file dates and
# would rerun every stage after a kept database has been touched.
# Stages follow the content of their inputs, not their dates: a fresh checkout dates every file
# anew, and a build folder kept from an earlier checkout is reused while nothing has changed.
# Each stage keeps a digest of its inputs beside its database, and a stage whose digest still
# matches is dated after its inputs before make compares dates.
flow_digest = $(shell cat $(1) 2>/dev/null | sha1sum | cut -c1-16)
FLOW_STAGE_INPUTS_synth = $(FLOW_SYNTH_INPUTS)
FLOW_STAGE_INPUTS_floorplan = $(FLOW_STAGE_INPUTS_synth) $(FLOW_FLOORPLAN_INPUTS)
FLOW_STAGE_INPUTS_global = $(FLOW_STAGE_INPUTS_floorplan) $(FLOW_GLOBAL_INPUTS)
FLOW_STAGE_INPUTS_placed = $(FLOW_STAGE_INPUTS_global) $(FLOW_PLACE_INPUTS)
FLOW_STAGE_INPUTS_cts = $(FLOW_STAGE_INPUTS_placed) $(FLOW_CTS_INPUTS)
FLOW_STAGE_INPUTS_grt = $(FLOW_STAGE_INPUTS_cts) $(FLOW_GRT_INPUTS)
FLOW_STAGE_INPUTS_routed = $(FLOW_STAGE_INPUTS_grt) $(FLOW_ROUTE_INPUTS)
FLOW_ECO_INPUTS = $(addprefix $(FLOW_PROJECT)/flow/,eco.tcl edge_diodes.tcl banks.tcl antenna_pins.tcl antenna_pins.txt)
FLOW_STAGE_INPUTS_eco = $(FLOW_STAGE_INPUTS_routed) $(FLOW_ECO_INPUTS)
FLOW_DECAP_INPUTS = $(FLOW_PROJECT)/flow/decap.tcl
FLOW_STAGE_INPUTS_decap = $(FLOW_STAGE_INPUTS_eco) $(FLOW_DECAP_INPUTS)
FLOW_FILL_INPUTS = $(FLOW_PROJECT)/flow/fill.py $(FLOW_PROJECT)/flow/critical_wires.tcl
FLOW_STAGE_INPUTS_final = $(FLOW_STAGE_INPUTS_decap) $(FLOW_FILL_INPUTS)
flow_current = $(filter $(call flow_digest,$(FLOW_STAGE_INPUTS_$(1))),$(shell cat $(FLOW_WORK)/$(1).digest 2>/dev/null))
flow_keep = $(if $(and $(wildcard $(FLOW_WORK)/$(1).odb),$(call flow_current,$(1))),$(shell touch $(FLOW_WORK)/$(1).odb))
flow_record = echo $(call flow_digest,$(FLOW_STAGE_INPUTS_$(1))) > $(FLOW_WORK)/$(1).digest
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/skara_ttcm/eco
FLOW_ECO_SPEF = $(FLOW_WORK)/eco_parasitics/parasitics
FLOW_FILL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/skara_ttcm/fill
$(foreach stage,synth floorplan global placed cts grt routed,$(call flow_keep,$(stage)))
# The ECO's extraction follows the routed database, and is kept by content like the stages.
$(if $(call flow_current,routed),$(shell touch -c $(FLOW_ECO_SPEF)/slow_1p08V_125C.spef))
$(foreach stage,eco decap final,$(call flow_keep,$(stage)))

.PHONY: synth floorplan global-place place cts grt route eco decap final layout-picture flow-check flow-report cts-report grt-report

synth: $(FLOW_WORK)/synth.odb
floorplan: $(FLOW_WORK)/floorplan.odb
global-place: $(FLOW_WORK)/global.odb
place: $(FLOW_WORK)/placed.odb
cts: $(FLOW_WORK)/cts.odb
grt: $(FLOW_WORK)/grt.odb
route: $(FLOW_WORK)/routed.odb
eco: $(FLOW_WORK)/eco.odb
decap: $(FLOW_WORK)/decap.odb
final: $(FLOW_WORK)/final.odb

$(FLOW_WORK)/synth.odb: $(FLOW_SYNTH_INPUTS)
	$(ORFS) clean_synth
	$(ORFS) synth
	ln -f $(FLOW_RESULTS)/1_synth.odb $@
	$(call flow_record,synth)

$(FLOW_WORK)/floorplan.odb: $(FLOW_WORK)/synth.odb $(FLOW_FLOORPLAN_INPUTS)
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	ln -f $(FLOW_RESULTS)/2_floorplan.odb $@
	$(call flow_record,floorplan)

# Global placement includes scan stitching and pin placement, and is where CI stops.
$(FLOW_WORK)/global.odb: $(FLOW_WORK)/floorplan.odb $(FLOW_GLOBAL_INPUTS)
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	ln -f $(FLOW_RESULTS)/3_3_place_gp.odb $@
	$(call flow_record,global)

# Cells are mirrored after setup repair in a process of their own, from a scratch folder of fixed
# name length and an emptied environment. In the repair's own session optimize_mirroring gave
# 15,393 or 15,394 mirrored cells from identical databases, and in a fresh one its result still
# followed the paths in the environment (runs/place-repeat.rst).
FLOW_MIRROR = $(FLOW_PROJECT)/flow/mirror.sh

$(FLOW_WORK)/placed.odb: $(FLOW_WORK)/global.odb $(FLOW_PLACE_INPUTS)
	rm -f $(addprefix $(FLOW_RESULTS)/,3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp
	$(FLOW_MIRROR) $(FLOW_RESULTS)/3_5_place_dp.odb $(FLOW_WORK)/mirror.log
	$(ORFS) do-3_place do-3_place.sdc
	ln -f $(FLOW_RESULTS)/3_place.odb $@
	$(call flow_record,placed)

$(FLOW_WORK)/cts.odb: $(FLOW_WORK)/placed.odb $(FLOW_CTS_INPUTS)
	$(ORFS) clean_cts
	$(FLOW_LATE) do-cts
	ln -f $(FLOW_RESULTS)/4_cts.odb $@
	$(call flow_record,cts)

$(FLOW_WORK)/grt.odb: $(FLOW_WORK)/cts.odb $(FLOW_GRT_INPUTS)
	$(ORFS) clean_route
	$(FLOW_LATE) POST_GLOBAL_ROUTE_TCL=$(FLOW_PROJECT)/flow/route_diodes.tcl do-grt
	ln -f $(FLOW_RESULTS)/5_1_grt.odb $@
	$(call flow_record,grt)

$(FLOW_WORK)/routed.odb: $(FLOW_WORK)/grt.odb $(FLOW_ROUTE_INPUTS)
	$(FLOW_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ln -f $(FLOW_RESULTS)/5_route.odb $@
	$(call flow_record,routed)

# ECO on the routed block against the sign-off extraction, in a flow variant of its own

$(FLOW_ECO_SPEF)/slow_1p08V_125C.spef: $(FLOW_WORK)/routed.odb
	signoff run $(FLOW_PROJECT)/signoff/skara_ttcm.toml -D flow=$(dir $(FLOW_RESULTS)) -D variant=base -D layout=5_route \
		-j 8 --only parasitics --out $(FLOW_WORK)/eco_parasitics
	test -s $@

$(FLOW_WORK)/eco.odb: $(FLOW_ECO_SPEF)/slow_1p08V_125C.spef $(FLOW_ECO_INPUTS)
	mkdir -p $(FLOW_ECO_RESULTS)
	cd $(FLOW_PROJECT) && ECO_START=$(FLOW_RESULTS)/5_route.odb ECO_RESULT=$(FLOW_ECO_RESULTS)/5_route.odb \
		ECO_SPEF_SLOW=$(FLOW_ECO_SPEF)/slow_1p08V_125C.spef ECO_SPEF_FAST=$(FLOW_ECO_SPEF)/fast_1p32V_m40C.spef \
		FLOW_SDC=$(FLOW_PROJECT)/constraints/flow.sdc PROJECT_FLOW=$(FLOW_PROJECT)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
		openroad -no_splash -exit flow/eco.tcl 2>&1 | tee $(FLOW_WORK)/eco.log; test $${PIPESTATUS[0]} -eq 0
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO_RESULTS)/5_route.sdc
	ln -f $(FLOW_ECO_RESULTS)/5_route.odb $@
	$(call flow_record,eco)

# Decap cells take the wide gaps in the rows and metal fill goes into the final GDS, both to meet
# the kit's density rules inside the block, since the chip can fill nothing under its abstract.
FLOW_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' $(FLOW_PROJECT)/flow/route.mk)
FLOW_FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_WORK)/decap.odb: $(FLOW_WORK)/eco.odb $(FLOW_DECAP_INPUTS)
	mkdir -p $(FLOW_FILL_RESULTS)
	cd $(FLOW_PROJECT) && DECAP_START=$(FLOW_ECO_RESULTS)/5_route.odb DECAP_RESULT=$(FLOW_FILL_RESULTS)/5_route.odb \
		FILL_CELLS="$(FLOW_FILL_CELLS)" openroad -no_splash -threads 1 -exit flow/decap.tcl 2>&1 | tee $(FLOW_WORK)/decap.log; \
		test $${PIPESTATUS[0]} -eq 0
	cp $(FLOW_ECO_RESULTS)/5_route.sdc $(FLOW_FILL_RESULTS)/5_route.sdc
	ln -f $(FLOW_FILL_RESULTS)/5_route.odb $@
	$(call flow_record,decap)

$(FLOW_WORK)/final.odb: $(FLOW_WORK)/decap.odb $(FLOW_FILL_INPUTS)
	$(FLOW_ROUTE) FLOW_VARIANT=fill clean_finish
	$(FLOW_ROUTE) FLOW_VARIANT=fill do-finish do-gds
	mv $(FLOW_FILL_RESULTS)/6_final.gds $(FLOW_FILL_RESULTS)/6_final_unfilled.gds
	cd $(FLOW_PROJECT) && CRITICAL_DB=$(FLOW_FILL_RESULTS)/6_final.odb CRITICAL_SPEF=$(FLOW_ECO_SPEF)/slow_1p08V_125C.spef \
		CRITICAL_MARGIN=0.4 CRITICAL_WIRES=$(FLOW_WORK)/critical_wires.txt FLOW_SDC=$(FLOW_PROJECT)/constraints/flow.sdc \
		PROJECT_FLOW=$(FLOW_PROJECT)/flow openroad -no_splash -threads 4 -exit flow/critical_wires.tcl 2>&1 | tee $(FLOW_WORK)/critical_wires.log; \
		test $${PIPESTATUS[0]} -eq 0
	cd $(FLOW_PROJECT) && $(FLOW_FILL_PYTHON) flow/fill.py $(FLOW_FILL_RESULTS)/6_final_unfilled.gds $(FLOW_FILL_RESULTS)/6_final.gds \
		$(FLOW_WORK)/fill.json 8 $(FLOW_WORK)/critical_wires.txt 2>&1 | tee $(FLOW_WORK)/fill.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(FLOW_FILL_RESULTS)/6_final.gds
	ln -f $(FLOW_FILL_RESULTS)/6_final.odb $@
	$(call flow_record,final)

# bound on the fill's coupling: the GDS fill joined to VSS in a copy of the final database,
# then extracted and timed by the sign-off (runs/fill.rst)
FLOW_GROUNDED_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/skara_ttcm/grounded

.PHONY: fill-bound
fill-bound: $(FLOW_WORK)/final.odb
	mkdir -p $(FLOW_GROUNDED_RESULTS)
	cd $(FLOW_PROJECT) && $(FLOW_FILL_PYTHON) scripts/fill_boxes.py $(FLOW_FILL_RESULTS)/6_final.gds $(FLOW_WORK)/fill_boxes.txt
	cd $(FLOW_PROJECT) && FILL_DB=$< FILL_BOXES=$(FLOW_WORK)/fill_boxes.txt FILL_GROUNDED_DB=$(FLOW_GROUNDED_RESULTS)/6_final.odb \
		openroad -no_splash -threads 1 -exit scripts/fill_grounded.tcl
	cd $(FLOW_PROJECT) && signoff run signoff/skara_ttcm.toml -j 8 -D variant=grounded --only parasitics,slack \
		--out $(FLOW_PROJECT)/build/signoff/fill-bound

# slow-corner setup after placement, and the layout picture
flow-report: $(FLOW_WORK)/placed.odb
	cd $(FLOW_PROJECT) && PLACED_DB=$< TIMING_SDC=constraints/func.sdc TIMING_REPORT=$(FLOW_WORK)/placed_timing.rpt \
		openroad -no_splash -exit flow/report_timing.tcl
	cd $(FLOW_PROJECT) && PLACED_DB=$< PICTURE_SCALE=4.0 PICTURE_MVG=$(FLOW_WORK)/placed.mvg \
		openroad -no_splash -exit flow/picture.tcl
	mkdir -p $(FLOW_PROJECT)/doc/figures
	magick mvg:$(FLOW_WORK)/placed.mvg -colors 16 +dither $(FLOW_PROJECT)/doc/figures/placed.png

# functional timing, clock and area figures after the tree and after global routing, at both corners
FLOW_STAGE_REPORT = cd $(FLOW_PROJECT) && for corner in slow fast; do \
	STAGE_CORNER=$$corner TIMING_SDC=constraints/func.sdc openroad -no_splash -exit flow/stage_report.tcl || exit 1; done

cts-report: $(FLOW_WORK)/cts.odb
	export STAGE_DB=$< STAGE_REPORT_DIR=$(FLOW_WORK) STAGE_NAME=cts; $(FLOW_STAGE_REPORT)

grt-report: $(FLOW_WORK)/grt.odb
	export STAGE_DB=$< STAGE_REPORT_DIR=$(FLOW_WORK) STAGE_NAME=grt ROUTE_AGAIN=1 PROJECT_FLOW=$(FLOW_PROJECT)/flow; $(FLOW_STAGE_REPORT)
	rm -f $(FLOW_WORK)/congestion.mvg
	cd $(FLOW_PROJECT) && GRT_DB=$< PROJECT_FLOW=$(FLOW_PROJECT)/flow PICTURE_SCALE=4.0 PICTURE_MVG=$(FLOW_WORK)/congestion.mvg \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/congestion_picture.tcl
	test -s $(FLOW_WORK)/congestion.mvg
	magick mvg:$(FLOW_WORK)/congestion.mvg -colors 16 +dither $(FLOW_PROJECT)/doc/figures/congestion.png

# Placement gate for CI, on the globally placed database. The supply and macro checks run
# with the first constraints only, since they do not depend on them.
FLOW_EARLY ?= $(FLOW_PROJECT)/build/early

flow-check: $(FLOW_WORK)/global.odb
	cd $(FLOW_PROJECT) && physical=1; for sdc in func shift flow; do \
		PLACED_DB=$< PLACED_STAGE=global CHECK_PHYSICAL=$$physical CHECK_SDC=constraints/$$sdc.sdc \
			openroad -no_splash -exit flow/check_constraints.tcl || exit 1; physical=0; \
	done
	cd $(FLOW_PROJECT) && FLOORPLAN_DB=$(FLOW_WORK)/floorplan.odb PLACED_DB=$< PLACED_STAGE=global \
		openroad -no_splash -exit scripts/check_floorplan.tcl
	cd $(FLOW_PROJECT) && signoff run signoff/skara_ttcm.toml -j 8 --early $< --out $(FLOW_EARLY)

# picture of the final GDS, Metal2 to TopMetal1
layout-picture: $(FLOW_WORK)/final.odb
	mkdir -p $(FLOW_WORK)/picture $(FLOW_PROJECT)/doc/figures
	cd $(FLOW_PROJECT) && klayout -zz -r flow/layout_picture.py -rd gds=$(FLOW_FILL_RESULTS)/6_final_unfilled.gds \
		-rd png=$(FLOW_WORK)/picture/routed.png -rd width=2400
	magick $(FLOW_WORK)/picture/routed.png -resize 1600x -colors 32 $(FLOW_PROJECT)/doc/figures/routed.png

# Hand-off views for the chip's top level, from the final layout and the sign-off run's extraction:
# GDS, LEF abstract, netlist, a Liberty model and the SPEF at each corner, and the constraints of
# both modes with their figures resolved. Each corner's model is written in a session of its own,
# because with several corners loaded the fast model takes the slow corner's clock-to-output delays.
VIEWS_DIR = $(FLOW_PROJECT)/build/views
VIEWS_LOGS = $(FLOW_WORK)/views_logs
VIEWS_SPEF ?= $(FLOW_PROJECT)/build/signoff/skara_ttcm/parasitics
VIEWS_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
VIEWS_SESSION = VIEWS_DB=$(FLOW_WORK)/final.odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_LOGS) openroad -no_splash -threads 4 -exit flow/views.tcl

.PHONY: views
views: $(FLOW_WORK)/final.odb
	@for corner in $(VIEWS_CORNERS); do test -s $(VIEWS_SPEF)/$$corner.spef || \
		{ echo "FAIL no extraction $(VIEWS_SPEF)/$$corner.spef: run the sign-off run first"; exit 1; }; done
	rm -rf $(VIEWS_DIR) $(VIEWS_LOGS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	cd $(FLOW_PROJECT) && for corner in $(VIEWS_CORNERS); do \
		write=lib; if [ $$corner = slow_1p08V_125C ]; then write="lib lef sdc"; fi; \
		VIEWS_CORNER=$$corner VIEWS_SPEF=$(VIEWS_SPEF)/$$corner.spef VIEWS_SDC=constraints/func.sdc VIEWS_WRITE="$$write" \
			$(VIEWS_SESSION) > $(VIEWS_LOGS)/$$corner.log 2>&1 || { tail -20 $(VIEWS_LOGS)/$$corner.log; exit 1; }; \
		grep "^worst slack" $(VIEWS_LOGS)/$$corner.log | sed "s/^/$$corner: /"; \
	done
	cd $(FLOW_PROJECT) && VIEWS_CORNER=slow_1p08V_125C VIEWS_SPEF=$(VIEWS_SPEF)/slow_1p08V_125C.spef VIEWS_SDC=constraints/shift.sdc \
		VIEWS_WRITE=sdc $(VIEWS_SESSION) > $(VIEWS_LOGS)/shift.log 2>&1 || { tail -20 $(VIEWS_LOGS)/shift.log; exit 1; }
	python3 $(FLOW_PROJECT)/scripts/lef_antenna.py $(VIEWS_DIR)/skara_ttcm.lef $(VIEWS_LOGS)/skara_ttcm.port_pins \
		$(VIEWS_LOGS)/skara_ttcm.port_metal $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
	cp $(FLOW_FILL_RESULTS)/6_final.gds $(VIEWS_DIR)/skara_ttcm.gds
	cp $(FLOW_FILL_RESULTS)/6_final.v $(VIEWS_DIR)/skara_ttcm.v
	for corner in $(VIEWS_CORNERS); do cp $(VIEWS_SPEF)/$$corner.spef $(VIEWS_DIR)/skara_ttcm_$$corner.spef; done
	python3 $(FLOW_PROJECT)/scripts/views_check.py $(VIEWS_DIR) $(VIEWS_CORNERS)

# metal-only ECO on a copy of the final layout
include $(FLOW_PROJECT)/flow/eco_metal.mk
