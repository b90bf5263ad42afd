module dpm_reset_sync #(
  parameter int PINS = 1,
  // 1: rst_n falls and rises in step with clk
  parameter bit SAMPLED = 1'b0
) (
  input  logic            clk,
  input  logic            arst_n,
  input  logic            scan_mode,
  output logic            rst_n,
  output logic [PINS-1:0] pin_rst_n
);

  logic            meta_q;
  logic            sync_q;
  logic [PINS-1:0] pin_q;

  if (SAMPLED) begin : g_sampled
    // meta_q and sync_q take no reset, so every synchronous reset sees the fall at one edge, the second
    // after the first edge that samples arst_n low, and the release at the same edge as the other form
    always_ff @(posedge clk) begin
      meta_q <= arst_n;
      sync_q <= meta_q;
    end

    /* verilator lint_off SYNCASYNCNET */
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        pin_q <= '0;
      end else begin
        pin_q <= PINS'({pin_q, sync_q});
      end
    end
    /* verilator lint_on SYNCASYNCNET */
  end else begin : g_async
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        meta_q <= 1'b0;
        sync_q <= 1'b0;
        pin_q  <= '0;
      end else begin
        meta_q <= 1'b1;
        sync_q <= meta_q;
        pin_q  <= PINS'({pin_q, sync_q});
      end
    end
  end

  // pin_q drives only the reset gates at output pins, one copy per group of pins, apart from the reset tree.
  // It is cleared at once by arst_n, and each copy is released a cycle after the one before, while the flops
  // behind those gates are still low.
  // scan bypass so the chains control every reset
  assign rst_n     = scan_mode ? arst_n : sync_q;
  assign pin_rst_n = scan_mode ? {PINS{arst_n}} : pin_q;

endmodule
