module shp_slice (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_close,
  input  logic [127:0] in_row,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_row,
  output logic [7:0]   out_dest,
  output logic         out_run_start,
  output logic         out_batch_end,

  input  logic [31:0]  cfg_seed,
  input  logic [8:0]   cfg_dest_count,
  input  logic         cfg_enable,

  output logic         stat_batch_done,
  output logic         stat_idle,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // reset register
  // Preset by rst_n, so the SRAMs are idle from power-up whatever the start state, and
  // released one edge after rst_n rises.
  logic reset_n;

  shp_reset_stage u_reset_stage (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_n),
    .q     (reset_n)
  );

  // scan chains are stitched by the flow
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;

  logic         head_valid;
  logic         head_close;
  logic [127:0] head_row;
  logic         head_pop;
  logic         link_busy;

  shp_link_in u_link_in (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_close   (in_close),
    .in_row     (in_row),
    .head_valid (head_valid),
    .head_close (head_close),
    .head_row   (head_row),
    .head_pop   (head_pop),
    .busy       (link_busy)
  );

  shp_batch_engine u_engine (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_close      (head_close),
    .head_row        (head_row),
    .head_pop        (head_pop),
    .link_busy       (link_busy),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_row         (out_row),
    .out_dest        (out_dest),
    .out_run_start   (out_run_start),
    .out_batch_end   (out_batch_end),
    .cfg_seed        (cfg_seed),
    .cfg_dest_count  (cfg_dest_count),
    .cfg_enable      (cfg_enable),
    .stat_batch_done (stat_batch_done),
    .stat_idle       (stat_idle)
  );

endmodule
