library (small) {
  cell (sg13g2_inv_1) {
    area : 1.0;
    pin (A) { direction : input; }
    pin (Y) {
      direction : output;
      function : "!A";
    }
  }
  cell (sg13g2_buf_1) {
    area : 1.5;
    pin (A) {
      direction : input;
    }
    pin (X) {
      direction : output;
    }
  }
  cell (sg13g2_nand2_1) {
    area : 2.0;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
    }
  }
  cell (sg13g2_xor2_1) {
    area : 4.0;
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (X) {
      direction : output;
    }
  }
  cell (sg13g2_dfrbpq_1) {
    area : 10.0;
    ff (IQ,IQN) {
      next_state : "D";
      clocked_on : "CLK";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (Q) {
      direction : output;
    }
  }
  cell (sg13g2_sdfrbpq_1) {
    area : 13.0;
    ff (IQ,IQN) {
      next_state : "D";
      clocked_on : "CLK";
    }
    pin (CLK) {
      direction : input;
    }
    pin (D) {
      direction : input;
    }
    pin (SCD) {
      direction : input;
    }
    pin (SCE) {
      direction : input;
    }
    pin (RESET_B) {
      direction : input;
    }
    pin (Q) {
      direction : output;
    }
  }
  cell (sg13g2_fill_1) {
    area : 0.5;
  }
}
