module shp_count (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         lane_enable,
  input  logic [31:0]  seed,
  input  logic [8:0]   dest_count,

  input  logic         row_valid,
  input  logic         row_buffer,
  input  logic [63:0]  row_key,

  input  logic [127:0] hist_written,
  output logic         hist_ren,
  output logic         hist_rbuffer,
  output logic [5:0]   hist_raddr,
  input  logic [63:0]  hist_rdata0,
  input  logic [63:0]  hist_rdata1,
  output logic         hist_wen,
  output logic         hist_wbuffer,
  output logic [5:0]   hist_waddr,
  output logic [63:0]  hist_wdata,
  output logic [63:0]  hist_wmask,

  output logic [1:0]   pending
);

  // hash lane and reduce
  logic       lane_clk;
  logic       hash_valid;
  logic       hash_buffer;
  logic [31:0] hash;
  logic       dest_valid;
  logic       dest_buffer;
  logic [7:0] dest;

  shp_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // The key comes from the link input's skid multiplexer, which leaves too little of
  // the period for the lane's first constant multiply, so it is registered here first.
  logic        lane_valid;
  logic        lane_buffer;
  logic [63:0] lane_key;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) lane_valid <= 1'b0;
    else        lane_valid <= row_valid;
  end

  always_ff @(posedge lane_clk) begin
    lane_buffer <= row_buffer;
    lane_key    <= row_key;
  end

  shp_hash_lane #(.TagWidth(1)) u_lane (
    .clk       (lane_clk),
    .rst_n     (rst_n),
    .seed      (seed),
    .in_valid  (lane_valid),
    .in_key    (lane_key),
    .in_tag    (lane_buffer),
    .out_valid (hash_valid),
    .out_hash  (hash),
    .out_tag   (hash_buffer)
  );

  shp_reduce #(.TagWidth(1)) u_reduce (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .dest_count (dest_count),
    .in_valid   (hash_valid),
    .in_hash    (hash),
    .in_tag     (hash_buffer),
    .out_valid  (dest_valid),
    .out_dest   (dest),
    .out_tag    (dest_buffer)
  );

  // read stage
  logic       write_valid;
  logic       write_buffer;
  logic [5:0] write_word;
  logic [1:0] write_lane;
  logic       read_written;
  logic       collide;

  assign read_written = hist_written[{dest_buffer, dest[7:2]}];

  // The word written in this cycle cannot be read from the macro. Skip the
  // read and take the written value from the write stage instead.
  assign collide = write_valid && write_buffer == dest_buffer && write_word == dest[7:2];

  assign hist_ren     = dest_valid && !collide && read_written;
  assign hist_rbuffer = dest_buffer;
  assign hist_raddr   = dest[7:2];

  logic take_forward;
  logic take_read0;
  logic take_read1;
  logic keep_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) write_valid <= 1'b0;
    else        write_valid <= dest_valid;
  end

  always_ff @(posedge clk) begin
    write_buffer <= dest_buffer;
    write_word   <= dest[7:2];
    write_lane   <= dest[1:0];
    take_forward <= collide;
    take_read0   <= !collide && read_written && !dest_buffer;
    take_read1   <= !collide && read_written &&  dest_buffer;
    keep_lanes   <= collide || read_written;
  end

  // modify and write stage
  logic [3:0][8:0] base;
  logic [3:0][8:0] merged;
  logic [3:0][8:0] forward;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      base[i] = ({9{take_forward}} & forward[i])
              | ({9{take_read0}}   & hist_rdata0[16*i +: 9])
              | ({9{take_read1}}   & hist_rdata1[16*i +: 9]);
      merged[i] = (write_lane == 2'(i)) ? base[i] + 9'd1 : base[i];
    end
  end

  always_ff @(posedge clk) begin
    forward <= merged;
  end

  // a word not yet written in this batch is written whole, so counts left
  // from an earlier batch are cleared in the other three lanes
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      hist_wdata[16*i +: 16] = {7'd0, merged[i]};
      hist_wmask[16*i +: 16] = (!keep_lanes || write_lane == 2'(i)) ? 16'hffff : 16'h0000;
    end
  end

  assign hist_wen     = write_valid;
  assign hist_wbuffer = write_buffer;
  assign hist_waddr   = write_word;

  // rows of each buffer still on their way to the histogram
  for (genvar b = 0; b < 2; b++) begin : g_flight
    logic       enter;
    logic       leave;
    logic [3:0] in_flight;

    assign enter = row_valid && row_buffer == 1'(b);
    assign leave = write_valid && write_buffer == 1'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) in_flight <= 4'd0;
      else        in_flight <= in_flight + {3'd0, enter} - {3'd0, leave};
    end

    assign pending[b] = in_flight != 4'd0;
  end

endmodule
