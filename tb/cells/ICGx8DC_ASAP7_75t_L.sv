// Clock gate cell model: the kit's ICGx8DC has the function of ICGx1 with a
// stronger output, so this model is that cell's model

module ICGx8DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
