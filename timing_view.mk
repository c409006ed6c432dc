# chosen arcs of every timing view against flat timing of its layout at the view's corner and mode
# the view is judged against the layout tool's own flat timing, which wrote it, so that a difference is the view's
# alone. sign-off's timer is reported beside it, because the two timers differ on some cell arcs. the clock to
# output of the long scan-out wires comes out up to 3.5 ps late in the views at the slow corner, so the tolerance
# is 5 ps, where a view of another corner or of a session with two corners is off by 40 ps to 1.4 ns.
TIMING_VIEW_TOLERANCE_PS = 5
TIMING_VIEW_DIR = $(HANDOFF)/work/timing_view
STA ?= sta

# port and clock pairs of each mode: a descriptor, tone and register input and output in functional mode, and the
# first chain of each clock in shift mode
timing_view_ports_func = desc_valid:clk_core desc_ready:clk_core tone_ready:clk_ifft tone_valid:clk_ifft \
	reg_wdata[0]:clk_reg reg_rdata[0]:clk_reg
timing_view_ports_shift = scan_in[0]:clk_core scan_out[0]:clk_core scan_in[14]:clk_ifft scan_out[14]:clk_ifft \
	scan_in[15]:clk_reg scan_out[15]:clk_reg

timing_view_file_func = dlmap_$(1).lib
timing_view_file_shift = dlmap_shift_$(1).lib

# view of revision $(1) from the layout in $(2), mode $(3), corner $(4)
define timing_view_check
$(TIMING_VIEW_DIR)/$(1)_$(3)_$(4).txt: $(HANDOFF)/$(1)/$(call timing_view_file_$(3),$(4)) $(HANDOFF)/$(1)/dlmap_$(4).spef \
	$(HANDOFF)/work/undriven.sdc checks/timing_view.py checks/timing_view.tcl
	mkdir -p $$(@D)
	python3 checks/timing_view.py --view $$< --corner $(4) --mode $(3) --def $(2)/dlmap.def --spef $(HANDOFF)/$(1)/dlmap_$(4).spef \
	  $$(addprefix --lef ,$$(LAYOUT_LEFS)) $$(addprefix --lib ,$$(call corner_libs,$(4),$$(sram_corner_$(4)))) \
	  --sdc $(HANDOFF)/work/undriven.sdc $$(foreach pair,$$(timing_view_ports_$(3)),--port '$$(pair)') \
	  --tolerance-ps $(TIMING_VIEW_TOLERANCE_PS) --layout-timer $$(LAYOUT_TIMER) --openroad $$(OPENROAD) --sta $$(STA) --threads $(THREADS) \
	  --work $(TIMING_VIEW_DIR)/$(1)_$(3)_$(4) --report $$@.new > $$@.log 2>&1 || { cat $$@.log; exit 1; }
	mv $$@.new $$@
	tail -1 $$@
endef

timing_view_reports = $(foreach revision,$(REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(TIMING_VIEW_DIR)/$(revision)_$(mode)_$(corner).txt)))

$(foreach revision,$(REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call timing_view_check,$(revision),$(final_dir_$(revision)),$(mode),$(corner))))))

.PHONY: timing_view_check
timing_view_check: $(timing_view_reports)
	@grep -h '^worst difference' $^ | sort -k3 -n | tail -1
