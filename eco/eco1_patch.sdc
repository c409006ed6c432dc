# the patch alone: its taps are clk_core, and its inputs come from registers across u_regs
create_clock -name clk_core -period 7.692 [get_ports {clk_limit clk_late}]
set_input_delay 3.0 -clock clk_core [get_ports {rst_n scan_en scan_in* request_* cfg_* status_wr zone_* read_data_b0*}]
set_output_delay 1.0 -clock clk_core [all_outputs]
