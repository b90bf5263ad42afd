module scan_harness (
  input  logic       clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // functional inputs stay open, so no shift result can depend on them
  dpm_part dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
