// netlist patch of ECO 1, written on the nets of B0's routed database
module eco1_patch (
  input  logic        clk_limit,
  input  logic        clk_late,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  input  logic        request_sync,
  input  logic        request_seen,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  input  logic        status_wr,
  input  logic        zone_done,
  input  logic [15:0] zone_total_cycles,
  input  logic [15:0] read_data_b0,
  output logic [15:0] read_data
);

  logic        cfg_req;
  logic        limit_enable;
  logic        late_set;
  logic        late_clear;
  logic        late_enable;
  logic        clk_zone_limit;
  logic [1:0]  clk_zone_limit_leaf;
  logic        clk_zone_late;
  logic [15:0] zone_limit;
  logic        zone_late;
  logic [15:0] read_extra;

  assign cfg_req = request_sync & ~request_seen;

  // limit register
  assign limit_enable = (cfg_req & cfg_we & cfg_addr == 8'h16) | ~rst_n;

  sg13g2_slgcp_1 u_gate_zone_limit (
    .CLK  (clk_limit),
    .GATE (limit_enable),
    .SCE  (scan_en),
    .GCLK (clk_zone_limit)
  );

  // two leaves of 8 flops, the library's fanout limit
  for (genvar leaf = 0; leaf < 2; leaf++) begin : g_leaf
    sg13g2_buf_4 u_buffer (
      .A (clk_zone_limit),
      .X (clk_zone_limit_leaf[leaf])
    );
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_limit
    sg13g2_sdfrbpq_1 u_flop (
      .CLK     (clk_zone_limit_leaf[bit_index / 8]),
      .RESET_B (rst_n),
      .D       (cfg_wdata[bit_index]),
      .SCD     (scan_in[bit_index]),
      .SCE     (scan_en),
      .Q       (zone_limit[bit_index])
    );
  end

  // sticky flag, compared with the limit from before a write in the same cycle
  assign late_set = zone_done & (|zone_limit) & (zone_total_cycles > zone_limit);
  assign late_clear = status_wr & cfg_wdata[6];
  assign late_enable = late_set | late_clear | ~rst_n;

  sg13g2_slgcp_1 u_gate_zone_late (
    .CLK  (clk_late),
    .GATE (late_enable),
    .SCE  (scan_en),
    .GCLK (clk_zone_late)
  );

  sg13g2_sdfrbpq_1 u_flag (
    .CLK     (clk_zone_late),
    .RESET_B (rst_n),
    .D       (late_set),
    .SCD     (scan_in[16]),
    .SCE     (scan_en),
    .Q       (zone_late)
  );

  // reads of 0x16, STATUS bit 6 and ID bit 0, which read 0 in B0
  always_comb begin
    read_extra = '0;
    if (cfg_addr == 8'h16)
      read_extra = zone_limit;
    if (cfg_addr == 8'h02)
      read_extra[6] = zone_late;
    if (cfg_addr == 8'h00)
      read_extra[0] = 1'b1;
  end

  assign read_data = read_data_b0 | (read_extra & {16{~cfg_we}});

endmodule
