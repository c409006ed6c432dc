include = "signoff/dlmap.limits.toml"
design = "build/a1/design.json"
patience = 4

[files]
synth = "build/a1/synth/dlmap.v"
def = "build/a1/final/dlmap.def"
gds = "build/a1/final/dlmap.gds"

[[mode]]
name = "func"
sdc = ["constraints/dlmap.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dlmap.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[extra_bench]]
top = "dlmap_directed_tb"
files = ["build/a1/src/tb/link_rules.sv", "build/a1/src/tb/dlmap_directed_tb.sv"]
plusargs = ["+test=reset_reg_sweep", "+test=reset_core_sweep", "+test=strobe_write", "+test=context_write", "+test=status_clear", "+test=handoff_clear", "+test=a1_flag_sweep"]
timescale = "1ns/1ps"

[[extra_bench]]
top = "dlmap_tb"
files = ["build/a1/src/tb/link_rules.sv", "build/a1/src/tb/tone_scoreboard.sv", "build/a1/src/tb/dlmap_tb.sv"]
plusargs = ["+test=a1_parity_odd", "+test=a1_parity_even", "+test=a1_flag", "+test=a1_flag_resets"]
timescale = "1ns/1ps"

[[allow]]
what = "unread_input"
names = ["desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]"]
reason = "descriptor bits 61 to 36 carry no field in any descriptor kind and are ignored, as the specification's descriptor table gives them"

[[crossing]]
scheme = "synchroniser"
from = ["u_xbar.sym_wr_ptr_gray", "u_read_side.sym_rd_ptr_gray"]
reason = "Gray-coded symbol pointers between the core and the IFFT domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request_level", "u_reg_if.acknowledge_level"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.cfg_we", "u_reg_if.cfg_addr", "u_reg_if.cfg_wdata"]
reason = "request fields held stable while the request level is up, taken in the core after the synchronized level rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hold_rdata"]
to = ["u_reg_if.reg_rdata"]
reason = "read data held stable while the acknowledge level is up, loaded after the synchronized level rises"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_ifft_n", "rst_reg_n"]
reason = "asynchronous reset pins into their two-stage reset synchronizers, the core and IFFT resets into both domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_core.stage_sync"]
reason = "the core's synchronized reset also clears the register side's acknowledge synchronizer, which releases in its own domain"

[decks]
# the extra rules take over an hour on this die and a release leaves them out above 10,000 cells
extra_rules = false

# revision A1 is a metal-only change of the routed A0 database. the ECO may change Metal1 to Metal5 and
# Via1 to Via4, where the signal routing and its pin access lie; the grid layers above stay as they are.
[frozen]
start = "build/final/dlmap.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "stepping A1 reconnects spare cells of A0 in the signal routing layers and their vias only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
