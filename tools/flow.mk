# synthesis, layout, simulation and equivalence tools
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS = 4

# options of laypnr's own tree builder, read by the clock tree settings of every layout: a skew target of
# 0.15 ns and a leaf slew of at most 0.2 ns
export DLMAP_CTS_TOOL_ARGS = -max_skew 0.15 -max_slew 0.2

# laypnr's own wiring check and metal-only antenna cure, for the ECO scripts
export DLMAP_ROUTER_CHECKS = $(abspath tools/hooks/router_checks.tcl)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# synthesis of the RTL in design file $(2), design.json unless given, into $(1)/dlmap.v, with stages for eqcheck
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) $(GATESYN) tools/synth.tcl $(1) $(or $(2),design.json) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# the stock flow on the synthesized netlist, laid out by laypnr
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
	NUM_CORES=$(THREADS) \
	WORK_HOME=$(abspath $(BUILD))/layout \
	DLMAP_BUILD=$(abspath $(BUILD)) \
	$(1)

# steps $(2) of the stock flow on variant $(1) of the layout, worked in $(BUILD)/$(1)/layout
layout_variant = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(shell command -v $(LAYPNR)) \
	NUM_CORES=$(THREADS) \
	WORK_HOME=$(abspath $(BUILD))/$(1)/layout \
	FLOW_VARIANT=$(1) \
	DLMAP_BUILD=$(abspath $(BUILD)) \
	$(2)

# a database as DEF
write_def = DLMAP_ODB=$(1) DLMAP_DEF=$(2) $(LAYPNR) -exit -no_splash flow/write_def.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# four-state simulation of a file list $(1) with top $(2) and seed $(3)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3)

# equivalence proof of a job file $(2), run inside the folder $(1) that holds its inputs one folder below
prove = cd $(1) && $(EQCHECK) --config $(2)

# a database as a Verilog netlist
write_netlist = DLMAP_ODB=$(1) DLMAP_NETLIST=$(2) $(LAYPNR) -exit -no_splash flow/write_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

# equivalence of netlist $(1) with the RTL of design file $(3), design.json unless given, worked in folder $(2) with the synthesis
# stages $(4), those of the A0 synthesis unless given, as hints
prove_netlist = tools/equivalence.sh $(1) $(abspath $(realpath $(dir $(2))))/$(notdir $(2)) $(or $(4),$(BUILD)/synth/stages) $(or $(3),design.json) > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }

# equivalence of netlist $(2) with the golden netlist $(1), worked in folder $(3), with the register names of list $(4)
prove_netlists = tools/equivalence_netlists.sh $(1) $(2) $(abspath $(realpath $(dir $(3))))/$(notdir $(3)) $(4) > $(3).log 2>&1 || { tail -30 $(3).log; exit 1; }

# zero-delay four-state simulation of a netlist with the kit's cell models
simulate_netlist = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) -f $(1) --top $(2) --seed $(3)

# the same from a random two-state start of module $(4) and seed $(3). Clock gates whose enables come from
# flops without reset keep their gated clocks unknown after reset in the four-state cell models, so the tone
# path of a netlist never leaves X when it starts from X.
simulate_netlist_started = $(POPPY) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) \
	--two-state=random:$(3) --two-state-module $(4) -f $(1) --top $(2) --seed $(3)

# a layout script $(1) with the settings $(3) in its environment, logged to $(2)
run_layout_script = $(3) $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# the layout tool as a timer, for checks that hold the views it writes against its own flat timing
LAYOUT_TIMER = $(LAYPNR)
