module scan_harness (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out
);

  // both clocks run at the shift period, and functional inputs stay open
  dpm_top dut (
    .core_clk   (clk),
    .core_rst_n (1'b1),
    .reg_clk    (clk),
    .reg_rst_n  (1'b1),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
