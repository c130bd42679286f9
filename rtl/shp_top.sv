module shp_top #(
  parameter int NUM_SLICES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] s0_axis_tdata,
  input  logic [63:0]  s0_axis_tkeep,
  input  logic         s0_axis_tlast,
  input  logic         s0_axis_tvalid,
  output logic         s0_axis_tready,

  input  logic [511:0] s1_axis_tdata,
  input  logic [63:0]  s1_axis_tkeep,
  input  logic         s1_axis_tlast,
  input  logic         s1_axis_tvalid,
  output logic         s1_axis_tready,

  output logic [511:0] m0_axis_tdata,
  output logic [63:0]  m0_axis_tkeep,
  output logic [39:0]  m0_axis_tuser,
  output logic         m0_axis_tvalid,
  input  logic         m0_axis_tready,

  output logic [511:0] m1_axis_tdata,
  output logic [63:0]  m1_axis_tkeep,
  output logic [39:0]  m1_axis_tuser,
  output logic         m1_axis_tvalid,
  input  logic         m1_axis_tready,

  input  logic [519:0] ring_in,
  output logic [519:0] ring_out,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // slices 0 .. Columns-1 in the north row, the rest in the south row
  localparam int Columns = (NUM_SLICES + 1) / 2;

  // resets
  logic               core_gate_n;
  logic               egress_gate_n;
  logic               core_rst_n;
  logic [Columns-1:0] column_rst_n;
  logic               regs_rst_n;
  logic               apb_rst_n;
  logic               handshake_rst_n;

  shp_reset #(
    .NUM_COLUMNS (Columns)
  ) u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .core_gate_n     (core_gate_n),
    .egress_gate_n   (egress_gate_n),
    .core_rst_n      (core_rst_n),
    .column_rst_n    (column_rst_n),
    .regs_rst_n      (regs_rst_n),
    .apb_rst_n       (apb_rst_n),
    .handshake_rst_n (handshake_rst_n)
  );

  // configuration and status
  logic                         request;
  logic [9:0]                   request_word;
  logic                         request_write;
  logic [31:0]                  request_wdata;
  logic [3:0]                   request_strb;
  logic                         acknowledge;
  logic [31:0]                  response_rdata;
  logic                         response_error;

  logic                         ctrl_enable;
  logic [1:0]                   ctrl_port_enable;
  logic [Columns-1:0][31:0]     column_seed;
  logic [Columns-1:0][8:0]      column_dest_count;
  logic [Columns-1:0]           column_enable;

  logic [1:0][2:0]              in_rows_added;
  logic [1:0][2:0]              out_rows_sent;
  logic                         front_busy;
  logic                         egress_busy;

  shp_apb u_apb (
    .clk            (apb_pclk),
    .rst_n          (apb_rst_n),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .paddr          (apb_paddr),
    .pwdata         (apb_pwdata),
    .pstrb          (apb_pstrb),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .request        (request),
    .request_word   (request_word),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // slice signals
  logic [NUM_SLICES-1:0]        slice_rst_n;
  logic [NUM_SLICES-1:0]        slice_in_valid;
  logic [NUM_SLICES-1:0]        slice_in_ready;
  logic [NUM_SLICES-1:0]        slice_in_close;
  logic [NUM_SLICES-1:0][127:0] slice_in_row;
  logic [NUM_SLICES-1:0]        slice_out_valid;
  logic [NUM_SLICES-1:0]        slice_out_ready;
  logic [NUM_SLICES-1:0][127:0] slice_out_row;
  logic [NUM_SLICES-1:0][7:0]   slice_out_dest;
  logic [NUM_SLICES-1:0]        slice_out_run_start;
  logic [NUM_SLICES-1:0]        slice_out_batch_end;
  logic [NUM_SLICES-1:0][31:0]  slice_seed;
  logic [NUM_SLICES-1:0][8:0]   slice_dest_count;
  logic [NUM_SLICES-1:0]        slice_enable;
  logic [NUM_SLICES-1:0]        slice_batch_done;
  logic [NUM_SLICES-1:0]        slice_idle;
  logic [NUM_SLICES-1:0][3:0]   slice_scan_in;
  logic [NUM_SLICES-1:0][3:0]   slice_scan_out;

  // station signals
  logic [NUM_SLICES-1:0]        deal_valid;
  logic                         deal_close;
  logic [NUM_SLICES-1:0][127:0] deal_row;
  logic [NUM_SLICES-1:0]        link_ready;
  logic [NUM_SLICES-1:0]        link_busy;
  logic [NUM_SLICES-1:0]        lane_valid;
  logic [NUM_SLICES-1:0]        lane_ready;
  logic [NUM_SLICES-1:0][137:0] lane_data;
  logic [NUM_SLICES-1:0]        lane_busy;

  shp_core_regs #(
    .NUM_SLICES  (NUM_SLICES),
    .NUM_COLUMNS (Columns)
  ) u_core_regs (
    .clk               (clk),
    .rst_n             (regs_rst_n),
    .handshake_rst_n   (handshake_rst_n),
    .request           (request),
    .request_word      (request_word),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .request_strb      (request_strb),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .ctrl_enable       (ctrl_enable),
    .ctrl_port_enable  (ctrl_port_enable),
    .column_seed       (column_seed),
    .column_dest_count (column_dest_count),
    .column_enable     (column_enable),
    .in_rows_added     (in_rows_added),
    .out_rows_sent     (out_rows_sent),
    .batch_done        (slice_batch_done),
    .front_busy        (front_busy),
    .link_busy         (link_busy),
    .lane_busy         (lane_busy),
    .egress_busy       (egress_busy),
    .slice_idle        (slice_idle)
  );

  // ingress ports and dealer
  logic [1:0]             ready_next;
  logic [1:0]             accept;
  logic [1:0][3:0]        accept_keep;
  logic [1:0]             accept_last;
  logic [1:0][3:0][127:0] port_row;

  shp_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .gate_n      (core_gate_n),
    .scan_en     (scan_en),
    .tdata       ({s1_axis_tdata, s0_axis_tdata}),
    .tkeep       ({s1_axis_tkeep, s0_axis_tkeep}),
    .tlast       ({s1_axis_tlast, s0_axis_tlast}),
    .tvalid      ({s1_axis_tvalid, s0_axis_tvalid}),
    .tready      ({s1_axis_tready, s0_axis_tready}),
    .ready_next  (ready_next),
    .accept      (accept),
    .accept_keep (accept_keep),
    .accept_last (accept_last),
    .port_row    (port_row),
    .rows_added  (in_rows_added)
  );

  shp_dealer #(
    .NUM_SLICES (NUM_SLICES)
  ) u_dealer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enable      (ctrl_enable),
    .port_enable (ctrl_port_enable),
    .offer       ({s1_axis_tvalid, s0_axis_tvalid}),
    .accept      (accept),
    .accept_keep (accept_keep),
    .accept_last (accept_last),
    .port_row    (port_row),
    .ready_next  (ready_next),
    .deal_valid  (deal_valid),
    .deal_close  (deal_close),
    .deal_row    (deal_row),
    .link_ready  (link_ready),
    .slice_ready (slice_in_ready),
    .busy        (front_busy)
  );

  // stations, column wiring and scan order of each slice
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    localparam bit North  = s < Columns;
    localparam int Column = North ? s : s - Columns;

    shp_link_station #(
      .WIDTH (129)
    ) u_link_station (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .up_valid   (deal_valid[s]),
      .up_ready   (link_ready[s]),
      .up_data    ({deal_close, deal_row[s]}),
      .down_valid (slice_in_valid[s]),
      .down_ready (slice_in_ready[s]),
      .down_data  ({slice_in_close[s], slice_in_row[s]}),
      .busy       (link_busy[s])
    );

    shp_link_station #(
      .WIDTH (138)
    ) u_lane_station (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .up_valid   (slice_out_valid[s]),
      .up_ready   (slice_out_ready[s]),
      .up_data    ({slice_out_batch_end[s], slice_out_run_start[s], slice_out_dest[s],
                    slice_out_row[s]}),
      .down_valid (lane_valid[s]),
      .down_ready (lane_ready[s]),
      .down_data  (lane_data[s]),
      .busy       (lane_busy[s])
    );

    assign slice_rst_n[s]      = column_rst_n[Column];
    assign slice_seed[s]       = column_seed[Column];
    assign slice_dest_count[s] = column_dest_count[Column];
    assign slice_enable[s]     = column_enable[Column];

    if (Column == 0) begin : g_chain_start
      assign slice_scan_in[s] = North ? scan_in[3:0] : scan_in[7:4];
    end else begin : g_chain_next
      assign slice_scan_in[s] = slice_scan_out[s-1];
    end
  end

  // scan chains through each row of slices, the top's own chains unstitched
  assign scan_out[3:0]  = slice_scan_out[Columns-1];
  assign scan_out[7:4]  = slice_scan_out[NUM_SLICES-1];
  assign scan_out[15:8] = 8'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in[15:8];

  // egress
  shp_egress #(
    .NUM_SLICES (NUM_SLICES)
  ) u_egress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .gate_n     (egress_gate_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_data  (lane_data),
    .tdata      ({m1_axis_tdata, m0_axis_tdata}),
    .tkeep      ({m1_axis_tkeep, m0_axis_tkeep}),
    .tuser      ({m1_axis_tuser, m0_axis_tuser}),
    .tvalid     ({m1_axis_tvalid, m0_axis_tvalid}),
    .tready     ({m1_axis_tready, m0_axis_tready}),
    .rows_sent  (out_rows_sent),
    .busy       (egress_busy)
  );

  // ring link
  shp_ring u_ring (
    .clk      (clk),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  // slices
  shp_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .in_valid        (slice_in_valid[0]),
    .in_ready        (slice_in_ready[0]),
    .in_close        (slice_in_close[0]),
    .in_row          (slice_in_row[0]),
    .out_valid       (slice_out_valid[0]),
    .out_ready       (slice_out_ready[0]),
    .out_row         (slice_out_row[0]),
    .out_dest        (slice_out_dest[0]),
    .out_run_start   (slice_out_run_start[0]),
    .out_batch_end   (slice_out_batch_end[0]),
    .cfg_seed        (slice_seed[0]),
    .cfg_dest_count  (slice_dest_count[0]),
    .cfg_enable      (slice_enable[0]),
    .stat_batch_done (slice_batch_done[0]),
    .stat_idle       (slice_idle[0]),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[0]),
    .scan_out        (slice_scan_out[0])
  );

  shp_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .in_valid        (slice_in_valid[1]),
    .in_ready        (slice_in_ready[1]),
    .in_close        (slice_in_close[1]),
    .in_row          (slice_in_row[1]),
    .out_valid       (slice_out_valid[1]),
    .out_ready       (slice_out_ready[1]),
    .out_row         (slice_out_row[1]),
    .out_dest        (slice_out_dest[1]),
    .out_run_start   (slice_out_run_start[1]),
    .out_batch_end   (slice_out_batch_end[1]),
    .cfg_seed        (slice_seed[1]),
    .cfg_dest_count  (slice_dest_count[1]),
    .cfg_enable      (slice_enable[1]),
    .stat_batch_done (slice_batch_done[1]),
    .stat_idle       (slice_idle[1]),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[1]),
    .scan_out        (slice_scan_out[1])
  );

  shp_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .in_valid        (slice_in_valid[2]),
    .in_ready        (slice_in_ready[2]),
    .in_close        (slice_in_close[2]),
    .in_row          (slice_in_row[2]),
    .out_valid       (slice_out_valid[2]),
    .out_ready       (slice_out_ready[2]),
    .out_row         (slice_out_row[2]),
    .out_dest        (slice_out_dest[2]),
    .out_run_start   (slice_out_run_start[2]),
    .out_batch_end   (slice_out_batch_end[2]),
    .cfg_seed        (slice_seed[2]),
    .cfg_dest_count  (slice_dest_count[2]),
    .cfg_enable      (slice_enable[2]),
    .stat_batch_done (slice_batch_done[2]),
    .stat_idle       (slice_idle[2]),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[2]),
    .scan_out        (slice_scan_out[2])
  );

  shp_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .in_valid        (slice_in_valid[3]),
    .in_ready        (slice_in_ready[3]),
    .in_close        (slice_in_close[3]),
    .in_row          (slice_in_row[3]),
    .out_valid       (slice_out_valid[3]),
    .out_ready       (slice_out_ready[3]),
    .out_row         (slice_out_row[3]),
    .out_dest        (slice_out_dest[3]),
    .out_run_start   (slice_out_run_start[3]),
    .out_batch_end   (slice_out_batch_end[3]),
    .cfg_seed        (slice_seed[3]),
    .cfg_dest_count  (slice_dest_count[3]),
    .cfg_enable      (slice_enable[3]),
    .stat_batch_done (slice_batch_done[3]),
    .stat_idle       (slice_idle[3]),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[3]),
    .scan_out        (slice_scan_out[3])
  );

  shp_slice u_slice_4 (
    .clk             (clk),
    .rst_n           (slice_rst_n[4]),
    .in_valid        (slice_in_valid[4]),
    .in_ready        (slice_in_ready[4]),
    .in_close        (slice_in_close[4]),
    .in_row          (slice_in_row[4]),
    .out_valid       (slice_out_valid[4]),
    .out_ready       (slice_out_ready[4]),
    .out_row         (slice_out_row[4]),
    .out_dest        (slice_out_dest[4]),
    .out_run_start   (slice_out_run_start[4]),
    .out_batch_end   (slice_out_batch_end[4]),
    .cfg_seed        (slice_seed[4]),
    .cfg_dest_count  (slice_dest_count[4]),
    .cfg_enable      (slice_enable[4]),
    .stat_batch_done (slice_batch_done[4]),
    .stat_idle       (slice_idle[4]),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[4]),
    .scan_out        (slice_scan_out[4])
  );

  shp_slice u_slice_5 (
    .clk             (clk),
    .rst_n           (slice_rst_n[5]),
    .in_valid        (slice_in_valid[5]),
    .in_ready        (slice_in_ready[5]),
    .in_close        (slice_in_close[5]),
    .in_row          (slice_in_row[5]),
    .out_valid       (slice_out_valid[5]),
    .out_ready       (slice_out_ready[5]),
    .out_row         (slice_out_row[5]),
    .out_dest        (slice_out_dest[5]),
    .out_run_start   (slice_out_run_start[5]),
    .out_batch_end   (slice_out_batch_end[5]),
    .cfg_seed        (slice_seed[5]),
    .cfg_dest_count  (slice_dest_count[5]),
    .cfg_enable      (slice_enable[5]),
    .stat_batch_done (slice_batch_done[5]),
    .stat_idle       (slice_idle[5]),
    .scan_en         (scan_en),
    .scan_in         (slice_scan_in[5]),
    .scan_out        (slice_scan_out[5])
  );

  if (NUM_SLICES > 6) begin : g_slice_6
    shp_slice u_slice_6 (
      .clk             (clk),
      .rst_n           (slice_rst_n[6]),
      .in_valid        (slice_in_valid[6]),
      .in_ready        (slice_in_ready[6]),
      .in_close        (slice_in_close[6]),
      .in_row          (slice_in_row[6]),
      .out_valid       (slice_out_valid[6]),
      .out_ready       (slice_out_ready[6]),
      .out_row         (slice_out_row[6]),
      .out_dest        (slice_out_dest[6]),
      .out_run_start   (slice_out_run_start[6]),
      .out_batch_end   (slice_out_batch_end[6]),
      .cfg_seed        (slice_seed[6]),
      .cfg_dest_count  (slice_dest_count[6]),
      .cfg_enable      (slice_enable[6]),
      .stat_batch_done (slice_batch_done[6]),
      .stat_idle       (slice_idle[6]),
      .scan_en         (scan_en),
      .scan_in         (slice_scan_in[6]),
      .scan_out        (slice_scan_out[6])
    );
  end

  if (NUM_SLICES > 7) begin : g_slice_7
    shp_slice u_slice_7 (
      .clk             (clk),
      .rst_n           (slice_rst_n[7]),
      .in_valid        (slice_in_valid[7]),
      .in_ready        (slice_in_ready[7]),
      .in_close        (slice_in_close[7]),
      .in_row          (slice_in_row[7]),
      .out_valid       (slice_out_valid[7]),
      .out_ready       (slice_out_ready[7]),
      .out_row         (slice_out_row[7]),
      .out_dest        (slice_out_dest[7]),
      .out_run_start   (slice_out_run_start[7]),
      .out_batch_end   (slice_out_batch_end[7]),
      .cfg_seed        (slice_seed[7]),
      .cfg_dest_count  (slice_dest_count[7]),
      .cfg_enable      (slice_enable[7]),
      .stat_batch_done (slice_batch_done[7]),
      .stat_idle       (slice_idle[7]),
      .scan_en         (scan_en),
      .scan_in         (slice_scan_in[7]),
      .scan_out        (slice_scan_out[7])
    );
  end

endmodule
