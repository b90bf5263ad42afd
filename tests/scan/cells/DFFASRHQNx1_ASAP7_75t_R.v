module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  // SETN wins when both are low, as in the kit model
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
