# reset runs of every revision: the reset testbench patched into a copy of each revision's sources
RESET_RUNS = $(BUILD)/reset_runs
RESET_PATCH = eco/reset_bench.patch

RESET_TESTS = reset_reg_commit core_reset_access core_reset_tones ifft_reset_tones handoff_resets ifft_reset_zone_end \
	coded_buffer_resets forced_hold_rdata forced_read_side forced_request_fields forced_message_assembly \
	forced_encoder_datapath forced_core_buffers forced_zone_fields forced_zone_sweep forced_coded_buffer_reads \
	forced_bank_write_port forced_bank_read_port

# clears between clock edges that the asynchronous resets of A0, A1 and B0 allow, modelled by forced values. each
# fails on the revisions that have the structure and stands as a listed miss, and ECO 1 has none of them
RESET_HAZARDS = hazard_zone_end hazard_reg_ack hazard_tone

# the sweeps that a final netlist plays, without the forced runs, which reach into the RTL's hierarchy
RESET_NETLIST_TESTS ?= reset_reg_commit,core_reset_access,ifft_reset_zone_end

reset_source_a0 = $(A1_COPIED)
reset_source_a1 = $(A1)/design.json
reset_source_b0 = $(B0)/design.json
reset_source_eco1 = $(ECO1)/design.json

reset_misses = $(if $(filter eco1,$(1)),,$(foreach test,$(RESET_HAZARDS),--miss dlmap_reset_tb:+test=$(test)))
reset_plusargs = $(foreach test,$(RESET_TESTS),"+test=$(test)",)

.PHONY: reset_runs reset_runs_a0 reset_runs_a1 reset_runs_b0 reset_runs_eco1 reset_runs_eco1_final reset_sources

# a revision's copy: its sources with the reset testbench, its design file, the expected tones and the configuration
# that the bench player reads. the revision's source stamp is taken too, since a change of its model alone leaves
# the design file as it was
define reset_copy
$(BUILD)/stamps/reset_source_$(1).sum: FORCE | $(reset_source_$(1))
	@$$(call fingerprint,$(reset_source_$(1)) $$(wildcard $(BUILD)/stamps/$(1)_source.sum) $(RESET_PATCH) eco/a1_design.py \
	  reset_runs.mk)

$(RESET_RUNS)/$(1)/reset_runs.toml: $(BUILD)/stamps/reset_source_$(1).sum
	rm -rf $(RESET_RUNS)/$(1)
	mkdir -p $(RESET_RUNS)/$(1)/src
	$(if $(filter a0,$(1)),cp --parents $(A1_COPIED) $(RESET_RUNS)/$(1)/src,cp -r $(BUILD)/$(1)/src/. $(RESET_RUNS)/$(1)/src/)
	patch -d $(RESET_RUNS)/$(1)/src -p1 --fuzz=0 --no-backup-if-mismatch < $(RESET_PATCH)
	python3 $(RESET_RUNS)/$(1)/src/model/gen_reset_zone.py --out $(RESET_RUNS)/$(1)/src/tests/reset_runs/tones.hex \
	  $(if $(filter eco1,$(1)),--revision ECO1)
	$(if $(filter a0,$(1)),python3 eco/a1_design.py design.json $(RESET_RUNS)/$(1)/src $(A1_FOLDERS),\
	  sed 's#"$(BUILD)/$(1)/src/#"$(RESET_RUNS)/$(1)/src/#' $(BUILD)/$(1)/design.json) > $(RESET_RUNS)/$(1)/design.json
	grep -q '"$(RESET_RUNS)/$(1)/src/rtl/dlmap.sv"' $(RESET_RUNS)/$(1)/design.json
	{ echo 'name = "reset_runs_$(1)"'; \
	  echo 'design = "$(RESET_RUNS)/$(1)/design.json"'; \
	  echo '[[extra_bench]]'; \
	  echo 'top = "dlmap_reset_tb"'; \
	  echo 'files = ["$(RESET_RUNS)/$(1)/src/tb/link_rules.sv", "$(RESET_RUNS)/$(1)/src/tb/tone_scoreboard.sv", "$(RESET_RUNS)/$(1)/src/tb/dlmap_reset_tb.sv"]'; \
	  echo 'plusargs = [$(reset_plusargs)]'; \
	  echo 'timescale = "1ns/1ps"'; } > $$@

# coded_buffer_resets takes about two minutes on a loaded machine, so each run may take five
reset_runs_$(1): $(RESET_RUNS)/$(1)/reset_runs.toml
	python3 checks/benches.py --config $$< --work $(RESET_RUNS)/$(1)/benches --bench dlmap_reset_tb --revision $(1) \
	  --pending signoff/pending $(call reset_misses,$(1)) --seconds 300 \
	  -- $$(call simulate,{files},{top},1) +revision=$(1) +tones=$(RESET_RUNS)/$(1)/src/tests/reset_runs/tones.hex
endef

$(foreach revision,a0 a1 b0 eco1,$(eval $(call reset_copy,$(revision))))

reset_sources: $(foreach revision,a0 a1 b0 eco1,$(RESET_RUNS)/$(revision)/reset_runs.toml)

# every RTL run on all four revisions, one revision after the other
reset_runs:
	status=0; for revision in a0 a1 b0 eco1; do \
	  $(MAKE) --no-print-directory reset_runs_$$revision || status=1; \
	done; exit $$status

# ECO 1's sweeps on a final netlist, zero-delay from a random start state, as eco1_benches_final plays its runs.
# ifft_reset_zone_end took 649 s alone on the machine and over 1,500 s beside CI, so a run has an hour
RESET_NETLIST ?= $(ECO1)/final/dlmap.v

reset_runs_eco1_final: $(RESET_RUNS)/eco1/reset_runs.toml $(RESET_NETLIST)
	python3 checks/benches.py --config $< --work $(RESET_RUNS)/eco1/benches_final --netlist $(RESET_NETLIST) \
	  --bench dlmap_reset_tb --runs '$(RESET_NETLIST_TESTS)' --seconds 3600 \
	  -- $(call simulate_netlist_started,{files},{top},1,dlmap) +define+DLMAP_NETLIST +revision=eco1 \
	  +tones=$(RESET_RUNS)/eco1/src/tests/reset_runs/tones.hex
