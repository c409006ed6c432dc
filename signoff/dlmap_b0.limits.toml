# dlmap_b0: revision B0 lays out the A1 function again on a smaller outline.
# every target of dlmap stands except the outline, which is at most 90% of the A0 die at 1.6:1
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the 47,000 cells that the frozen RTL synthesizes to at 8 lanes
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_ifft"]
modes = ["func"]
period_ns = 11.16
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["clk_core", "clk_ifft", "clk_reg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# descriptor link and frame strobe, west edge
[[timing.port]]
name = ["desc_*", "frame_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# tone stream, east edge
[[timing.port]]
name = ["tone_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# register port and scan, south edge
[[timing.port]]
name = ["reg_*", "scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput: one tone per lane per cycle, 3,360 tones a zone
[[goal]]
figure = "zone_lane_cycles"
value = "bench_zone_cycles * bench_lanes"
max = 3360

[[goal]]
figure = "bench_lanes"
min = 4
max = 8

# coded-buffer read to bank write without contention
[[goal]]
figure = "bench_max_handoff_cycles"
max = 10

# zone time with bank backpressure, recorded
[[goal]]
figure = "zone_total_cycles"
value = "bench_zone_total_cycles"

# outline: at most 90% of A0's die (3,570,610 um2), 1.6:1 and wide east-west
[[goal]]
figure = "die_area_um2"
max = 3213500

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.58
max = 1.62

# power on the workload at the typical corner, with every register group that holds its value behind a clock gate
[[goal]]
figure = "power_mw"
max = 15.0
