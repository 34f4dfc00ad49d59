// Set and reset flop cell model

module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  // Give SETN priority as the cell does, and load an unknown value on a clock
  // edge while either pin is unknown
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (SETN === 1'b0) begin
      QN <= 1'b0;
    end else if (RESETN === 1'b0) begin
      QN <= 1'b1;
    end else if (SETN === 1'b1 && RESETN === 1'b1) begin
      QN <= !D;
    end else begin
      QN <= 1'bx;
    end
  end

endmodule
