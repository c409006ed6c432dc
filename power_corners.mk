# workload power and static drop of each revision at every corner, for the chip's supply budget. sign-off judges
# the typical corner alone, so each corner runs the same power and ir checks in a folder of its own
SUPPLY_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SUPPLY_DIR = $(BUILD)/power_corners
supply_config_a0 = signoff/dlmap.toml
supply_config_a1 = signoff/dlmap_a1.toml
supply_config_b0 = signoff/dlmap_b0.toml
supply_config_eco1 = signoff/dlmap_b0_eco1.toml

.PHONY: power_corners
power_corners: $(foreach revision,$(REVISIONS),$(HANDOFF)/$(revision)/dlmap_power.csv)

# revision $(1), corner $(2), final layout folder $(3)
define supply_corner_run
$(SUPPLY_DIR)/$(1)/$(2)/report.json: $(3)/dlmap.gds $(supply_config_$(1))
	mkdir -p $(SUPPLY_DIR)/$(1)
	$(SIGNOFF) run $(supply_config_$(1)) --only power,ir -D power_corner=$(2) -j 2 --out $(SUPPLY_DIR)/$(1)/$(2) \
	  > $(SUPPLY_DIR)/$(1)/$(2).log 2>&1 || { tail -20 $(SUPPLY_DIR)/$(1)/$(2).log; exit 1; }
endef

# the table of revision $(1) and the grid's current density at its corner of highest power, with the layout in $(2)
define supply_table
$(HANDOFF)/$(1)/dlmap_power.csv: $(foreach corner,$(SUPPLY_CORNERS),$(SUPPLY_DIR)/$(1)/$(corner)/report.json) checks/power_table.py
	mkdir -p $$(@D)
	python3 checks/power_table.py $(foreach corner,$(SUPPLY_CORNERS),--run $(corner)=$(SUPPLY_DIR)/$(1)/$(corner)) \
	  --csv $$@.new --highest $(SUPPLY_DIR)/$(1)/highest.txt
	python3 checks/current_density_grid.py --def $(2)/dlmap.def $$(addprefix --lef ,$$(CURRENT_LEFS)) \
	  --current VDD=$(SUPPLY_DIR)/$(1)/$$$$(cat $(SUPPLY_DIR)/$(1)/highest.txt)/ir/VDD.current.csv \
	  --current VSS=$(SUPPLY_DIR)/$(1)/$$$$(cat $(SUPPLY_DIR)/$(1)/highest.txt)/ir/VSS.current.csv \
	  --report $(SUPPLY_DIR)/$(1)/grid_highest.txt --json $(SUPPLY_DIR)/$(1)/grid_highest.json
	mv $$@.new $$@
endef

$(foreach revision,$(REVISIONS),$(foreach corner,$(SUPPLY_CORNERS),$(eval $(call supply_corner_run,$(revision),$(corner),$(final_dir_$(revision))))))
$(foreach revision,$(REVISIONS),$(eval $(call supply_table,$(revision),$(final_dir_$(revision)))))
