module shp_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // The cell output is QN, so D takes the inverted input. SETN presets the cell
  // (QN = 0), which holds q low from the moment rst_n falls, before any edge.
  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .QN     (q),
    .D      (!d),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .CLK    (clk)
  );

endmodule
