module shp_egress #(
  parameter int NUM_SLICES = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         gate_n,
  input  logic                         scan_en,

  input  logic [NUM_SLICES-1:0]        lane_valid,
  output logic [NUM_SLICES-1:0]        lane_ready,
  input  logic [NUM_SLICES-1:0][137:0] lane_data,

  output logic [1:0][511:0]            tdata,
  output logic [1:0][63:0]             tkeep,
  output logic [1:0][39:0]             tuser,
  output logic [1:0]                   tvalid,
  input  logic [1:0]                   tready,

  output logic [1:0][2:0]              rows_sent,
  output logic                         busy
);

  // a beat moves as a whole, so a held beat also keeps its empty lanes empty
  logic [1:0] beat_valid;
  logic [1:0] beat_move;

  assign beat_move = ~beat_valid | tready;
  assign tvalid    = beat_valid & {2{gate_n}};

  logic [7:0]         out_valid;
  logic [7:0][137:0]  out_data;
  logic [7:0]         out_valid_next;
  logic [7:0]         skid_valid_next;

  for (genvar s = 0; s < 8; s++) begin : g_lane
    localparam int Port = s / 4;
    localparam int Lane = s % 4;

    if (s < NUM_SLICES) begin : g_used
      // The lane station sees the registered ready a cycle late, so a row can
      // still arrive while the beat is held. The skid register takes it.
      logic         valid;
      logic         skid_valid;
      logic [137:0] skid_data;
      logic         ready;
      logic         incoming;
      logic         out_clk;
      logic [137:0] out_register;
      logic         skid_clk;

      assign incoming           = lane_valid[s] && ready;
      assign out_valid_next[s]  = beat_move[Port] ? (skid_valid || incoming) : valid;
      assign skid_valid_next[s] = !beat_move[Port] && (skid_valid || incoming);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid      <= 1'b0;
          skid_valid <= 1'b0;
          ready      <= 1'b0;
        end else begin
          valid      <= out_valid_next[s];
          skid_valid <= skid_valid_next[s];
          ready      <= !skid_valid_next[s];
        end
      end

      assign out_valid[s]  = valid;
      assign lane_ready[s] = ready;

      // beat register
      shp_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (beat_move[Port] && (skid_valid || lane_valid[s])),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
      );

      always_ff @(posedge out_clk) begin
        out_register <= skid_valid ? skid_data : lane_data[s];
      end

      assign out_data[s] = out_register;

      // skid register
      shp_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (!skid_valid && !beat_move[Port] && lane_valid[s]),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_data <= lane_data[s];
      end
    end else begin : g_unused
      assign out_valid[s]       = 1'b0;
      assign out_data[s]        = '0;
      assign out_valid_next[s]  = 1'b0;
      assign skid_valid_next[s] = 1'b0;
    end

    // port lane
    assign tdata[Port][128*Lane +: 128] = out_data[s][127:0];
    assign tuser[Port][10*Lane +: 10]   = out_data[s][137:128];
    assign tkeep[Port][16*Lane +: 16]   = {16{out_valid[s]}};
  end

  // beat valid and rows sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 2'b00;
      rows_sent  <= '0;
      busy       <= 1'b0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        beat_valid[q] <= |out_valid_next[4*q +: 4];
        if (beat_valid[q] && tready[q]) begin
          rows_sent[q] <= 3'(out_valid[4*q]) + 3'(out_valid[4*q+1])
                        + 3'(out_valid[4*q+2]) + 3'(out_valid[4*q+3]);
        end else begin
          rows_sent[q] <= 3'd0;
        end
      end
      busy <= (|out_valid_next) || (|skid_valid_next);
    end
  end

endmodule
