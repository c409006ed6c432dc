# antenna figures of each revision's abstract against its final layout, and a small top that shows the
# chip's antenna check taking them
ABSTRACT_ANTENNA_DIR = $(HANDOFF)/work/antenna
ABSTRACT_ANTENNA_SHOW = desc_data[0] reg_wdata[1] desc_ready reg_rdata[3] clk_core rst_core_n rst_reg_n \
  scan_in[5] scan_in[6] scan_in[15] scan_out[5] scan_out[7]
ANTENNA_TOP = $(HANDOFF)/work/antenna_top
ANTENNA_TOP_PIN = desc_data[0]
ANTENNA_TOP_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: abstract_antenna_check antenna_top
abstract_antenna_check: $(foreach revision,$(REVISIONS),$(HANDOFF)/$(revision)/dlmap.lef) checks/abstract_antenna.py
	mkdir -p $(ABSTRACT_ANTENNA_DIR)
	status=0; \
	$(foreach revision,$(REVISIONS), \
	  python3 checks/abstract_antenna.py --abstract $(HANDOFF)/$(revision)/dlmap.lef --def $(final_dir_$(revision))/dlmap.def \
	    $(addprefix --lef ,$(LAYOUT_LEFS)) $(foreach pin,$(ABSTRACT_ANTENNA_SHOW),--show '$(pin)') \
	    > $(ABSTRACT_ANTENNA_DIR)/$(revision).log 2>&1 || status=1; \
	  echo "$(revision): $$(tail -1 $(ABSTRACT_ANTENNA_DIR)/$(revision).log)";) \
	exit $$status

# A0's abstract under a driver with a long Metal3 run into one input pin: the check must find the net
# violated with the pin's gate area and leave it unchecked without it
antenna_top: $(HANDOFF)/a0/dlmap.lef tests/antenna_top/make_top.py tests/antenna_top/check_top.tcl
	python3 tests/antenna_top/make_top.py --abstract $< --pin '$(ANTENNA_TOP_PIN)' --out $(ANTENNA_TOP)
	$(call run_layout_script,tests/antenna_top/check_top.tcl,$(ANTENNA_TOP)/with_gate.log, \
	  DLMAP_LEFS="$(ANTENNA_TOP_LEFS) $(ANTENNA_TOP)/dlmap.lef" DLMAP_DEF=$(ANTENNA_TOP)/top.def DLMAP_REPORT=$(ANTENNA_TOP)/with_gate.rpt)
	$(call run_layout_script,tests/antenna_top/check_top.tcl,$(ANTENNA_TOP)/without_gate.log, \
	  DLMAP_LEFS="$(ANTENNA_TOP_LEFS) $(ANTENNA_TOP)/dlmap_no_gate.lef" DLMAP_DEF=$(ANTENNA_TOP)/top.def DLMAP_REPORT=$(ANTENNA_TOP)/without_gate.rpt)
	grep -H '^antenna nets violated' $(ANTENNA_TOP)/with_gate.log $(ANTENNA_TOP)/without_gate.log
	grep -q '^antenna nets violated: 1$$' $(ANTENNA_TOP)/with_gate.log
	grep -qF 'u_dlmap/$(ANTENNA_TOP_PIN)' $(ANTENNA_TOP)/with_gate.rpt
	grep -q '^antenna nets violated: 0$$' $(ANTENNA_TOP)/without_gate.log
