module shp_reset #(
  parameter int NUM_COLUMNS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   apb_pclk,
  input  logic                   apb_presetn,

  output logic                   core_gate_n,
  output logic                   egress_gate_n,
  output logic                   core_rst_n,
  output logic [NUM_COLUMNS-1:0] column_rst_n,
  output logic                   regs_rst_n,
  output logic                   apb_rst_n,
  output logic                   handshake_rst_n
);

  // synchronizers
  shp_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (core_gate_n)
  );

  shp_reset_sync u_apb_sync (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .rst_sync_n (apb_rst_n)
  );

  // APB reset in the core domain, for the core side of the register handshake
  logic handshake_sync_n;

  shp_reset_sync u_handshake_sync (
    .clk        (clk),
    .rst_n      (apb_presetn),
    .rst_sync_n (handshake_sync_n)
  );

  // A register after the synchronizer makes the handshake reset change only on clk
  // edges, so that the request synchronizer, the acknowledge and the access switch
  // together.
  always_ff @(posedge clk) begin
    handshake_rst_n <= handshake_sync_n;
  end

  // egress gate
  // A copy of the gate for the east edge, where tvalid leaves, so that the port
  // does not wait for a wire across the die. It asserts with rst_n and releases
  // one edge after core_gate_n, while the egress registers are still in reset.
  DFFASRHQNx1_ASAP7_75t_R u_egress_sync (
    .QN     (egress_gate_n),
    .D      (!core_gate_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .CLK    (clk)
  );

  // core reset pipeline
  // The slices register rst_n once more inside, so the top logic takes its
  // reset one stage further down than the slice pins and both leave reset on
  // the same edge.
  logic                   spine_rst_n;
  logic [NUM_COLUMNS-1:0] column_stage_n;
  logic [1:0]             top_stage_n;

  always_ff @(posedge clk) begin
    spine_rst_n <= core_gate_n;
    top_stage_n <= {top_stage_n[0], spine_rst_n};
  end

  // column stages
  // Preset by core_gate_n, so the slice pins fall with rst_n before any edge. A cell
  // for each column also keeps the copies apart, which synthesis merged as plain
  // registers.
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    shp_reset_stage u_stage (
      .clk   (clk),
      .rst_n (core_gate_n),
      .d     (spine_rst_n),
      .q     (column_stage_n[c])
    );
  end

  assign column_rst_n = column_stage_n;

  // asserts at once through the synchronizer
  assign core_rst_n = top_stage_n[1] && core_gate_n;

  // The register file takes the pipeline's register output alone, so that its
  // registers and its access switch on one edge, and an access is performed either
  // wholly before a core reset or after it. It leaves reset with core_rst_n.
  assign regs_rst_n = top_stage_n[1];

endmodule
