module tiny (clk,
    rst_core_n,
    rst_reg_n,
    scan_en,
    scan_mode,
    d_in,
    q_out,
    scan_out);
 input clk;
 input rst_core_n;
 input rst_reg_n;
 input scan_en;
 input scan_mode;
 input d_in;
 output q_out;
 output [0:0] scan_out;

 wire one;
 wire zero;
 wire \u_rst_core.stage_meta ;
 wire \u_rst_core.stage_sync ;
 wire rst_core_sync_n;
 wire \u_rst_reg.stage_meta ;
 wire \u_rst_reg.stage_sync ;
 wire rst_reg_sync_n;
 wire \u_reg.level ;
 wire \u_sync.bits_meta[0] ;
 wire \u_sync.bits_sync[0] ;
 wire \u_core.count ;
 wire count_next;
 wire \u_core.data ;
 wire clk_all;
 wire clk_mixed;
 wire \u_core.flag ;
 wire \u_core.kept ;
 wire \u_core.loose ;
 wire memory_out;

 sg13g2_tiehi tie_one (.L_HI(one));
 sg13g2_tielo tie_zero (.L_LO(zero));
 sg13g2_sdfrbpq_1 \u_rst_core.stage_meta$_DFF_PN0_  (.Q(\u_rst_core.stage_meta ),
    .CLK(clk),
    .RESET_B(rst_core_n),
    .SCD(zero),
    .D(one),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_rst_core.stage_sync$_DFF_PN0_  (.Q(\u_rst_core.stage_sync ),
    .CLK(clk),
    .RESET_B(rst_core_n),
    .SCD(\u_rst_core.stage_meta ),
    .D(\u_rst_core.stage_meta ),
    .SCE(scan_en));
 sg13g2_mux2_1 core_bypass (.A0(\u_rst_core.stage_sync ),
    .A1(rst_core_n),
    .S(scan_mode),
    .X(rst_core_sync_n));
 sg13g2_sdfrbpq_1 \u_rst_reg.stage_meta$_DFF_PN0_  (.Q(\u_rst_reg.stage_meta ),
    .CLK(clk),
    .RESET_B(rst_reg_n),
    .SCD(zero),
    .D(one),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_rst_reg.stage_sync$_DFF_PN0_  (.Q(\u_rst_reg.stage_sync ),
    .CLK(clk),
    .RESET_B(rst_reg_n),
    .SCD(\u_rst_reg.stage_meta ),
    .D(\u_rst_reg.stage_meta ),
    .SCE(scan_en));
 sg13g2_mux2_1 reg_bypass (.A0(\u_rst_reg.stage_sync ),
    .A1(rst_reg_n),
    .S(scan_mode),
    .X(rst_reg_sync_n));
 sg13g2_sdfrbpq_1 \u_reg.level$_DFF_PN0_  (.Q(\u_reg.level ),
    .CLK(clk),
    .RESET_B(rst_reg_sync_n),
    .SCD(\u_rst_reg.stage_sync ),
    .D(d_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_sync.bits_meta[0]$_DFF_PN0_  (.Q(\u_sync.bits_meta[0] ),
    .CLK(clk),
    .RESET_B(rst_core_sync_n),
    .SCD(\u_reg.level ),
    .D(\u_reg.level ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_sync.bits_sync[0]$_DFF_PN0_  (.Q(\u_sync.bits_sync[0] ),
    .CLK(clk),
    .RESET_B(rst_core_sync_n),
    .SCD(\u_sync.bits_meta[0] ),
    .D(\u_sync.bits_meta[0] ),
    .SCE(scan_en));
 sg13g2_inv_1 count_step (.A(\u_core.count ),
    .Y(count_next));
 sg13g2_sdfrbpq_1 \u_core.count$_DFF_PN0_  (.Q(\u_core.count ),
    .CLK(clk),
    .RESET_B(rst_core_sync_n),
    .SCD(\u_sync.bits_sync[0] ),
    .D(count_next),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.data$_DFF_P_  (.Q(\u_core.data ),
    .CLK(clk),
    .RESET_B(one),
    .SCD(\u_core.count ),
    .D(\u_core.count ),
    .SCE(scan_en));
 sg13g2_slgcp_1 \u_core.u_gate_all  (.GCLK(clk_all),
    .CLK(clk),
    .GATE(\u_core.count ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.flag$_DFF_PN0_  (.Q(\u_core.flag ),
    .CLK(clk_all),
    .RESET_B(rst_core_sync_n),
    .SCD(\u_core.data ),
    .D(d_in),
    .SCE(scan_en));
 sg13g2_slgcp_1 \u_core.u_gate_mixed  (.GCLK(clk_mixed),
    .CLK(clk),
    .GATE(\u_core.count ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.kept$_DFF_PN0_  (.Q(\u_core.kept ),
    .CLK(clk_mixed),
    .RESET_B(rst_core_sync_n),
    .SCD(\u_core.flag ),
    .D(d_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.loose$_DFFE_PP_  (.Q(\u_core.loose ),
    .CLK(clk_mixed),
    .RESET_B(one),
    .SCD(\u_core.kept ),
    .D(d_in),
    .SCE(scan_en));
 TINY_SRAM \u_mem.u_sram  (.CLK(clk),
    .MEN(one),
    .ADDR({\u_core.count ,
    zero}),
    .DOUT(memory_out));
 sg13g2_buf_1 out_buffer (.A(\u_core.flag ),
    .X(q_out));
 sg13g2_and2_1 scan_out_gate (.A(scan_mode),
    .B(\u_core.loose ),
    .X(scan_out[0]));
endmodule
