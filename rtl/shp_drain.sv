module shp_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         buffer,
  input  logic [8:0]   row_count,
  input  logic [255:0] map,
  output logic         active,
  output logic [8:0]   position,
  output logic         search_end,
  output logic         last_read,
  output logic         busy,

  output logic         offset_ren,
  output logic [5:0]   offset_raddr,
  input  logic [63:0]  offset_rdata0,
  input  logic [63:0]  offset_rdata1,

  output logic         output_ren,
  output logic [7:0]   output_addr,
  input  logic [127:0] output_rdata0,
  input  logic [127:0] output_rdata1,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_row,
  output logic [7:0]   out_dest,
  output logic         out_run_start,
  output logic         out_batch_end,

  output logic         stat_batch_done
);

  // next occupied destination at or above the search position
  logic [255:0] above;
  logic [255:0] candidates;
  logic [15:0]  group_above;
  logic [15:0]  group_equal;
  logic [15:0]  lane_at_or_above;
  logic [15:0]  group_any;
  logic [3:0]   first_group;
  logic [15:0]  group_bits;
  logic [3:0]   first_lane;
  logic         found;
  logic [7:0]   found_dest;

  assign group_above      = position[8] ? 16'd0 : 16'hfffe << position[7:4];
  assign group_equal      = position[8] ? 16'd0 : 16'h0001 << position[7:4];
  assign lane_at_or_above = 16'hffff << position[3:0];

  for (genvar d = 0; d < 256; d++) begin : g_above
    assign above[d] = group_above[d/16] || (group_equal[d/16] && lane_at_or_above[d%16]);
  end

  // The map is searched from a register, because the buffer select and its fanout left
  // too little of the period. The copy is a cycle old, which is safe because the scan
  // rewrites a word of the map only once the search position has passed it.
  logic [255:0] map_held;

  always_ff @(posedge clk) begin
    map_held <= map;
  end

  assign candidates = map_held & above;

  always_comb begin
    for (int g = 0; g < 16; g++) group_any[g] = |candidates[16*g +: 16];
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) if (group_any[g]) first_group = 4'(g);
    group_bits = candidates[16*first_group +: 16];
    first_lane = 4'd0;
    for (int i = 15; i >= 0; i--) if (group_bits[i]) first_lane = 4'(i);
  end

  assign found      = |group_any;
  assign found_dest = {first_group, first_lane};

  // run queue of (destination, end offset)
  localparam int RunDepth = 2;

  logic       searching;
  logic       lookup_valid;
  logic [7:0] lookup_dest;
  logic [1:0] run_count;
  logic       run_read;
  logic       run_write;
  logic [7:0] run_dest [RunDepth];
  logic [8:0] run_end  [RunDepth];
  logic       run_pop;
  logic       search_issue;

  assign search_issue = active && searching && found
                     && {1'b0, run_count} + {2'd0, lookup_valid} - {2'd0, run_pop} < 3'(RunDepth);
  assign search_end   = active && searching && !found;

  assign offset_ren   = search_issue;
  assign offset_raddr = found_dest[7:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching    <= 1'b0;
      position     <= 9'd0;
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= search_issue;
      if (start) begin
        searching <= 1'b1;
        position  <= 9'd0;
      end else if (search_issue) begin
        position  <= {1'b0, found_dest} + 9'd1;
      end else if (search_end) begin
        searching <= 1'b0;
        position  <= 9'd256;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_issue) lookup_dest <= found_dest;
  end

  logic [63:0] lookup_word;
  logic [8:0]  lookup_end;

  assign lookup_word = buffer ? offset_rdata1 : offset_rdata0;
  assign lookup_end  = lookup_word[16*lookup_dest[1:0] +: 9];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_count <= 2'd0;
      run_read  <= 1'b0;
      run_write <= 1'b0;
    end else begin
      run_count <= run_count + {1'b0, lookup_valid} - {1'b0, run_pop};
      if (lookup_valid) run_write <= ~run_write;
      if (run_pop)      run_read  <= ~run_read;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      run_dest[run_write] <= lookup_dest;
      run_end[run_write]  <= lookup_end;
    end
  end

  // row stream
  logic [7:0] stream_addr;
  logic       run_first;
  logic [1:0] queue_count;
  logic       fetch_valid;
  logic       fetch_buffer;
  logic [7:0] fetch_dest;
  logic       fetch_run_start;
  logic       fetch_batch_end;
  logic       stream_issue;
  logic [8:0] stream_next;

  assign stream_next  = {1'b0, stream_addr} + 9'd1;
  assign stream_issue = active && run_count != 2'd0
                     && {1'b0, queue_count} + {2'd0, fetch_valid} < 3'd2;
  assign run_pop      = stream_issue && stream_next == run_end[run_read];
  assign last_read    = stream_issue && stream_next == row_count;

  assign output_ren  = stream_issue;
  assign output_addr = stream_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= stream_issue;
      if (start)          active <= 1'b1;
      else if (last_read) active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stream_addr <= 8'd0;
      run_first   <= 1'b1;
    end else if (stream_issue) begin
      stream_addr <= stream_next[7:0];
      run_first   <= run_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_issue) begin
      fetch_buffer    <= buffer;
      fetch_dest      <= run_dest[run_read];
      fetch_run_start <= run_first;
      fetch_batch_end <= last_read;
    end
  end

  // output queue and lane-out register
  localparam int QueueDepth = 2;

  logic [127:0] fetch_row;
  logic [137:0] fetch_entry;
  logic [137:0] queue_entry [QueueDepth];
  logic         queue_read;
  logic         queue_write;
  logic         queue_push;
  logic         queue_pop;
  logic         lane_load;
  logic         lane_take;
  logic [137:0] lane_entry;

  assign fetch_row   = fetch_buffer ? output_rdata1 : output_rdata0;
  assign fetch_entry = {fetch_batch_end, fetch_run_start, fetch_dest, fetch_row};

  // out_ready goes straight to the lane-out enables, because a ready seen
  // one cycle late would send a row twice
  assign lane_load  = !out_valid || out_ready;
  assign lane_take  = lane_load && (queue_count != 2'd0 || fetch_valid);
  assign queue_pop  = lane_load && queue_count != 2'd0;
  assign queue_push = fetch_valid && (queue_count != 2'd0 || !lane_load);
  assign lane_entry = (queue_count != 2'd0) ? queue_entry[queue_read] : fetch_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) queue_write <= ~queue_write;
      if (queue_pop)  queue_read  <= ~queue_read;
    end
  end

  for (genvar i = 0; i < QueueDepth; i++) begin : g_queue
    logic         entry_clk;
    logic [137:0] entry;

    shp_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= fetch_entry;
    end

    assign queue_entry[i] = entry;
  end

  logic lane_clk;

  shp_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_take),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    out_row <= lane_entry[127:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid       <= 1'b0;
      stat_batch_done <= 1'b0;
    end else begin
      if (lane_load) out_valid <= lane_take;
      stat_batch_done <= out_valid && out_ready && out_batch_end;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_take) begin
      out_dest      <= lane_entry[135:128];
      out_run_start <= lane_entry[136];
      out_batch_end <= lane_entry[137];
    end
  end

  assign busy = active || lookup_valid || run_count != 2'd0 || fetch_valid
             || queue_count != 2'd0 || out_valid;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push && !queue_pop && queue_count == 2'(QueueDepth)))
        else $error("shp_drain: output queue overflow");
      assert (!(lookup_valid && !run_pop && run_count == 2'(RunDepth)))
        else $error("shp_drain: run queue overflow");
      assert (!(start && (active || run_count != 2'd0 || lookup_valid)))
        else $error("shp_drain: batch started while the previous one is still read");
    end
  end
`endif

endmodule
