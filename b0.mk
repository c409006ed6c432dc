# Revision B0: the A1 function laid out again on its own smaller outline, in its own build folder
B0 = $(BUILD)/b0
B0_MAKE = $(MAKE) --no-print-directory BUILD=$(B0) DESIGN_FILE=$(A1)/design.json DLMAP_VARIANT=b0 \
	FLOORPLAN_ARGS="--variant b0" ROUTE_ECO=flow/route_eco.tcl TREE_DEF=$(B0)/final/dlmap.def \
	SIGNOFF_CONFIG=signoff/dlmap_b0.toml

.PHONY: b0 b0_layout b0_checks b0_layout_signoff b0_early b0_picture

b0: b0_layout b0_checks

b0_layout: a1_source
	$(B0_MAKE) gds

b0_checks: b0_layout
	$(B0_MAKE) floorplan_check spares_check scan_sim clock_tree_check reset_tree_check xcheck equivalence

b0_early: a1_source
	$(B0_MAKE) early

b0_layout_signoff: b0_layout
	$(B0_MAKE) layout_signoff

# the final views for hand-off
$(B0)/final/dlmap.gds: b0_layout ;

$(B0)/final/dlmap.v: b0_layout
	$(B0_MAKE) $@

b0_picture: b0_layout
	$(B0_MAKE) picture
