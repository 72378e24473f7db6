/* Test input of measure_common.icg_unconditioned: a clock gate whose GCLK
   timing group has no "(ENA) + (!ENA * SE)" condition to drop, as in a kit
   other than the one the function was written for. Written for the test. */
library (icg_nocond) {
  cell (ICGx1_TEST) {
    pin (GCLK) {
      direction : output;
      timing () {
        related_pin : "CLK";
        timing_type : combinational;
      }
    }
  }
}
