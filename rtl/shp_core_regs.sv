module shp_core_regs #(
  parameter int NUM_SLICES  = 8,
  parameter int NUM_COLUMNS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         handshake_rst_n,

  input  logic                         request,
  input  logic [9:0]                   request_word,
  input  logic                         request_write,
  input  logic [31:0]                  request_wdata,
  input  logic [3:0]                   request_strb,
  output logic                         acknowledge,
  output logic [31:0]                  response_rdata,
  output logic                         response_error,

  output logic                         ctrl_enable,
  output logic [1:0]                   ctrl_port_enable,
  output logic [NUM_COLUMNS-1:0][31:0] column_seed,
  output logic [NUM_COLUMNS-1:0][8:0]  column_dest_count,
  output logic [NUM_COLUMNS-1:0]       column_enable,

  input  logic [1:0][2:0]              in_rows_added,
  input  logic [1:0][2:0]              out_rows_sent,
  input  logic [NUM_SLICES-1:0]        batch_done,

  input  logic                         front_busy,
  input  logic [NUM_SLICES-1:0]        link_busy,
  input  logic [NUM_SLICES-1:0]        lane_busy,
  input  logic                         egress_busy,
  input  logic [NUM_SLICES-1:0]        slice_idle
);

  localparam int IdleHold = 8;
  localparam int Words    = 8 + NUM_SLICES;

  // access handshake
  // The handshake takes the APB reset alone. A core reset neither drops an
  // acknowledge that is on its way to the APB side nor lets a request that was
  // already served be taken again. While the core is in reset the acknowledge can
  // only fall, and a new request waits for the release.
  logic request_seen;
  logic access;

  shp_sync u_request_sync (
    .clk   (clk),
    .rst_n (handshake_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign access = request_seen && !acknowledge && rst_n;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) acknowledge <= 1'b0;
    else if (!rst_n)      acknowledge <= acknowledge && request_seen;
    else                  acknowledge <= request_seen;
  end

  // configuration registers
  logic [2:0]  ctrl;
  logic [31:0] seed;
  logic [8:0]  dest_count;

  assign ctrl_enable      = ctrl[0];
  assign ctrl_port_enable = ctrl[2:1];

  // counters
  logic [1:0][31:0]            in_rows;
  logic [1:0][31:0]            out_rows;
  logic [NUM_SLICES-1:0][31:0] batches;

  // remote inputs cross the spine in a cycle of their own
  logic [1:0][2:0]        out_rows_sampled;
  logic [NUM_SLICES-1:0]  batch_done_sampled;
  logic [NUM_SLICES-1:0]  link_busy_sampled;
  logic [NUM_SLICES-1:0]  lane_busy_sampled;
  logic                   egress_busy_sampled;
  logic [NUM_SLICES-1:0]  slice_idle_sampled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_rows_sampled    <= '0;
      batch_done_sampled  <= '0;
      link_busy_sampled   <= '0;
      lane_busy_sampled   <= '0;
      egress_busy_sampled <= 1'b0;
      slice_idle_sampled  <= '1;
    end else begin
      out_rows_sampled    <= out_rows_sent;
      batch_done_sampled  <= batch_done;
      link_busy_sampled   <= link_busy;
      lane_busy_sampled   <= lane_busy;
      egress_busy_sampled <= egress_busy;
      slice_idle_sampled  <= slice_idle;
    end
  end

  // The synthesis flow maps a wide add to a ripple of adder cells, which is
  // too slow for 32 bits. Only the four low bits take the amount. Above them
  // four groups of seven bits count carries, and a registered flag per group
  // (all bits one) lets the carry skip the groups below.
  localparam int Counters = 4 + NUM_SLICES;

  logic [Counters-1:0][2:0]  count_amount;
  logic [Counters-1:0][31:0] count_value;

  for (genvar p = 0; p < 2; p++) begin : g_port_count
    assign count_amount[p]     = in_rows_added[p];
    assign count_amount[2 + p] = out_rows_sampled[p];
    assign in_rows[p]          = count_value[p];
    assign out_rows[p]         = count_value[2 + p];
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice_count
    assign count_amount[4 + s] = {2'b00, batch_done_sampled[s]};
    assign batches[s]          = count_value[4 + s];
  end

  for (genvar k = 0; k < Counters; k++) begin : g_counter
    logic [3:0]      low;
    logic [3:0][6:0] group;
    logic [2:0]      group_full;
    logic [4:0]      low_sum;
    logic [3:0]      carry;
    logic [3:0][6:0] group_next;

    assign low_sum = {1'b0, low} + {2'b00, count_amount[k]};

    assign carry[0] = low_sum[4];
    assign carry[1] = low_sum[4] && group_full[0];
    assign carry[2] = low_sum[4] && group_full[0] && group_full[1];
    assign carry[3] = low_sum[4] && group_full[0] && group_full[1] && group_full[2];

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign group_next[g] = group[g] + 7'(carry[g]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low        <= 4'd0;
        group      <= '0;
        group_full <= 3'b000;
      end else begin
        low   <= low_sum[3:0];
        group <= group_next;
        for (int g = 0; g < 3; g++) begin
          group_full[g] <= group_next[g] == 7'h7f;
        end
      end
    end

    assign count_value[k] = {group, low};
  end

  // idle status
  // A row that has just entered a slice shows in its stat_idle a cycle or
  // two later, while the station it left is already empty. IDLE therefore
  // rises only after the whole partitioner has looked quiet for IdleHold
  // cycles in a row.
  logic       quiet;
  logic [3:0] quiet_cycles;
  logic       idle;

  assign quiet = !front_busy && !egress_busy_sampled
              && !(|link_busy_sampled) && !(|lane_busy_sampled)
              && (&slice_idle_sampled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_cycles <= 4'(IdleHold);
    end else if (!quiet) begin
      quiet_cycles <= 4'd0;
    end else if (quiet_cycles != 4'(IdleHold)) begin
      quiet_cycles <= quiet_cycles + 4'd1;
    end
  end

  assign idle = (quiet_cycles == 4'(IdleHold)) && !front_busy;

  // register file
  logic [31:0] strobe_mask;
  logic [31:0] ctrl_word;
  logic [31:0] dest_word;
  logic [31:0] status_word;
  logic [2:0]  ctrl_merged;
  logic [31:0] seed_merged;
  logic [31:0] dest_merged;

  for (genvar b = 0; b < 4; b++) begin : g_strobe
    assign strobe_mask[8*b +: 8] = {8{request_strb[b]}};
  end

  assign ctrl_word   = {29'd0, ctrl};
  assign dest_word   = {23'd0, dest_count};
  assign status_word = {20'd0, 4'(NUM_SLICES), 7'd0, idle};

  assign ctrl_merged = (ctrl       & ~strobe_mask[2:0]) | (request_wdata[2:0] & strobe_mask[2:0]);
  assign seed_merged = (seed       & ~strobe_mask) | (request_wdata & strobe_mask);
  assign dest_merged = (dest_word  & ~strobe_mask) | (request_wdata & strobe_mask);

  logic        known;
  logic        writable;
  logic [31:0] read_data;

  assign known    = 32'(request_word) < Words;
  assign writable = request_word < 10'd3;

  always_comb begin
    case (request_word)
      10'd0:   read_data = ctrl_word;
      10'd1:   read_data = seed;
      10'd2:   read_data = dest_word;
      10'd3:   read_data = status_word;
      10'd4:   read_data = in_rows[0];
      10'd5:   read_data = in_rows[1];
      10'd6:   read_data = out_rows[0];
      10'd7:   read_data = out_rows[1];
      default: read_data = '0;
    endcase
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (request_word == 10'(8 + s)) read_data = batches[s];
    end
  end

  // access checks
  logic config_locked;
  logic dest_range_error;
  logic error;

  assign config_locked    = ctrl[0] || !idle;
  assign dest_range_error = (dest_merged < 32'd2) || (dest_merged > 32'd256);

  always_comb begin
    error = 1'b0;
    if (!known) begin
      error = 1'b1;
    end else if (request_write) begin
      if (!writable) begin
        error = 1'b1;
      end else if (request_word == 10'd1) begin
        error = config_locked;
      end else if (request_word == 10'd2) begin
        error = config_locked || dest_range_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl       <= 3'd0;
      seed       <= 32'd0;
      dest_count <= 9'd256;
    end else if (access && request_write && !error) begin
      case (request_word)
        10'd0:   ctrl       <= ctrl_merged;
        10'd1:   seed       <= seed_merged;
        10'd2:   dest_count <= dest_merged[8:0];
        default: ;
      endcase
    end
  end

  // response, held with acknowledge
  always_ff @(posedge clk) begin
    if (access) begin
      response_rdata <= request_write ? 32'd0 : read_data;
      response_error <= error;
    end
  end

  // copies next to the slice columns, kept apart in synthesis
  (* keep *)
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      column_seed[c]       <= seed;
      column_dest_count[c] <= dest_count;
      column_enable[c]     <= ctrl[0];
    end
  end

endmodule
