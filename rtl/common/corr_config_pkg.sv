// Lane sizing

package corr_config_pkg;

  // Taps a slot, chosen from the first synthesis as the count nearest the planned lane size
  localparam int TAPS = 4;

endpackage
