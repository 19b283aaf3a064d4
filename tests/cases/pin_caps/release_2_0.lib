/* Four inputs of release 2.0's SS timing model, with their pin capacitance as record r21 gives it */
library (fde_slow) {
  capacitive_load_unit (1,fF);
  cell (fde) {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.6265;
    }
    pin("fr_valid") {
      direction : input;
      capacitance : 0.83;
    }
    pin("fr_seq[2]") {
      direction : input;
      capacitance : 25.46;
    }
    pin("cir_q[5]") {
      direction : input;
      capacitance : 14.25;
    }
  }
}
