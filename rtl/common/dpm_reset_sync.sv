module dpm_reset_sync #(
  parameter int PINS = 1,
  // 1: rst_n falls and rises in step with clk, and the pin copies keep a chain of their own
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
  logic            pin_source;
  logic [PINS-1:0] pin_q;

  /* verilator lint_off SYNCASYNCNET */
  if (SAMPLED) begin : g_sampled
    // meta_q and sync_q take no reset, so every synchronous reset sees the fall at one edge, the second
    // after the first edge that samples arst_n low, and the release at the same edge as the pin chain's
    // second stage
    logic pin_meta_q;
    logic pin_sync_q;

    always_ff @(posedge clk) begin
      meta_q <= arst_n;
      sync_q <= meta_q;
    end

    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        pin_meta_q <= 1'b0;
        pin_sync_q <= 1'b0;
      end else begin
        pin_meta_q <= 1'b1;
        pin_sync_q <= pin_meta_q;
      end
    end

    assign pin_source = pin_sync_q;
  end else begin : g_async
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        meta_q <= 1'b0;
        sync_q <= 1'b0;
      end else begin
        meta_q <= 1'b1;
        sync_q <= meta_q;
      end
    end

    assign pin_source = sync_q;
  end

  // pin_q drives only the reset gates at output pins, one copy per group of pins, apart from the reset tree.
  // It is cleared at once by arst_n, and each copy is released a cycle after the one before, while the flops
  // behind those gates are still low.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      pin_q <= '0;
    end else begin
      pin_q <= PINS'({pin_q, pin_source});
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // scan bypass so the chains control every reset
  assign rst_n     = scan_mode ? arst_n : sync_q;
  assign pin_rst_n = scan_mode ? {PINS{arst_n}} : pin_q;

endmodule
