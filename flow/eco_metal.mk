# Metal-only ECO on a copy of the final layout, in a build folder of its own (specification,
# Metal-only ECO). ECO_CHANGE names a folder with the change list (changes.tcl), the changed RTL
# and its design.json. The drill of runs/eco-drill.rst is eco/drill:
#
#     make eco-signoff ECO_CHANGE=eco/drill
#
# copies the final database, its spare list and GDS, synthesizes the changed RTL, makes the
# change, writes the GDS and its fill again, and signs the result off under
# signoff/skara_ttcm_eco.toml with its own output folder.

ECO_CHANGE ?= eco/drill
# threads of the sign-off run; the change itself and its routing run on 8
ECO_CORES ?= 8
ECO_WORK ?= $(FLOW_PROJECT)/build/eco-$(notdir $(ECO_CHANGE))
ECO_FLOW = $(ECO_WORK)/flow
ECO_BASE = $(ECO_WORK)/base
ECO_RESULTS = $(ECO_FLOW)/results/ihp-sg13g2/skara_ttcm/eco
ECO_RTL = $(addprefix $(FLOW_PROJECT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_PROJECT)/$(ECO_CHANGE)/design.json"))["files"]))' 2>/dev/null))
ECO_ORFS = $(subst WORK_HOME=$(FLOW_WORK),WORK_HOME=$(ECO_FLOW),$(FLOW_ROUTE))
ECO_SIGNOFF = signoff run $(FLOW_PROJECT)/signoff/skara_ttcm_eco.toml -j $(ECO_CORES) -D flow=$(ECO_FLOW)/results/ihp-sg13g2/skara_ttcm \
	-D variant=eco -D layout=6_final -D base=$(ECO_BASE) -D design=$(ECO_CHANGE)/design.json

.PHONY: eco-base eco-synth eco-metal eco-signoff eco-xor

# the released layout, copied once
eco-base: $(FLOW_WORK)/final.odb
	rm -rf $(ECO_BASE) $(ECO_RESULTS)
	mkdir -p $(ECO_BASE) $(ECO_RESULTS)
	cp $(FLOW_FILL_RESULTS)/6_final.odb $(ECO_BASE)/final.odb
	cp $(FLOW_FILL_RESULTS)/6_final.sdc $(ECO_BASE)/final.sdc
	cp $(FLOW_FILL_RESULTS)/6_final.gds $(ECO_BASE)/final.gds
	cp $(FLOW_RESULTS)/spares.txt $(ECO_BASE)/spares.txt
	sha1sum $(ECO_BASE)/final.odb $(ECO_BASE)/final.gds | tee $(ECO_BASE)/sha1.txt

# the changed RTL, synthesized as the release was, for the equivalence check
eco-synth:
	test -n "$(ECO_RTL)"
	cd $(FLOW_PROJECT) && $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk WORK_HOME=$(ECO_FLOW) clean_synth
	cd $(FLOW_PROJECT) && $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_PROJECT)/flow/config.mk \
		WORK_HOME=$(ECO_FLOW) NUM_CORES=8 VERILOG_FILES="$(ECO_RTL)" synth

# change, route, final report and GDS, extraction, then the fill on the new wiring
eco-metal:
	test -s $(ECO_BASE)/final.odb
	cd $(FLOW_PROJECT) && ECO_BASE=$(ECO_BASE)/final.odb ECO_CHANGES=$(FLOW_PROJECT)/$(ECO_CHANGE)/changes.tcl \
		ECO_SPARES=$(ECO_BASE)/spares.txt ECO_RESULT=$(ECO_RESULTS)/6_1_fill.odb PROJECT_FLOW=$(FLOW_PROJECT)/flow \
		MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
		openroad -no_splash -exit flow/eco_metal.tcl 2>&1 | tee $(ECO_WORK)/eco_metal.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ECO_BASE)/final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	mv $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final_unfilled.gds
	$(ECO_SIGNOFF) --only parasitics --out $(ECO_WORK)/parasitics
	cd $(FLOW_PROJECT) && CRITICAL_DB=$(ECO_RESULTS)/6_final.odb CRITICAL_SPEF=$(ECO_WORK)/parasitics/parasitics/slow_1p08V_125C.spef \
		CRITICAL_MARGIN=0.4 CRITICAL_WIRES=$(ECO_WORK)/critical_wires.txt FLOW_SDC=$(FLOW_PROJECT)/constraints/flow.sdc \
		PROJECT_FLOW=$(FLOW_PROJECT)/flow openroad -no_splash -threads 4 -exit flow/critical_wires.tcl 2>&1 | tee $(ECO_WORK)/critical_wires.log; \
		test $${PIPESTATUS[0]} -eq 0
	cd $(FLOW_PROJECT) && $(FLOW_FILL_PYTHON) flow/fill.py $(ECO_RESULTS)/6_final_unfilled.gds $(ECO_RESULTS)/6_final.gds \
		$(ECO_WORK)/fill.json 8 $(ECO_WORK)/critical_wires.txt 2>&1 | tee $(ECO_WORK)/fill.log; test $${PIPESTATUS[0]} -eq 0
	test -s $(ECO_RESULTS)/6_final.gds

# every layer below Metal1, Cont included, equal in the base and the changed GDS
eco-xor:
	$(FLOW_FILL_PYTHON) $(FLOW_PROJECT)/scripts/gds_xor.py $(ECO_BASE)/final.gds $(ECO_RESULTS)/6_final.gds

# sign-off of the change: its own configuration and output folder, then the base layers and the spare cells
eco-signoff: eco-base eco-synth eco-metal
	@status=0; \
	$(ECO_SIGNOFF) --only placement,routing,antenna,drc,lvs,parasitics,slack,electrical,clocks,structure,equiv,rtl,frozen \
		--out $(FLOW_PROJECT)/build/signoff/eco-$(notdir $(ECO_CHANGE)) || status=1; \
	$(MAKE) --no-print-directory eco-xor || status=1; \
	$(MAKE) --no-print-directory spare-check FINAL_DB=$(ECO_RESULTS)/6_final.odb SPARE_LIST=$(ECO_BASE)/spares.txt \
		SPARE_USED=$(ECO_RESULTS)/6_1_fill.odb.used CHECKS_WORK=$(ECO_WORK)/checks || status=1; \
	exit $$status
