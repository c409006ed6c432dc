# The kit's whole DRC deck, extra rules included, on the A0, A1, B0 and ECO 1 layouts, outside CI.
# Each sign-off configuration is copied under $(BUILD)/drc_full without its `extra_rules = false` line and with a patience
# that covers the extra rules (over an hour on a die of this size), and the runs go side by side, each in its own folder.
# DRC_FULL_CONFIGS=dlmap_b0 runs one of them alone.
DRC_FULL = $(BUILD)/drc_full
DRC_FULL_PATIENCE = 16
DRC_FULL_CORES = 5
DRC_FULL_CONFIGS = dlmap dlmap_a1 dlmap_b0 dlmap_b0_eco1
DRC_FULL_NEEDS_dlmap = gds
DRC_FULL_NEEDS_dlmap_a1 = gds a1_layout a1_source
DRC_FULL_NEEDS_dlmap_b0 = b0_layout
DRC_FULL_NEEDS_dlmap_b0_eco1 = eco1_layout eco1_source

.PHONY: drc_full
$(DRC_FULL)/%.toml: signoff/%.toml drc_full.mk
	mkdir -p $(@D)
	sed -e '/^extra_rules *= *false/d' -e 's/^patience *= *.*/patience = $(DRC_FULL_PATIENCE)/' $< > $@
	! grep -q '^extra_rules' $@
	grep -q '^patience = $(DRC_FULL_PATIENCE)$$' $@

drc_full: $(foreach config,$(DRC_FULL_CONFIGS),$(DRC_FULL_NEEDS_$(config)) $(DRC_FULL)/$(config).toml)
	status=0; pids=; \
	for config in $(DRC_FULL_CONFIGS); do \
	  $(SIGNOFF) run $(DRC_FULL)/$$config.toml --only drc -j $(DRC_FULL_CORES) --out $(DRC_FULL)/$$config > $(DRC_FULL)/$$config.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(DRC_FULL_CONFIGS); do echo "== $$config"; tail -15 $(DRC_FULL)/$$config.log; done; \
	exit $$status
