FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
DLMAP_ROOT ?= $(abspath $(FLOW_DIR)/..)
DLMAP_BUILD ?= $(DLMAP_ROOT)/build
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist

# design
export DESIGN_NAME = dlmap
export DESIGN_NICKNAME = dlmap
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(DLMAP_BUILD)/synth/dlmap.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(DLMAP_ROOT)/constraints/dlmap.sdc

# macros at both corners
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan
include $(DLMAP_BUILD)/floorplan/area.mk
export MACRO_PLACEMENT_TCL = $(DLMAP_BUILD)/floorplan/macros.tcl
export MACRO_PLACE_HALO = 0 0
export DLMAP_PINS_TCL = $(DLMAP_BUILD)/floorplan/pins.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)hooks/keep_points.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)hooks/scan_swap.tcl

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)hooks/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)hooks/io_placement.tcl

# clock trees
# the Liberty fanout limit of 8 holds on clock nets too, so no leaf cluster may be larger.
export CTS_ARGS = -sink_clustering_size 8 $(DLMAP_CTS_TOOL_ARGS) -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)hooks/cts_repair.tcl
export DLMAP_SDC = $(DLMAP_ROOT)/constraints/dlmap.sdc
# repair keeps 0.5 ns of setup and 0.1 ns of hold in hand, because extracted wires at the RC corners read paths worse than
# the flow's estimates: a crossbar gate enable with 1.3 ns slews read 0.5 ns worse at sign-off than in the flow.
export SETUP_SLACK_MARGIN = 0.5
export HOLD_SLACK_MARGIN = 0.1

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)hooks/tracks.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)hooks/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)hooks/global_route_repair.tcl
# routed wires load some pins past the estimates (an SRAM output at 67 of its 64 fF), so repair keeps 10% of each capacitance limit in hand.
export CAP_MARGIN = 10
# plain fill only: decap cells as fill broke no rule of the kit's deck on B0 (run decap-fill), and the static
# drop needs none.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# settings of a layout variant
ifneq ($(DLMAP_VARIANT),)
include $(FLOW_DIR)$(DLMAP_VARIANT).mk
endif
