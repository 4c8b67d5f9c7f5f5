PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = skara_ttcm
export DESIGN_NICKNAME = skara_ttcm
export PLATFORM = ihp-sg13g2

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v) $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
# Synthesis maps against the slow corner, where setup is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

include $(PROJECT_DIR)/flow/synth.mk

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export PROJECT_FLOW = $(PROJECT_DIR)/flow
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/bands.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
# channel between neighbouring banks, opening at the centre of each bank row for the
# symbol and byte pins, and keep-out beside a bank in um, pin-side band in rows
export BANK_CHANNEL = 9.60
export BANK_OPENING = 96.00
export BANK_KEEPOUT = 4.80
export BANK_BAND_ROWS = 4
# Rows keep this far from a bank's edge in um. A row that abuts the bank puts its Metal1 rail,
# and the rails of its cells, 0.22 um into the bank's own Metal1.
export BANK_CLEARANCE = 0.50
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
# spare cells for metal-only ECOs (flow/spares.tcl, specification, Spare cells): the least number
# of groups, and their distance from the core's edges in um, which keeps them out of the pin strips
export SPARE_GROUPS = 66
export SPARE_EDGE_KEEPOUT = 20.0


# The flow's parasitic estimates use the platform's layer values with Metal5 taken from the
# sign-off extraction (flow/layer_rc.tcl). The stock detail placement step reads the platform's
# file again after loading, so flow/place_repair.tcl reads this one first.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
# The IO placer follows the placement, so it moved the west pins when the spare cells changed it.
# Every signal pin then goes back to its place in release 1.5 (flow/pins_fixed.tcl).
export POST_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins_fixed.tcl
export PIN_TABLE = $(PROJECT_DIR)/flow/pins_release.txt
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_connect.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
# The target density follows the free area's utilization (0.43 with one engine) with a
# tenth of the rest added. A fixed 0.60 packed the cells into the middle of the core and left
# the west and east ends empty.
export PLACE_DENSITY_LB_ADDON = 0.10
# Timing-driven global placement stays off while the netlist carries scan flops.
export GPL_TIMING_DRIVEN = 0

# clock tree
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export FLOW_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The tree builder's own choice is sg13g2_buf_16 at every level. Its leaves drive at most eight
# clock pins, and that buffer made the tree a third of the workload's power, so the inner levels
# take sg13g2_buf_8 and the leaves sg13g2_buf_4 (runs/power-recovery.rst). CTS_ARGS replaces the
# stock arguments, so the cluster size and buffer distance are given again.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
	-root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.03

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
