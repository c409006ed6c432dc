`ifndef LOCKSTEP_BENCH
  `define LOCKSTEP_BENCH dlmap_tb
`endif

module lockstep_top;

  `LOCKSTEP_BENCH u_tb ();

  // revision A1 beside the bench's own design, on the same inputs
  logic        a1_desc_ready;
  logic        a1_tone_valid;
  logic [15:0] a1_tone_data;
  logic        a1_tone_first;
  logic        a1_tone_last;
  logic        a1_reg_ack;
  logic [31:0] a1_reg_rdata;
  logic [15:0] a1_scan_out;

  a1_dlmap u_a1 (
    .clk_core     (u_tb.dut.clk_core),
    .rst_core_n   (u_tb.dut.rst_core_n),
    .clk_ifft     (u_tb.dut.clk_ifft),
    .rst_ifft_n   (u_tb.dut.rst_ifft_n),
    .clk_reg      (u_tb.dut.clk_reg),
    .rst_reg_n    (u_tb.dut.rst_reg_n),
    .desc_valid   (u_tb.dut.desc_valid),
    .desc_ready   (a1_desc_ready),
    .desc_data    (u_tb.dut.desc_data),
    .desc_last    (u_tb.dut.desc_last),
    .frame_strobe (u_tb.dut.frame_strobe),
    .tone_valid   (a1_tone_valid),
    .tone_ready   (u_tb.dut.tone_ready),
    .tone_data    (a1_tone_data),
    .tone_first   (a1_tone_first),
    .tone_last    (a1_tone_last),
    .reg_req      (u_tb.dut.reg_req),
    .reg_we       (u_tb.dut.reg_we),
    .reg_addr     (u_tb.dut.reg_addr),
    .reg_wdata    (u_tb.dut.reg_wdata),
    .reg_ack      (a1_reg_ack),
    .reg_rdata    (a1_reg_rdata),
    .scan_en      (u_tb.dut.scan_en),
    .scan_mode    (u_tb.dut.scan_mode),
    .scan_in      (u_tb.dut.scan_in),
    .scan_out     (a1_scan_out)
  );

  // output comparison
  longint checks;
  longint mismatches;
  longint excused;
  longint reset_excused;

  // reads of addresses named by +excused_readN=HEX give data that the designs may differ in. The data
  // stays on reg_rdata from the access's acknowledge to the next one, so the address is taken with the
  // request and applies from its acknowledge.
  logic [7:0] excused_reads [$];
  logic       excused_pending;
  logic       read_excused;

  initial begin
    logic [7:0] address;
    for (int index = 0; index < 4; index++)
      if ($value$plusargs($sformatf("excused_read%0d=%%h", index), address))
        excused_reads.push_back(address);
    excused_pending = 1'b0;
    read_excused = 1'b0;
  end

  always @(posedge u_tb.dut.reg_req)
    excused_pending = !u_tb.dut.reg_we && (u_tb.dut.reg_addr inside {excused_reads});

  always @(posedge u_tb.dut.reg_ack)
    read_excused = excused_pending;

  // with +excused_resets the port cycles after rst_core_n that the second design may give differently are
  // excused: the tone stream until the third rising clk_ifft edge after the pin falls, and tone_data,
  // tone_first and tone_last after it while neither design offers a tone; the register port from the pin's
  // fall until the first access that the host starts after the release has ended
  logic reset_excuses;
  logic tone_window;
  logic tone_idle_window;
  logic register_window;
  logic access_after;
  int   ifft_edges;

  initial begin
    reset_excuses = $test$plusargs("excused_resets");
    tone_window = 1'b0;
    tone_idle_window = 1'b0;
    register_window = 1'b0;
    access_after = 1'b0;
    ifft_edges = 0;
  end

  always @(negedge u_tb.dut.rst_core_n) begin
    if (reset_excuses) begin
      tone_window = 1'b1;
      tone_idle_window = 1'b1;
      register_window = 1'b1;
      access_after = 1'b0;
      ifft_edges = 0;
    end
  end

  always @(posedge u_tb.dut.clk_ifft) begin
    if (tone_window) begin
      ifft_edges++;
      if (ifft_edges > 2)
        tone_window = #200ps 1'b0;
    end
    if (tone_idle_window && !tone_window && u_tb.dut.rst_core_n && (a1_tone_valid || u_tb.dut.tone_valid))
      tone_idle_window = 1'b0;
  end

  always @(posedge u_tb.dut.reg_req)
    if (register_window && u_tb.dut.rst_core_n)
      access_after = 1'b1;

  always @(negedge u_tb.dut.reg_ack)
    if (access_after)
      register_window = #200ps 1'b0;

  task automatic compare(string clock);
    string differences;
    logic  tone_word_excused;
    logic  tones_differ;
    logic  register_differs;

    tone_word_excused = tone_window || (tone_idle_window && !a1_tone_valid && !u_tb.dut.tone_valid);
    tones_differ = a1_tone_data !== u_tb.dut.tone_data || a1_tone_first !== u_tb.dut.tone_first ||
                   a1_tone_last !== u_tb.dut.tone_last;
    register_differs = a1_reg_ack !== u_tb.dut.reg_ack || (a1_reg_rdata !== u_tb.dut.reg_rdata && !read_excused);

    if (a1_desc_ready !== u_tb.dut.desc_ready)
      differences = {differences, $sformatf(" desc_ready a1 %b b0 %b", a1_desc_ready, u_tb.dut.desc_ready)};
    if (a1_tone_valid !== u_tb.dut.tone_valid && !tone_window)
      differences = {differences, $sformatf(" tone_valid a1 %b b0 %b", a1_tone_valid, u_tb.dut.tone_valid)};
    if (a1_tone_data !== u_tb.dut.tone_data && !tone_word_excused)
      differences = {differences, $sformatf(" tone_data a1 %h b0 %h", a1_tone_data, u_tb.dut.tone_data)};
    if (a1_tone_first !== u_tb.dut.tone_first && !tone_word_excused)
      differences = {differences, $sformatf(" tone_first a1 %b b0 %b", a1_tone_first, u_tb.dut.tone_first)};
    if (a1_tone_last !== u_tb.dut.tone_last && !tone_word_excused)
      differences = {differences, $sformatf(" tone_last a1 %b b0 %b", a1_tone_last, u_tb.dut.tone_last)};
    if (a1_reg_ack !== u_tb.dut.reg_ack && !register_window)
      differences = {differences, $sformatf(" reg_ack a1 %b b0 %b", a1_reg_ack, u_tb.dut.reg_ack)};
    if (a1_reg_rdata !== u_tb.dut.reg_rdata) begin
      if (read_excused)
        excused++;
      else if (!register_window)
        differences = {differences, $sformatf(" reg_rdata a1 %h b0 %h", a1_reg_rdata, u_tb.dut.reg_rdata)};
    end
    if ((a1_tone_valid !== u_tb.dut.tone_valid && tone_window) || (tones_differ && tone_word_excused) ||
        (register_differs && register_window))
      reset_excused++;
    if (a1_scan_out !== u_tb.dut.scan_out)
      differences = {differences, $sformatf(" scan_out a1 %h b0 %h", a1_scan_out, u_tb.dut.scan_out)};

    checks++;
    if (differences != "") begin
      mismatches++;
      if (mismatches <= 10)
        $display("LOCKSTEP MISMATCH at %0t after %s:%s", $realtime, clock, differences);
    end
  endtask

  // one process a clock, so that edges of two clocks less than 100 ps apart are both checked
  always @(u_tb.dut.clk_core) begin
    #100ps;
    compare("clk_core");
  end

  always @(u_tb.dut.clk_ifft) begin
    #100ps;
    compare("clk_ifft");
  end

  always @(u_tb.dut.clk_reg) begin
    #100ps;
    compare("clk_reg");
  end

  final begin
    $display("LOCKSTEP checks %0d mismatches %0d", checks, mismatches);
    if (excused_reads.size())
      $display("LOCKSTEP excused %0d", excused);
    if (reset_excuses)
      $display("LOCKSTEP excused after resets %0d", reset_excused);
  end

endmodule
