library (reset_crossings_cells) {
  delay_model : table_lookup;
  time_unit : "1ns";

  type (bus_2) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (sg13g2_tiehi) {
    pin (L_HI) {
      direction : "output";
      function : "1";
    }
  }
  cell (sg13g2_tielo) {
    pin (L_LO) {
      direction : "output";
      function : "0";
    }
  }
  cell (sg13g2_buf_1) {
    pin (A) {
      direction : "input";
    }
    pin (X) {
      direction : "output";
      function : "A";
    }
  }
  cell (sg13g2_inv_1) {
    pin (A) {
      direction : "input";
    }
    pin (Y) {
      direction : "output";
      function : "!(A)";
    }
  }
  cell (sg13g2_and2_1) {
    pin (A) {
      direction : "input";
    }
    pin (B) {
      direction : "input";
    }
    pin (X) {
      direction : "output";
      function : "(A*B)";
    }
  }
  cell (sg13g2_mux2_1) {
    pin (A0) {
      direction : "input";
    }
    pin (A1) {
      direction : "input";
    }
    pin (S) {
      direction : "input";
    }
    pin (X) {
      direction : "output";
      function : "(!S*A0)+(S*A1)";
    }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ,IQN) {
      clear : "RESET_B'";
      clocked_on : "CLK";
      next_state : "(SCE*SCD)+(SCE'*D)";
    }
    pin (Q) {
      direction : output;
      function : "IQ";
    }
    pin (CLK) {
      clock : true;
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (SCD) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
  }
  cell (sg13g2_slgcp_1) {
    clock_gating_integrated_cell : "latch_posedge_precontrol";
    statetable ("CLK GATE SCE", "int_GATE") {
      table : "L L L : - : L,\
               L L H : - : H,\
               L H L : - : H,\
               L H H : - : H,\
               H - - : - : N";
    }
    pin (int_GATE) {
      direction : "internal";
      internal_node : "int_GATE";
    }
    pin (GCLK) {
      clock_gate_out_pin : true;
      direction : "output";
      state_function : "CLK * int_GATE";
    }
    pin (CLK) {
      clock : true;
      clock_gate_clock_pin : true;
      direction : "input";
    }
    pin (GATE) {
      clock_gate_enable_pin : true;
      direction : "input";
    }
    pin (SCE) {
      clock_gate_test_pin : "true";
      direction : "input";
    }
  }
  cell (TINY_SRAM) {
    memory () {
      type : ram;
      address_width : 2;
      word_width : 1;
    }
    pin (CLK) {
      direction : input;
      clock : true;
    }
    pin (MEN) {
      direction : input;
    }
    bus (ADDR) {
      bus_type : bus_2;
      direction : input;
    }
    pin (DOUT) {
      direction : output;
    }
  }
}
