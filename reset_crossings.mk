# reset-domain crossings of each revision's final netlist, every one named in checks/reset_crossings.toml.
# the reports go to $(BUILD)/checks/reset_crossings/<revision>.txt
RESET_CROSSINGS_DIR = $(BUILD)/checks/reset_crossings
RESET_CROSSINGS_LIST = checks/reset_crossings.toml
RESET_CROSSINGS_LIBS = $(call corner_libs,typ_1p20V_25C,typ_1p20V_25C)

.PHONY: reset_crossings_check $(foreach revision,$(REVISIONS),reset_crossings_$(revision))
reset_crossings_check:
	status=0; \
	$(foreach revision,$(REVISIONS),$(MAKE) --no-print-directory reset_crossings_$(revision) || status=1;) \
	exit $$status

define reset_crossings_run
reset_crossings_$(1): $(2)/dlmap.v checks/reset_crossings.py $(RESET_CROSSINGS_LIST)
	mkdir -p $(RESET_CROSSINGS_DIR)
	python3 checks/reset_crossings.py $$< $$(addprefix --lib ,$$(RESET_CROSSINGS_LIBS)) --list $(RESET_CROSSINGS_LIST) \
	  --revision $(1) --report $(RESET_CROSSINGS_DIR)/$(1).txt
endef

$(foreach revision,$(REVISIONS),$(eval $(call reset_crossings_run,$(revision),$(final_dir_$(revision)))))
