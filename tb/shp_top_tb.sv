module shp_top_tb #(
  parameter int NUM_SLICES = 6
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BATCH_ROWS = 256;
  localparam int EXP_DEPTH = 4096;
  localparam int MAX_BATCHES = 32;
  localparam int APB_TIMEOUT = 3000;
  localparam realtime APB_SKEW = 1.0;

  // one-row latency and fill spacing of a slice
  localparam int SLICE_CLOSE_LATENCY = 83;
  localparam int SLICE_FILL_SPACING = 291;

  // the specification's rows per cycle, 5.19 at six slices, 6.9 at eight, and a batch of
  // 256 rows every 296 cycles a slice at seven
  localparam real RATE_GOAL = NUM_SLICES == 6 ? 5.19 : NUM_SLICES == 8 ? 6.9 : NUM_SLICES * 256.0 / 296.0;
  localparam int BATCH_CYCLES_GOAL = 296;
  localparam int INGRESS_LATENCY_GOAL = 4;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_SEED = 12'h004;
  localparam logic [11:0] REG_DEST_COUNT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IN_ROWS0 = 12'h010;
  localparam logic [11:0] REG_IN_ROWS1 = 12'h014;
  localparam logic [11:0] REG_OUT_ROWS0 = 12'h018;
  localparam logic [11:0] REG_OUT_ROWS1 = 12'h01C;
  localparam logic [11:0] REG_BATCHES0 = 12'h020;

  localparam logic [2:0] CTRL_ENABLE = 3'b001;
  localparam logic [2:0] CTRL_PORT0 = 3'b010;
  localparam logic [2:0] CTRL_PORT1 = 3'b100;
  localparam logic [2:0] CTRL_ALL = 3'b111;

  localparam int KEY_RANDOM = 0;
  localparam int KEY_LIST = 1;

  localparam int KEEP_FULL = 0;
  localparam int KEEP_RANDOM = 1;
  localparam int KEEP_JUNK = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_ONE_IN_TEN = 2;
  localparam int READY_LOW = 3;
  localparam int READY_BY_AGE = 4;

  // dut ports
  logic         clk;
  logic         rst_n;
  logic [511:0] s0_axis_tdata, s1_axis_tdata;
  logic [63:0]  s0_axis_tkeep, s1_axis_tkeep;
  logic         s0_axis_tlast, s1_axis_tlast;
  logic         s0_axis_tvalid, s1_axis_tvalid;
  wire          s0_axis_tready, s1_axis_tready;
  wire  [511:0] m0_axis_tdata, m1_axis_tdata;
  wire  [63:0]  m0_axis_tkeep, m1_axis_tkeep;
  wire  [39:0]  m0_axis_tuser, m1_axis_tuser;
  wire          m0_axis_tvalid, m1_axis_tvalid;
  logic         m0_axis_tready, m1_axis_tready;
  logic [519:0] ring_in;
  wire  [519:0] ring_out;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel, apb_penable, apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  wire  [31:0]  apb_prdata;
  wire          apb_pready, apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  shp_top dut (.*);

  // clocks
  real period_ns;

  initial begin : core_clock
    real high, low;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    clk = 1'b0;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // 10 ns, with a phase unrelated to clk
  initial begin : apb_clock
    apb_pclk = 1'b0;
    #3.737;
    forever #5 apb_pclk = ~apb_pclk;
  end

  // random numbers
  logic [63:0] stim_state, noise_state;

  function automatic logic [31:0] stim_rand();
    stim_state = stim_state ^ (stim_state >> 12);
    stim_state = stim_state ^ (stim_state << 25);
    stim_state = stim_state ^ (stim_state >> 27);
    return 32'((stim_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic logic [31:0] noise_rand();
    noise_state = noise_state ^ (noise_state >> 12);
    noise_state = noise_state ^ (noise_state << 25);
    noise_state = noise_state ^ (noise_state >> 27);
    return 32'((noise_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int stim_below(input int n);
    return int'(stim_rand() % n);
  endfunction

  function automatic int stim_range(input int low, input int high);
    return low + stim_below(high - low + 1);
  endfunction

  function automatic logic [63:0] mix_seed(input logic [63:0] x);
    x = x + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x == 0 ? 64'h1 : x;
  endfunction

  // reporting
  bit failed;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    if (!failed) $display("%s", text);
  endfunction

  // hash and destination
  function automatic logic [31:0] rotl32(input logic [31:0] x, input int r);
    return (x << r) | (x >> (32 - r));
  endfunction

  function automatic logic [31:0] mix_block(input logic [31:0] k);
    k = k * 32'hCC9E2D51;
    k = rotl32(k, 15);
    return k * 32'h1B873593;
  endfunction

  function automatic logic [31:0] mix_state(input logic [31:0] h, input logic [31:0] k);
    h = h ^ mix_block(k);
    h = rotl32(h, 13);
    return h * 32'd5 + 32'hE6546B64;
  endfunction

  function automatic logic [31:0] fmix32(input logic [31:0] h);
    h = h ^ (h >> 16);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2AE35;
    return h ^ (h >> 16);
  endfunction

  function automatic logic [31:0] murmur_key(input logic [63:0] key, input logic [31:0] seed);
    logic [31:0] h;
    h = mix_state(seed, key[31:0]);
    h = mix_state(h, key[63:32]);
    return fmix32(h ^ 32'd8);
  endfunction

  function automatic logic [7:0] reduce_hash(input logic [31:0] h, input logic [8:0] count);
    logic [63:0] product;
    product = {32'b0, h} * {55'b0, count};
    return product[39:32];
  endfunction

  function automatic logic [7:0] destination(input logic [63:0] key, input logic [31:0] seed,
                                             input logic [8:0] count);
    return reduce_hash(murmur_key(key, seed), count);
  endfunction

  // general form over a byte buffer, for the known answers
  logic [7:0] hash_buffer [0:1023];
  logic [7:0] hash_results [0:1023];

  function automatic logic [31:0] murmur_buffer(input int length, input logic [31:0] seed);
    logic [31:0] h, k;
    int i, tail;
    h = seed;
    for (i = 0; i + 4 <= length; i += 4)
      h = mix_state(h, {hash_buffer[i+3], hash_buffer[i+2], hash_buffer[i+1], hash_buffer[i]});
    tail = length % 4;
    if (tail != 0) begin
      k = 0;
      for (int j = tail - 1; j >= 0; j--) k = (k << 8) | 32'(hash_buffer[i+j]);
      h = h ^ mix_block(k);
    end
    return fmix32(h ^ 32'(length));
  endfunction

  function automatic logic [31:0] murmur_string(input string text, input logic [31:0] seed);
    for (int i = 0; i < text.len(); i++) hash_buffer[i] = text[i];
    return murmur_buffer(text.len(), seed);
  endfunction

  function automatic void hash_self_test();
    logic [31:0] h;
    logic [63:0] key;
    for (int i = 0; i < 256; i++) begin
      for (int j = 0; j < i; j++) hash_buffer[j] = 8'(j);
      h = murmur_buffer(i, 32'(256 - i));
      for (int b = 0; b < 4; b++) hash_results[4*i+b] = h[8*b +: 8];
    end
    for (int j = 0; j < 1024; j++) hash_buffer[j] = hash_results[j];
    h = murmur_buffer(1024, 0);
    if (h != 32'hB0F57EE3) fail($sformatf("hash self test: verification 0x%08h", h));
    if (murmur_string("", 32'h1) != 32'h514E28B7) fail("hash self test: empty string");
    if (murmur_string("Hello, world!", 32'h9747B28C) != 32'h24884CBA) fail("hash self test: string");
    for (int n = 0; n < 16; n++) begin
      key = {stim_rand(), stim_rand()};
      for (int b = 0; b < 8; b++) hash_buffer[b] = key[8*b +: 8];
      if (murmur_buffer(8, 32'(n * 977)) != murmur_key(key, 32'(n * 977)))
        fail("hash self test: key lane");
    end
    if (reduce_hash(32'hFFFFFFFF, 9'd256) != 8'd255 || reduce_hash(32'hFFFFFFFF, 9'd3) != 8'd2 ||
        reduce_hash(32'h55555556, 9'd3) != 8'd1 || reduce_hash(32'h7FFFFFFF, 9'd2) != 8'd0)
      fail("hash self test: reduce");
  endfunction

  // model of the registers
  logic [2:0]  model_ctrl;
  logic [31:0] model_seed;
  logic [8:0]  model_dest_count;

  // scoreboard
  logic [127:0] open_row [0:NUM_SLICES*BATCH_ROWS-1];
  logic [7:0]   open_dest [0:NUM_SLICES*BATCH_ROWS-1];
  int           open_count [0:NUM_SLICES-1];
  logic [137:0] expect_mem [0:NUM_SLICES*EXP_DEPTH-1];
  int           expect_head [0:NUM_SLICES-1];
  int           expect_tail [0:NUM_SLICES-1];
  int           lane_rows [0:NUM_SLICES-1];
  int           deal_position;
  bit           stream_open;
  bit           tlast_seen [0:1];
  bit           ctrl_pending;
  logic [2:0]   ctrl_pending_value;
  int unsigned  in_rows [0:1];
  int unsigned  out_rows [0:1];
  int unsigned  batches_sent [0:NUM_SLICES-1];
  int           rows_checked;
  int           batches_checked;
  int           streams_ended;
  logic [31:0]  reset_serial;

  // batch timing
  int           batch_end_cycle [0:NUM_SLICES*MAX_BATCHES-1];
  int           batch_rows_seen [0:NUM_SLICES*MAX_BATCHES-1];
  int           batch_index [0:NUM_SLICES-1];
  int           rows_in_batch [0:NUM_SLICES-1];

  int           cycle_count;
  bit           judge;

  function automatic int outstanding();
    int total;
    total = 0;
    for (int s = 0; s < NUM_SLICES; s++) total += expect_tail[s] - expect_head[s] + open_count[s];
    return total;
  endfunction

  function automatic void close_slice(input int s);
    int n, place, position;
    int start [0:255];
    int fill [0:255];
    logic [7:0] d;
    n = open_count[s];
    if (n == 0) return;
    if (expect_tail[s] - expect_head[s] + n > EXP_DEPTH) fail("bench: expected queue overflow");
    for (int i = 0; i < 256; i++) fill[i] = 0;
    for (int i = 0; i < n; i++) fill[open_dest[s*BATCH_ROWS+i]]++;
    place = 0;
    for (int i = 0; i < 256; i++) begin
      start[i] = place;
      place += fill[i];
      fill[i] = start[i];
    end
    for (int i = 0; i < n; i++) begin
      d = open_dest[s*BATCH_ROWS+i];
      position = fill[d];
      fill[d]++;
      expect_mem[s*EXP_DEPTH + (expect_tail[s] + position) % EXP_DEPTH] =
        {position == n - 1, position == start[d], d, open_row[s*BATCH_ROWS+i]};
    end
    expect_tail[s] += n;
    open_count[s] = 0;
  endfunction

  function automatic void take_row(input int p, input logic [127:0] row);
    int s;
    s = deal_position % NUM_SLICES;
    deal_position++;
    in_rows[p]++;
    open_row[s*BATCH_ROWS + open_count[s]] = row;
    open_dest[s*BATCH_ROWS + open_count[s]] = destination(row[63:0], model_seed, model_dest_count);
    open_count[s]++;
    if (open_count[s] == BATCH_ROWS) close_slice(s);
  endfunction

  function automatic bit port_done(input int p);
    return tlast_seen[p] || !model_ctrl[0] || !model_ctrl[p+1];
  endfunction

  // a row of a batch that only a pending CTRL write can have closed shows that the core has
  // taken the write, which happens well before the access completes
  function automatic void apply_pending_ctrl();
    if (!ctrl_pending) return;
    model_ctrl = ctrl_pending_value;
    ctrl_pending = 1'b0;
    if (stream_open && port_done(0) && port_done(1)) end_stream();
  endfunction

  function automatic void end_stream();
    for (int s = 0; s < NUM_SLICES; s++) close_slice(s);
    stream_open = 1'b0;
    tlast_seen[0] = 1'b0;
    tlast_seen[1] = 1'b0;
    streams_ended++;
  endfunction

  function automatic string row_text(input logic [137:0] entry);
    return $sformatf("serial %0d key %016h dest %0d run_start %0d batch_end %0d",
                     entry[127:96], entry[63:0], entry[135:128], entry[136], entry[137]);
  endfunction

  // ingress driver
  logic [576:0] beat_queue0 [$];
  logic [576:0] beat_queue1 [$];
  int           gap_pct [0:1];
  bit           port_pause [0:1];
  int           take_cycle [0:1];
  int           port1_held;
  int           takes_behind;
  bit           ingress_flush;
  int           key_mode;
  logic [63:0]  key_list [0:63];
  int           key_count;
  int           key_stride;
  int           gen_rows;
  logic [31:0]  serial;
  int           latency_accept;
  int           ingress_beats;
  int           latency_total;
  bit           latency_armed;

  function automatic int queue_size(input int p);
    return p == 0 ? beat_queue0.size() : beat_queue1.size();
  endfunction

  task automatic take_beat(input int p, input logic [511:0] data, input logic [63:0] keep,
                           input logic last);
    stream_open = 1'b1;
    if (latency_armed && latency_accept < 0) latency_accept = cycle_count;
    for (int i = 0; i < 4; i++)
      if (keep[16*i]) take_row(p, data[128*i +: 128]);
    if (last) tlast_seen[p] = 1'b1;
  endtask

  task automatic drive_port(input int p, input bit taken);
    logic [576:0] beat;
    bit valid;
    valid = p == 0 ? s0_axis_tvalid : s1_axis_tvalid;
    if (valid && !taken) return;
    if (queue_size(p) != 0 && !port_pause[p] && !(gap_pct[p] != 0 && noise_rand() % 100 < gap_pct[p])) begin
      // pop as a statement: Verilator 5 merges an if/else of two pop_front() assignments
      // into ?: and then pops both queues
      if (p == 0) begin
        beat = beat_queue0[0];
        void'(beat_queue0.pop_front());
      end else begin
        beat = beat_queue1[0];
        void'(beat_queue1.pop_front());
      end
      if (p == 0) begin
        s0_axis_tdata <= beat[511:0];
        s0_axis_tkeep <= beat[575:512];
        s0_axis_tlast <= beat[576];
        s0_axis_tvalid <= 1'b1;
      end else begin
        s1_axis_tdata <= beat[511:0];
        s1_axis_tkeep <= beat[575:512];
        s1_axis_tlast <= beat[576];
        s1_axis_tvalid <= 1'b1;
      end
    end else begin
      // idle beats carry noise on tkeep and tlast
      if (p == 0) begin
        s0_axis_tvalid <= 1'b0;
        s0_axis_tkeep <= {2{noise_rand()}};
        s0_axis_tlast <= noise_rand() % 2;
      end else begin
        s1_axis_tvalid <= 1'b0;
        s1_axis_tkeep <= {2{noise_rand()}};
        s1_axis_tlast <= noise_rand() % 2;
      end
    end
  endtask

  task automatic ingress_edge();
    bit take0, take1;
    take0 = judge && s0_axis_tvalid && s0_axis_tready;
    take1 = judge && s1_axis_tvalid && s1_axis_tready;
    if (judge) begin
      if (s0_axis_tready && !(model_ctrl[0] && model_ctrl[1]))
        fail($sformatf("s0_axis_tready high while CTRL is 0x%0h", model_ctrl));
      if (s1_axis_tready && !(model_ctrl[0] && model_ctrl[2]))
        fail($sformatf("s1_axis_tready high while CTRL is 0x%0h", model_ctrl));
      if (take0 && tlast_seen[0]) fail("s0 beat accepted after its tlast before the stream ended");
      if (take1 && tlast_seen[1]) fail("s1 beat accepted after its tlast before the stream ended");
    end
    if (take1 && !take0 && port1_held >= 3 && s0_axis_tvalid && !s0_axis_tready
        && take_cycle[0] > take_cycle[1])
      takes_behind++;
    port1_held = s1_axis_tvalid && !s1_axis_tready ? port1_held + 1 : 0;
    if (take0) take_cycle[0] = cycle_count;
    if (take1) take_cycle[1] = cycle_count;
    if (take0) take_beat(0, s0_axis_tdata, s0_axis_tkeep, s0_axis_tlast);
    if (take1) take_beat(1, s1_axis_tdata, s1_axis_tkeep, s1_axis_tlast);
    ingress_beats += int'(take0) + int'(take1);
    if (stream_open && port_done(0) && port_done(1)) end_stream();
    if (ingress_flush) begin
      beat_queue0.delete();
      beat_queue1.delete();
      s0_axis_tvalid <= 1'b0;
      s1_axis_tvalid <= 1'b0;
      ingress_flush = 1'b0;
    end else begin
      drive_port(0, take0);
      drive_port(1, take1);
    end
  endtask

  // egress monitor
  int           ready_mode;
  int           ready_pct;
  int           ten_phase [0:1];
  int           ten_slot [0:1];
  int           stall_count [0:1];
  int           stall_slice;
  int           stall_after;
  int           stall_length;
  bit           stalled [0:1];
  logic [511:0] held_data [0:1];
  logic [63:0]  held_keep [0:1];
  logic [39:0]  held_user [0:1];
  int           beat_age [0:1];
  logic [3:0]   stall_mask [0:1];
  int           stall_hits [0:1][0:3];
  int           beats_taken [0:1];

  function automatic void check_row(input int q, input int lane, input logic [127:0] row,
                                    input logic [9:0] user);
    int s, index;
    logic [137:0] expected, observed;
    s = 4*q + lane;
    observed = {user, row};
    if (s >= NUM_SLICES) fail($sformatf("m%0d lane %0d holds a row but has no slice", q, lane));
    index = lane_rows[s];
    lane_rows[s]++;
    if (expect_head[s] == expect_tail[s]) apply_pending_ctrl();
    if (expect_head[s] == expect_tail[s]) begin
      note($sformatf("m%0d lane %0d row %0d: unexpected %s (rows from before the last core reset end at serial %0d)",
                     q, lane, index, row_text(observed), reset_serial));
      fail($sformatf("unexpected row on m%0d lane %0d", q, lane));
      return;
    end
    expected = expect_mem[s*EXP_DEPTH + expect_head[s] % EXP_DEPTH];
    expect_head[s]++;
    if (observed !== expected) begin
      note($sformatf("m%0d lane %0d row %0d: expected %s", q, lane, index, row_text(expected)));
      note($sformatf("m%0d lane %0d row %0d: observed %s", q, lane, index, row_text(observed)));
      if (observed[127:0] !== expected[127:0])
        note($sformatf("  expected row %032h, observed row %032h", expected[127:0], observed[127:0]));
      fail($sformatf("egress mismatch on m%0d lane %0d row %0d", q, lane, index));
    end
    rows_checked++;
    out_rows[q]++;
    rows_in_batch[s]++;
    if (stall_after > 0 && s == stall_slice) begin
      stall_after--;
      if (stall_after == 0) stall_count[q] = stall_length;
    end
    if (user[9]) begin
      batches_checked++;
      batches_sent[s]++;
      if (batch_index[s] < MAX_BATCHES) begin
        batch_end_cycle[s*MAX_BATCHES + batch_index[s]] = cycle_count;
        batch_rows_seen[s*MAX_BATCHES + batch_index[s]] = rows_in_batch[s];
      end
      batch_index[s]++;
      rows_in_batch[s] = 0;
    end
  endfunction

  function automatic void check_port(input int q, input logic valid, input logic ready,
                                     input logic [511:0] data, input logic [63:0] keep,
                                     input logic [39:0] user);
    logic [15:0] lane_keep;
    // every bit holds, that of a lane without a row too
    if (stalled[q]) begin
      if (!valid) fail($sformatf("m%0d_axis_tvalid fell while tready was low", q));
      if (keep !== held_keep[q]) fail($sformatf("m%0d_axis_tkeep changed while tready was low", q));
      for (int i = 0; i < 4; i++)
        if (data[128*i +: 128] !== held_data[q][128*i +: 128] || user[10*i +: 10] !== held_user[q][10*i +: 10])
          fail($sformatf("m%0d lane %0d changed while tready was low", q, i));
    end
    if (valid) begin
      for (int i = 0; i < 4; i++) begin
        lane_keep = keep[16*i +: 16];
        if (lane_keep != 16'h0000 && lane_keep != 16'hFFFF)
          fail($sformatf("m%0d lane %0d tkeep is 0x%04h", q, i, lane_keep));
      end
      if (latency_armed && latency_accept >= 0 && latency_total < 0)
        latency_total = cycle_count - 1 - latency_accept;
    end
    if (valid && ready)
      for (int i = 0; i < 4; i++)
        if (keep[16*i]) check_row(q, i, data[128*i +: 128], user[10*i +: 10]);
    if (valid && ready) beats_taken[q]++;
    if (valid && !ready && beat_age[q] < 4) stall_hits[q][beat_age[q]]++;
    stalled[q] = valid && !ready;
    held_data[q] = data;
    held_keep[q] = keep;
    held_user[q] = user;
  endfunction

  function automatic bit next_ready(input int q);
    // age of the next cycle's beat, in cycles already on the port
    if (stalled[q]) begin
      beat_age[q]++;
    end else begin
      beat_age[q] = 0;
      if (ready_mode == READY_BY_AGE) stall_mask[q] = 4'(noise_rand());
    end
    if (stall_count[q] > 0) begin
      stall_count[q]--;
      return 1'b0;
    end
    case (ready_mode)
      READY_RANDOM: return noise_rand() % 100 < ready_pct;
      READY_ONE_IN_TEN: begin
        if (ten_phase[q] == 0) ten_slot[q] = int'(noise_rand() % 10);
        next_ready = ten_phase[q] != ten_slot[q];
        ten_phase[q] = (ten_phase[q] + 1) % 10;
      end
      READY_LOW: return 1'b0;
      READY_BY_AGE: return beat_age[q] >= 4 || !stall_mask[q][beat_age[q]];
      default: return 1'b1;
    endcase
  endfunction

  task automatic egress_edge();
    if (judge) begin
      check_port(0, m0_axis_tvalid, m0_axis_tready, m0_axis_tdata, m0_axis_tkeep, m0_axis_tuser);
      check_port(1, m1_axis_tvalid, m1_axis_tready, m1_axis_tdata, m1_axis_tkeep, m1_axis_tuser);
    end
    m0_axis_tready <= next_ready(0);
    m1_axis_tready <= next_ready(1);
  endtask

  // ring link
  logic [519:0] ring_history [0:7];
  bit           ring_match [0:7];
  int           ring_driven;
  int           ring_window;
  int           ring_latency;
  bit           ring_defer_error;

  task automatic ring_edge();
    logic [519:0] next;
    int found, hits;
    if (judge && ring_driven >= 8) begin
      if (ring_window > 0) begin
        for (int d = 0; d < 8; d++)
          if (ring_out !== ring_history[(cycle_count - 1 - d) & 7]) ring_match[d] = 1'b0;
        ring_window--;
        if (ring_window == 0) begin
          found = -1;
          hits = 0;
          for (int d = 7; d >= 0; d--)
            if (ring_match[d]) begin
              found = d;
              hits++;
            end
          ring_latency = hits == 1 ? found : -1;
          if (ring_latency != 2 && !ring_defer_error)
            fail($sformatf("ring_out is not ring_in delayed by 2 cycles (found %0d)", ring_latency));
        end
      end else if (ring_latency == 2 && ring_out !== ring_history[(cycle_count - 3) & 7]) begin
        fail($sformatf("ring_out differs from ring_in of two cycles before at cycle %0d", cycle_count));
      end
    end
    for (int w = 0; w < 17; w++) next[32*w +: 32] = noise_rand();
    next[519:512] = 8'(noise_rand());
    ring_in <= next;
    ring_history[cycle_count & 7] = next;
    ring_driven++;
  endtask

  always @(posedge clk) begin : core_edge
    ingress_edge();
    egress_edge();
    ring_edge();
    cycle_count = cycle_count + 1;
  end

  // APB master state
  bit      apb_abort;
  bit      apb_busy;
  realtime apb_start_time;
  realtime apb_done_time;
  int      apb_start_cycle;
  int      apb_done_cycle;

  // ports forced low in reset, judged from the first edge whatever the start state
  always @(posedge clk)
    if (!rst_n && (s0_axis_tready || s1_axis_tready || m0_axis_tvalid || m1_axis_tvalid))
      fail($sformatf("tready %0d %0d tvalid %0d %0d while rst_n is low", s0_axis_tready, s1_axis_tready,
                     m0_axis_tvalid, m1_axis_tvalid));

  always @(posedge apb_pclk)
    if (!apb_presetn && apb_pready) fail("apb_pready high while apb_presetn is low");

  // last rising edge of clk, for the clock phase at an APB edge
  realtime clk_rise_time;

  always @(posedge clk) clk_rise_time = $realtime;

  real measured_rate;
  int  measured_batch_cycles;

  function automatic void core_reset_model();
    for (int s = 0; s < NUM_SLICES; s++) begin
      expect_head[s] = 0;
      expect_tail[s] = 0;
      open_count[s] = 0;
      batches_sent[s] = 0;
      rows_in_batch[s] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      tlast_seen[p] = 1'b0;
      in_rows[p] = 0;
      out_rows[p] = 0;
      stalled[p] = 1'b0;
      stall_count[p] = 0;
    end
    deal_position = 0;
    stream_open = 1'b0;
    ctrl_pending = 1'b0;
    ctrl_pending_value = 3'b0;
    model_ctrl = 3'b0;
    model_seed = 32'b0;
    model_dest_count = 9'd256;
    latency_armed = 1'b0;
    stall_after = 0;
    reset_serial = serial;
  endfunction

  // stimulus and register tasks
  function automatic logic [127:0] new_row();
    logic [63:0] key;
    if (key_mode == KEY_LIST) key = key_list[(gen_rows / key_stride) % key_count];
    else key = {stim_rand(), stim_rand()};
    gen_rows++;
    serial++;
    return {serial, stim_rand(), key};
  endfunction

  function automatic logic [576:0] new_beat(input logic [3:0] mask, input bit last, input bit junk);
    logic [511:0] data;
    logic [63:0] keep;
    logic [15:0] other;
    for (int i = 0; i < 4; i++) begin
      if (mask[i]) data[128*i +: 128] = new_row();
      else data[128*i +: 128] = {stim_rand(), stim_rand(), stim_rand(), stim_rand()};
      other = {16{mask[i]}};
      if (junk) other = 16'(stim_rand());
      keep[16*i +: 16] = {other[15:1], mask[i]};
    end
    return {last, keep, data};
  endfunction

  function automatic logic [31:0] strobe_merge(input logic [31:0] old, input logic [31:0] data,
                                                input logic [3:0] strb);
    for (int b = 0; b < 4; b++)
      if (strb[b]) old[8*b +: 8] = data[8*b +: 8];
    return old;
  endfunction

  function automatic logic [31:0] model_value(input logic [11:0] addr);
    case (addr & 12'hFFC)
      REG_CTRL: return {29'b0, model_ctrl};
      REG_SEED: return model_seed;
      REG_DEST_COUNT: return {23'b0, model_dest_count};
      default: return 32'b0;
    endcase
  endfunction

  function automatic void check_status(input logic [31:0] data);
    if (data[31:12] != 0 || data[7:1] != 0 || data[11:8] != 4'(NUM_SLICES))
      fail($sformatf("STATUS read 0x%08h, NUM_SLICES expected %0d", data, NUM_SLICES));
  endfunction

  // keys with a known destination
  function automatic logic [63:0] find_key(input int dest, input logic [31:0] seed, input int count);
    logic [63:0] key;
    for (int tries = 0; tries < 200000; tries++) begin
      key = {stim_rand(), stim_rand()};
      if (destination(key, seed, 9'(count)) == 8'(dest)) return key;
    end
    fail("bench: no key found");
    return 64'b0;
  endfunction

  class Sequencer;

    task automatic push_beat(input int p, input logic [576:0] beat);
      if (p == 0) beat_queue0.push_back(beat);
      else beat_queue1.push_back(beat);
    endtask

    // kept rows on port p, then tlast when last is set
    task automatic push_rows(input int p, input int rows, input bit last, input int keep_mode);
      logic [3:0] mask;
      int left, kept;
      left = rows;
      while (left > 0) begin
        mask = 4'hF;
        if (keep_mode != KEEP_FULL) mask = 4'(stim_rand());
        if (keep_mode != KEEP_FULL && mask == 0 && stim_below(4) != 0) mask = 4'b0100;
        kept = 0;
        for (int i = 0; i < 4; i++) begin
          if (mask[i] && kept == left) mask[i] = 1'b0;
          if (mask[i]) kept++;
        end
        left -= kept;
        push_beat(p, new_beat(mask, last && left == 0, keep_mode == KEEP_JUNK));
      end
      if (last && rows == 0) push_beat(p, new_beat(4'h0, 1'b1, keep_mode == KEEP_JUNK));
    endtask

    task automatic push_stream(input int rows0, input int rows1, input int keep_mode);
      push_rows(0, rows0, 1'b1, keep_mode);
      push_rows(1, rows1, 1'b1, keep_mode);
    endtask

    // full beats on both ports, with tlast on the last beat of each
    task automatic push_full_stream(input int rows);
      int beats;
      beats = rows / 4;
      for (int b = 0; b < beats; b++)
        push_beat(b % 2, new_beat(4'hF, b >= beats - 2, 1'b0));
    endtask

    task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, input bit start_now,
                              output logic [31:0] rdata, output bit err, output bit done);
      int waited;
      done = 1'b0;
      err = 1'b0;
      rdata = '0;
      if (!start_now) begin
        @(posedge apb_pclk);
        #(APB_SKEW);
      end
      apb_abort = 1'b0;
      apb_busy = 1'b1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = addr;
      apb_pwdata = wdata;
      if (!write) apb_pwdata = noise_rand();
      apb_pstrb = write ? strb : 4'h0;
      apb_start_time = $realtime;
      apb_start_cycle = cycle_count;
      @(posedge apb_pclk);
      #(APB_SKEW);
      if (!apb_abort) apb_penable = 1'b1;
      waited = 0;
      while (!done && !apb_abort) begin
        @(posedge apb_pclk);
        if (apb_abort) break;
        if (apb_pready) begin
          done = 1'b1;
          rdata = apb_prdata;
          err = apb_pslverr;
          apb_done_time = $realtime;
          apb_done_cycle = cycle_count;
        end else begin
          waited++;
          if (waited > APB_TIMEOUT) fail($sformatf("APB access to 0x%03h never completed", addr));
        end
      end
      if (done) begin
        #(APB_SKEW);
        if (!apb_abort) begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwdata = noise_rand();
        end
      end
      apb_busy = 1'b0;
    endtask

    task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
      bit err, done;
      apb_access(1'b0, addr, 32'b0, 4'h0, 1'b0, data, err, done);
      if (!done) fail($sformatf("APB read of 0x%03h did not complete", addr));
      if (err) fail($sformatf("APB read of 0x%03h completed with pslverr", addr));
    endtask

    task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
      logic [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h", addr, data, expected));
    endtask

    task automatic reg_write_strb(input logic [11:0] addr, input logic [31:0] data,
                                  input logic [3:0] strb, input bit expect_err);
      logic [31:0] merged, rdata;
      bit err, done;
      merged = strobe_merge(model_value(addr), data, strb);
      // enables take effect at the start of the access, disables when it completes
      if (!expect_err && (addr & 12'hFFC) == REG_CTRL) begin
        model_ctrl = model_ctrl | merged[2:0];
        ctrl_pending = 1'b1;
        ctrl_pending_value = merged[2:0];
      end
      apb_access(1'b1, addr, data, strb, 1'b0, rdata, err, done);
      ctrl_pending = 1'b0;
      if (!done) fail($sformatf("APB write of 0x%03h did not complete", addr));
      if (err !== expect_err)
        fail($sformatf("APB write of 0x%08h (strobes %b) to 0x%03h: pslverr %0d, expected %0d",
                       data, strb, addr, err, expect_err));
      if (!err) begin
        case (addr & 12'hFFC)
          REG_CTRL: model_ctrl = merged[2:0];
          REG_SEED: model_seed = merged;
          REG_DEST_COUNT: model_dest_count = merged[8:0];
          default: ;
        endcase
      end
    endtask

    task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
      reg_write_strb(addr, data, 4'hF, 1'b0);
    endtask

    task automatic wait_idle();
      logic [31:0] data;
      for (int tries = 0; tries < 300; tries++) begin
        reg_read(REG_STATUS, data);
        check_status(data);
        if (data[0]) begin
          if (outstanding() != 0 || stream_open)
            fail($sformatf("STATUS.IDLE read 1 with %0d rows still expected%s", outstanding(),
                           stream_open ? " and a stream open" : ""));
          return;
        end
      end
      fail("STATUS.IDLE never returned to 1");
    endtask

    task automatic wait_ingress(input int timeout);
      int waited;
      waited = 0;
      while (beat_queue0.size() != 0 || beat_queue1.size() != 0 || s0_axis_tvalid || s1_axis_tvalid) begin
        @(posedge clk);
        waited++;
        if (waited > timeout)
          fail($sformatf("ingress stalled: %0d and %0d beats waiting, tready %0d %0d",
                         beat_queue0.size() + s0_axis_tvalid, beat_queue1.size() + s1_axis_tvalid,
                         s0_axis_tready, s1_axis_tready));
      end
    endtask

    task automatic wait_drain();
      int waited;
      wait_ingress(30000);
      repeat (2) @(posedge clk);
      if (stream_open)
        fail($sformatf("bench: drain with a stream still open (tlast seen %0d %0d, CTRL 0x%0h)",
                       tlast_seen[0], tlast_seen[1], model_ctrl));
      waited = 0;
      while (outstanding() != 0) begin
        @(posedge clk);
        waited++;
        if (waited > 30000) begin
          for (int s = 0; s < NUM_SLICES; s++)
            if (expect_tail[s] != expect_head[s])
              note($sformatf("slice %0d: %0d rows missing, next %s", s, expect_tail[s] - expect_head[s],
                             row_text(expect_mem[s*EXP_DEPTH + expect_head[s] % EXP_DEPTH])));
          fail("rows never left the egress ports");
        end
      end
      wait_idle();
    endtask

    task automatic check_counters();
      reg_expect(REG_IN_ROWS0, in_rows[0]);
      reg_expect(REG_IN_ROWS1, in_rows[1]);
      reg_expect(REG_OUT_ROWS0, out_rows[0]);
      reg_expect(REG_OUT_ROWS1, out_rows[1]);
      for (int s = 0; s < NUM_SLICES; s++) reg_expect(REG_BATCHES0 + 12'(4*s), batches_sent[s]);
    endtask

    task automatic check_reset_values();
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_SEED, 32'h0);
      reg_expect(REG_DEST_COUNT, 32'd256);
      reg_expect(REG_STATUS, {20'b0, 4'(NUM_SLICES), 8'h01});
      check_counters();
    endtask

    task automatic configure(input logic [31:0] seed, input int dest_count, input logic [2:0] ctrl);
      if (model_ctrl != 0) reg_write(REG_CTRL, 32'h0);
      wait_idle();
      reg_write(REG_SEED, seed);
      reg_write(REG_DEST_COUNT, dest_count);
      reg_write(REG_CTRL, {29'b0, ctrl});
    endtask

    // resets

    task automatic core_reset_assert();
      rst_n = 1'b0;
      core_reset_model();
      ingress_flush = 1'b1;
      #(period_ns * 0.2);
      if (s0_axis_tready || s1_axis_tready || m0_axis_tvalid || m1_axis_tvalid)
        fail($sformatf("tready %0d %0d tvalid %0d %0d in the cycle in which rst_n fell",
                       s0_axis_tready, s1_axis_tready, m0_axis_tvalid, m1_axis_tvalid));
    endtask

    // rst_n stays low over hold rising edges of clk
    task automatic core_reset_release(input int hold);
      repeat (hold) @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b1;
    endtask

    task automatic apb_reset_assert();
      apb_presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (apb_busy) apb_abort = 1'b1;
      #0.3;
      if (apb_pready) fail("apb_pready high in the cycle in which apb_presetn fell");
    endtask

    task automatic apb_reset_release(input int hold);
      repeat (hold) @(posedge apb_pclk);
      #(APB_SKEW);
      apb_presetn = 1'b1;
    endtask

    task automatic use_random_keys();
      key_mode = KEY_RANDOM;
      gen_rows = 0;
    endtask

    task automatic use_key_list(input int count, input int stride);
      key_mode = KEY_LIST;
      key_count = count;
      key_stride = stride;
      gen_rows = 0;
    endtask

    // figures of a sustained run
    task automatic clear_batch_records();
      for (int s = 0; s < NUM_SLICES; s++) begin
        batch_index[s] = 0;
        rows_in_batch[s] = 0;
      end
    endtask

    // batches 1 to last of every slice, after the ramp of batch 0
    task automatic measure_batches(input int last);
      int first_end, last_end, interval;
      measured_rate = 0.0;
      measured_batch_cycles = 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (batch_index[s] <= last) fail($sformatf("slice %0d sent only %0d batches", s, batch_index[s]));
        for (int b = 1; b <= last; b++)
          if (batch_rows_seen[s*MAX_BATCHES + b] != BATCH_ROWS)
            fail($sformatf("slice %0d batch %0d has %0d rows", s, b, batch_rows_seen[s*MAX_BATCHES + b]));
        for (int b = 1; b < last; b++) begin
          interval = batch_end_cycle[s*MAX_BATCHES + b + 1] - batch_end_cycle[s*MAX_BATCHES + b];
          if (interval > measured_batch_cycles) measured_batch_cycles = interval;
        end
        first_end = batch_end_cycle[s*MAX_BATCHES + 1];
        last_end = batch_end_cycle[s*MAX_BATCHES + last];
        measured_rate += real'(BATCH_ROWS * (last - 1)) / real'(last_end - first_end);
      end
    endtask

    task automatic sustained_traffic(input int batches);
      clear_batch_records();
      use_random_keys();
      push_full_stream(batches * BATCH_ROWS * NUM_SLICES);
      wait_drain();
    endtask

    // tests

    task automatic test_workload();
      bit missed;
      configure(stim_rand(), 256, CTRL_ENABLE | CTRL_PORT0);
      use_random_keys();
      latency_accept = -1;
      latency_total = -1;
      latency_armed = 1'b1;
      push_beat(0, new_beat(4'b0001, 1'b1, 1'b0));
      wait_drain();
      latency_armed = 1'b0;
      if (latency_total < 0) fail("one-row stream: no egress beat seen");
      note($sformatf("one-row stream: accepted at cycle %0d, egress tvalid after %0d cycles",
                     latency_accept, latency_total));

      reg_write(REG_CTRL, CTRL_ALL);
      sustained_traffic(8);
      measure_batches(7);
      check_counters();

      note($sformatf("FIGURE rows_per_cycle %0.3f", measured_rate));
      note($sformatf("FIGURE batch_cycles %0d", measured_batch_cycles));
      note($sformatf("FIGURE ingress_latency_cycles %0d", latency_total - 1 - SLICE_CLOSE_LATENCY - 2));
      note($sformatf("FIGURE ring_latency_cycles %0d", ring_latency));
      missed = 1'b0;
      if (measured_rate < RATE_GOAL) begin
        note($sformatf("rows_per_cycle %0.3f below the goal of %0.3f", measured_rate, RATE_GOAL));
        missed = 1'b1;
      end
      if (measured_batch_cycles > BATCH_CYCLES_GOAL) begin
        note($sformatf("batch_cycles %0d above %0d", measured_batch_cycles, BATCH_CYCLES_GOAL));
        missed = 1'b1;
      end
      if (latency_total - 1 - SLICE_CLOSE_LATENCY - 2 > INGRESS_LATENCY_GOAL) begin
        note($sformatf("ingress latency above %0d (SLICE_CLOSE_LATENCY taken as %0d)",
                       INGRESS_LATENCY_GOAL, SLICE_CLOSE_LATENCY));
        missed = 1'b1;
      end
      if (ring_latency != 2) missed = 1'b1;
      if (missed) fail("workload goals missed");
    endtask

    task automatic test_stall10();
      configure(stim_rand(), 256, CTRL_ALL);
      ready_mode = READY_ONE_IN_TEN;
      sustained_traffic(8);
      measure_batches(7);
      note($sformatf("FIGURE stalled_rows_per_cycle %0.3f", measured_rate));
      note($sformatf("largest batch interval with stalls: %0d cycles", measured_batch_cycles));
      if (measured_rate < RATE_GOAL)
        fail($sformatf("stalled_rows_per_cycle %0.3f below %0.3f", measured_rate, RATE_GOAL));
      check_counters();
    endtask

    task automatic test_backpressure();
      int readiness [0:4];
      readiness[0] = 50;
      readiness[1] = 15;
      readiness[2] = 85;
      readiness[3] = 35;
      readiness[4] = 65;
      test_ready_stalls();
      configure(stim_rand(), 256, CTRL_ALL);
      use_random_keys();
      ready_mode = READY_RANDOM;
      for (int k = 0; k < 5; k++) begin
        ready_pct = readiness[k];
        gap_pct[0] = stim_below(40);
        gap_pct[1] = stim_below(40);
        push_stream(stim_range(0, 500), stim_range(0, 500), k % 2 == 0 ? KEEP_RANDOM : KEEP_FULL);
      end
      // a full batch on every slice under random backpressure
      push_full_stream(BATCH_ROWS * NUM_SLICES);
      wait_drain();
      check_counters();
      test_port_order();
    endtask

    // A random mask for each beat drops tready in any of the first four cycles that the
    // beat is on the port, and tready is random while no beat is. The monitor checks
    // that every bit holds while tready is low, and the scoreboard that every row leaves
    // once and in order.
    task automatic test_ready_stalls();
      for (int q = 0; q < 2; q++) begin
        beats_taken[q] = 0;
        for (int k = 0; k < 4; k++) stall_hits[q][k] = 0;
      end
      configure(stim_rand(), stim_range(2, 256), CTRL_ALL);
      use_random_keys();
      ready_mode = READY_BY_AGE;
      gap_pct[0] = stim_below(30);
      gap_pct[1] = stim_below(30);
      push_stream(stim_range(200, 400), stim_range(200, 400), KEEP_RANDOM);
      push_full_stream(BATCH_ROWS * NUM_SLICES);
      wait_drain();
      check_counters();
      for (int q = 0; q < 2; q++) begin
        note($sformatf("m%0d: %0d beats, tready low in cycle 0 to 3 of a beat %0d %0d %0d %0d times", q,
                       beats_taken[q], stall_hits[q][0], stall_hits[q][1], stall_hits[q][2], stall_hits[q][3]));
        for (int k = 0; k < 4; k++)
          if (stall_hits[q][k] == 0) fail($sformatf("bench: no beat on m%0d saw tready low in its cycle %0d", q, k));
      end
      gap_pct[0] = 0;
      gap_pct[1] = 0;
    endtask

    // Port 1 starts the stream with one beat alone and both ports then wait a cycle, so
    // that the four slices of that beat start their batches two cycles ahead of the
    // others. At every batch boundary of the stream those four resume first, and the
    // dealer deals for one cycle and stops again. Port 0 pauses as the slices fill a batch, so that port 1's beat is
    // the older one while they stop. After that one cycle of dealing, port 1 takes a new
    // beat while port 0's beat still waits, and the scoreboard checks that port 0's rows
    // are dealt first. Below eight slices, which have the holding register, the run
    // fails unless port 1, held for three cycles or more, took its next beat while a beat
    // of port 0 accepted after its own last one waited.
    task automatic test_port_order();
      int round_rows, start, filled, blocked, paused, stops, behind;
      round_rows = BATCH_ROWS * NUM_SLICES;
      behind = takes_behind;
      stops = 0;
      configure(stim_rand(), 256, CTRL_ALL);
      use_random_keys();
      ready_mode = READY_HIGH;
      gap_pct[0] = 0;
      gap_pct[1] = 0;
      // fills of one slice start at least 291 cycles apart
      repeat (300) @(posedge clk);

      start = deal_position;
      push_rows(0, round_rows * 3 / 2, 1'b1, KEEP_FULL);
      push_rows(1, round_rows * 3 / 2 + 1, 1'b1, KEEP_FULL);
      port_pause[0] = 1'b1;
      while (!(s1_axis_tvalid && s1_axis_tready)) @(posedge clk);
      port_pause[1] = 1'b1;
      @(posedge clk);
      port_pause[0] = 1'b0;
      port_pause[1] = 1'b0;

      // port 0 waits from ten rows before each batch boundary until port 1 has been
      // held for three cycles
      blocked = 0;
      paused = 0;
      while (beat_queue0.size() != 0 || beat_queue1.size() != 0) begin
        @(posedge clk);
        filled = (deal_position - start) % round_rows;
        if (!port_pause[0] && filled >= round_rows - 10 && filled < round_rows - 2) begin
          port_pause[0] = 1'b1;
          paused = 0;
        end
        blocked = s1_axis_tvalid && !s1_axis_tready ? blocked + 1 : 0;
        paused++;
        if (port_pause[0] && (blocked >= 3 || paused > 60)) begin
          port_pause[0] = 1'b0;
          if (blocked >= 3) stops++;
        end
      end
      port_pause[0] = 1'b0;
      wait_drain();
      check_counters();
      note($sformatf("port order: %0d stops with port 0 paused, %0d beats of port 1 taken behind a younger beat of port 0",
                     stops, takes_behind - behind));
      if (NUM_SLICES < 8 && takes_behind == behind)
        fail("bench: port 1 never took a beat behind a younger beat of port 0 after a stop");
    endtask

    task automatic test_dest_count();
      int counts [0:3];
      counts[0] = 2;
      counts[1] = 3;
      counts[2] = 255;
      counts[3] = 256;
      ready_mode = READY_RANDOM;
      ready_pct = 80;
      use_random_keys();
      for (int k = 0; k < 4; k++) begin
        configure(stim_rand(), counts[k], CTRL_ALL);
        reg_expect(REG_SEED, model_seed);
        reg_expect(REG_DEST_COUNT, counts[k]);
        push_stream(stim_range(100, 700), stim_range(100, 700), KEEP_RANDOM);
        wait_drain();
      end
      // seed change alone, full batches
      configure(model_seed ^ 32'h8000_0001, 256, CTRL_ALL);
      reg_expect(REG_SEED, model_seed);
      push_full_stream(BATCH_ROWS * NUM_SLICES);
      configure(stim_rand(), 2, CTRL_ALL);
      push_full_stream(BATCH_ROWS * NUM_SLICES);
      wait_drain();
      check_counters();
    endtask

    task automatic test_same_key();
      int counts [0:2];
      counts[0] = 256;
      counts[1] = 3;
      counts[2] = 2;
      ready_mode = READY_RANDOM;
      ready_pct = 90;
      configure(stim_rand(), 256, CTRL_ALL);
      key_list[0] = {stim_rand(), stim_rand()};
      use_key_list(1, 1);
      // full batches of one run each, then one-row batches
      push_full_stream(BATCH_ROWS * NUM_SLICES);
      push_stream(5, 2, KEEP_RANDOM);
      wait_drain();
      for (int k = 0; k < 3; k++) begin
        configure(stim_rand(), counts[k], CTRL_ALL);
        key_list[0] = find_key(counts[k] - 1, model_seed, counts[k]);
        use_key_list(1, 1);
        push_full_stream(BATCH_ROWS * NUM_SLICES);
        push_stream(stim_range(1, 60), stim_range(1, 60), KEEP_RANDOM);
        wait_drain();
      end
      check_counters();
    endtask

    task automatic test_stream_end();
      int interval;
      ready_mode = READY_RANDOM;
      ready_pct = 75;
      configure(stim_rand(), 256, CTRL_ALL);
      use_random_keys();

      // port 0 ends first and offers its next stream while port 1 runs on
      push_rows(0, 12, 1'b1, KEEP_FULL);
      push_rows(0, 9, 1'b1, KEEP_RANDOM);
      push_rows(1, 160, 1'b1, KEEP_FULL);
      push_rows(1, 7, 1'b1, KEEP_RANDOM);
      wait_drain();

      // tlast on both ports in one cycle
      push_full_stream(64);
      wait_drain();

      // fewer rows than slices, and a tlast beat with no kept row
      push_beat(0, new_beat(4'b1101, 1'b1, 1'b0));
      push_beat(1, new_beat(4'b0000, 1'b1, 1'b0));
      wait_drain();
      push_beat(0, new_beat(4'b0000, 1'b0, 1'b0));
      push_beat(0, new_beat(4'b0100, 1'b0, 1'b1));
      push_beat(0, new_beat(4'b0000, 1'b1, 1'b1));
      push_beat(1, new_beat(4'b0010, 1'b1, 1'b1));
      wait_drain();

      // a stream without rows
      push_beat(0, new_beat(4'b0000, 1'b1, 1'b1));
      push_beat(1, new_beat(4'b0000, 1'b0, 1'b1));
      push_beat(1, new_beat(4'b0000, 1'b1, 1'b1));
      wait_drain();

      // sparse tkeep with noise on the ignored bits
      gap_pct[0] = 20;
      gap_pct[1] = 35;
      push_stream(stim_range(200, 400), stim_range(200, 400), KEEP_JUNK);
      push_stream(stim_range(1, 9), stim_range(0, 3), KEEP_JUNK);
      wait_drain();
      gap_pct[0] = 0;
      gap_pct[1] = 0;

      // port 1 disabled: its beats wait, port 0 alone ends the streams
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_PORT0);
      push_rows(1, 20, 1'b1, KEEP_FULL);
      push_rows(0, 30, 1'b1, KEEP_RANDOM);
      wait_rows_taken(0);
      push_rows(0, 3, 1'b1, KEEP_FULL);
      wait_rows_taken(0);
      repeat (50) @(posedge clk);
      wait_idle();
      if (beat_queue1.size() + s1_axis_tvalid != 5) fail("disabled port s1 took beats");
      reg_write(REG_CTRL, CTRL_ALL);
      push_rows(0, 10, 1'b1, KEEP_FULL);
      wait_drain();

      // port 1 disabled in mid-stream, port 0 runs on to its tlast
      push_rows(1, 1200, 1'b1, KEEP_FULL);
      push_rows(0, 40, 1'b0, KEEP_FULL);
      repeat (20) @(posedge clk);
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_PORT0);
      push_rows(0, 17, 1'b1, KEEP_RANDOM);
      wait_rows_taken(0);
      repeat (50) @(posedge clk);
      wait_idle();
      reg_write(REG_CTRL, CTRL_ALL);
      push_rows(0, 8, 1'b1, KEEP_FULL);
      wait_drain();

      // two streams of one row a slice, back to back
      // Each slice holds its second fill until 291 cycles after its first, and both one-row
      // batches take the same path out, so their last rows leave at least that far apart.
      ready_mode = READY_HIGH;
      clear_batch_records();
      for (int k = 0; k < 2; k++) push_stream(4, NUM_SLICES - 4, KEEP_FULL);
      wait_drain();
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (batch_index[s] != 2) fail($sformatf("slice %0d sent %0d batches of one row, expected 2", s, batch_index[s]));
        interval = batch_end_cycle[s*MAX_BATCHES + 1] - batch_end_cycle[s*MAX_BATCHES];
        if (interval < SLICE_FILL_SPACING)
          fail($sformatf("slice %0d: one-row batches left %0d cycles apart, at least %0d expected", s, interval,
                         SLICE_FILL_SPACING));
      end
      check_counters();
    endtask

    task automatic wait_rows_taken(input int p);
      int waited;
      waited = 0;
      while (queue_size(p) != 0 || (p == 0 ? s0_axis_tvalid : s1_axis_tvalid)) begin
        @(posedge clk);
        waited++;
        if (waited > 20000) fail($sformatf("s%0d beats never accepted", p));
      end
    endtask

    task automatic test_reset_traffic();
      logic [31:0] data, old_seed, expected;
      realtime assert_time;
      bit err, done, partly;
      int taken, sent;

      // rst_n alone, with a read in flight and a beat offered through the reset
      configure(stim_rand(), stim_range(2, 256), CTRL_ALL);
      use_random_keys();
      ready_mode = READY_RANDOM;
      ready_pct = 60;
      push_stream(1500, 1500, KEEP_RANDOM);
      // while the first batches leave
      while (rows_checked == 0) @(posedge clk);
      repeat (stim_range(20, 120)) @(posedge clk);
      note($sformatf("rst_n asserted with %0d rows outstanding", outstanding()));
      old_seed = model_seed;
      fork
        begin
          apb_access(1'b0, REG_SEED, 32'b0, 4'h0, 1'b0, data, err, done);
        end
        begin
          repeat (2) @(posedge apb_pclk);
          @(posedge clk);
          #(period_ns * 0.3);
          assert_time = $realtime;
          partly = 1'b0;
          for (int s = 0; s < NUM_SLICES; s++) if (rows_in_batch[s] != 0) partly = 1'b1;
          if (!partly) fail("bench: rst_n fell with no batch partly sent");
          core_reset_assert();
          repeat (2) @(posedge clk);
          push_rows(0, 3, 1'b1, KEEP_FULL);
          push_rows(1, 2, 1'b1, KEEP_FULL);
          core_reset_release(6);
        end
      join
      // the read returns its result from before the reset, or the reset value
      expected = data === old_seed ? old_seed : 32'h0;
      if (!done || err || data !== expected)
        fail($sformatf("read of SEED across rst_n: done %0d pslverr %0d data 0x%08h, expected 0x%08h or 0",
                       done, err, data, old_seed));
      repeat (100) @(posedge clk);
      check_reset_values();
      reg_expect(REG_DEST_COUNT, 32'd256);
      configure(stim_rand(), stim_range(2, 256), CTRL_ALL);
      push_stream(stim_range(10, 50), stim_range(10, 50), KEEP_FULL);
      wait_drain();
      check_counters();

      // apb_presetn alone, with registers, counters and traffic carrying on and every port
      // moving in the first cycle after it
      configure(stim_rand(), stim_range(2, 256), CTRL_ALL);
      ready_mode = READY_HIGH;
      taken = rows_checked;
      push_stream(2400, 2400, KEEP_RANDOM);
      // rows still enter while the first batches leave
      while (rows_checked == taken) @(posedge clk);
      repeat (40) @(posedge clk);
      fork
        begin
          apb_access(1'b0, REG_IN_ROWS0, 32'b0, 4'h0, 1'b0, data, err, done);
        end
        begin
          repeat (2) @(posedge apb_pclk);
          #3.1;
          apb_reset_assert();
          apb_reset_release(6);
          fork
            apb_access(1'b0, REG_CTRL, 32'b0, 4'h0, 1'b1, data, err, done);
            begin
              taken = ingress_beats;
              sent = beats_taken[0] + beats_taken[1];
              @(posedge clk);
              #(period_ns * 0.1);
              if (ingress_beats == taken || beats_taken[0] + beats_taken[1] == sent)
                fail($sformatf("bench: %0d ingress and %0d egress beats in the first cycle after apb_presetn",
                               ingress_beats - taken, beats_taken[0] + beats_taken[1] - sent));
            end
          join
          if (!done || err || data !== {29'b0, model_ctrl})
            fail($sformatf("first access after apb_presetn: done %0d pslverr %0d CTRL 0x%08h", done, err, data));
        end
      join
      reg_expect(REG_SEED, model_seed);
      reg_expect(REG_DEST_COUNT, model_dest_count);
      wait_drain();
      check_counters();
    endtask

    task automatic random_state(output logic [2:0] ctrl);
      case (stim_below(3))
        0: ctrl = CTRL_ENABLE | CTRL_PORT0;
        1: ctrl = CTRL_ENABLE | CTRL_PORT1;
        default: ctrl = CTRL_ALL;
      endcase
      configure(stim_rand(), stim_range(2, 256), ctrl);
      use_random_keys();
      ready_mode = READY_RANDOM;
      ready_pct = stim_range(20, 100);
      gap_pct[0] = stim_below(50);
      gap_pct[1] = stim_below(50);
      push_rows(0, ctrl[1] ? stim_range(50, 900) : 0, ctrl[1], KEEP_RANDOM);
      push_rows(1, ctrl[2] ? stim_range(50, 900) : 0, ctrl[2], KEEP_RANDOM);
    endtask

    task automatic full_batch_check();
      ready_mode = READY_RANDOM;
      ready_pct = 70;
      gap_pct[0] = 0;
      gap_pct[1] = 0;
      configure(stim_rand(), stim_range(2, 256), CTRL_ALL);
      push_full_stream(BATCH_ROWS * NUM_SLICES);
      wait_drain();
      check_counters();
    endtask

    // enables may show from the start of the access, as in reg_write_strb
    task automatic ctrl_write_now(input logic [2:0] value, output bit done, output bit err,
                                  output realtime done_time);
      logic [31:0] rdata;
      model_ctrl = model_ctrl | value;
      ctrl_pending = 1'b1;
      ctrl_pending_value = value;
      apb_access(1'b1, REG_CTRL, {29'b0, value}, 4'hF, 1'b1, rdata, err, done);
      done_time = apb_done_time;
      ctrl_pending = 1'b0;
      if (done && !err) model_ctrl = value;
    endtask

    // Each round starts the first access on every port in the first cycle after the reset:
    // beats wait on both ingress ports through a core reset, tready stays random on the
    // egress ports, and the APB access starts at the release of the APB reset, or inside
    // a core reset alone.
    task automatic test_reset_min();
      logic [31:0] data;
      logic [2:0] ctrl;
      realtime core_release, ctrl_time;
      bit err, done, core, apb, ctrl_done, ctrl_err;
      for (int round = 0; round < 6; round++) begin
        core = round % 3 != 1;
        apb = round % 3 != 0;
        random_state(ctrl);
        repeat (stim_range(20, 600)) @(posedge clk);
        note($sformatf("round %0d: %s%s reset, CTRL 0x%0h, DEST_COUNT %0d, %0d rows outstanding", round,
                       core ? "core " : "", apb ? "APB " : "", ctrl, model_dest_count, outstanding()));
        core_release = 0;
        ctrl_done = 1'b0;
        ctrl_err = 1'b0;
        ctrl_time = 0;
        fork
          begin
            if (apb) apb_access(1'b0, REG_OUT_ROWS1, 32'b0, 4'h0, 1'b0, data, err, done);
          end
          begin
            if (apb) begin
              @(posedge apb_pclk);
              #(stim_range(1500, 9500) / 1000.0);
            end else begin
              @(posedge clk);
              #(period_ns * 0.4);
            end
            if (core) begin
              rst_n = 1'b0;
              core_reset_model();
              ingress_flush = 1'b1;
              gap_pct[0] = 0;
              gap_pct[1] = 0;
            end
            if (apb) apb_reset_assert();
            if (core) begin
              #(period_ns * 0.1);
              if (s0_axis_tready || s1_axis_tready || m0_axis_tvalid || m1_axis_tvalid)
                fail("tready or tvalid high in the cycle in which rst_n fell");
            end
            fork
              begin
                if (core) begin
                  core_reset_release(4);
                  core_release = $realtime;
                end
              end
              begin
                if (apb) begin
                  apb_reset_release(4);
                  apb_access(1'b0, core ? REG_STATUS : REG_CTRL, 32'b0, 4'h0, 1'b1, data, err, done);
                  if (!done || err)
                    fail($sformatf("first access after the resets: done %0d pslverr %0d", done, err));
                  if (core) begin
                    check_status(data);
                    if (!data[0]) fail("STATUS.IDLE is 0 in the first access after both resets");
                  end else if (data !== {29'b0, model_ctrl}) begin
                    fail($sformatf("first access after apb_presetn: CTRL 0x%08h, expected 0x%0h", data, model_ctrl));
                  end
                end else if (core) begin
                  ctrl_write_now(CTRL_ALL, ctrl_done, ctrl_err, ctrl_time);
                end
              end
              begin
                // after the edge that flushes the driver
                if (core) begin
                  @(posedge clk);
                  #(period_ns * 0.1);
                  push_rows(0, stim_range(1, 40), 1'b1, KEEP_RANDOM);
                  push_rows(1, stim_range(1, 40), 1'b1, KEEP_RANDOM);
                end
              end
            join
          end
        join
        if (core && !apb) begin
          if (!ctrl_done || ctrl_err || ctrl_time <= core_release)
            fail($sformatf("CTRL write started while rst_n was low: done %0d pslverr %0d, completed %0.1f ns after the release",
                           ctrl_done, ctrl_err, ctrl_time - core_release));
          wait_drain();
          reg_expect(REG_SEED, 32'h0);
          reg_expect(REG_DEST_COUNT, 32'd256);
          check_counters();
        end else if (core) begin
          check_reset_values();
          reg_write(REG_CTRL, CTRL_ALL);
          wait_drain();
          check_counters();
        end else begin
          reg_expect(REG_SEED, model_seed);
          reg_expect(REG_DEST_COUNT, model_dest_count);
          wait_drain();
          check_counters();
        end
        full_batch_check();
      end
    endtask

    // Span of one access in clk cycles, and the end of its handshake. A second access
    // started at once is held until the acknowledge of the first has fallen.
    task automatic access_span(output int span, output int settle);
      logic [31:0] data;
      bit err, done;
      int first;
      apb_access(1'b0, REG_STATUS, 32'b0, 4'h0, 1'b0, data, err, done);
      first = apb_start_cycle;
      span = apb_done_cycle - apb_start_cycle;
      apb_access(1'b0, REG_STATUS, 32'b0, 4'h0, 1'b1, data, err, done);
      settle = apb_done_cycle - first - span;
      note($sformatf("an APB access spans %0d clk cycles, its handshake %0d", span, settle));
      if (settle <= span) fail("bench: a second access was not held by the first's handshake");
    endtask

    task automatic test_reset_apb_core();
      logic [31:0] data, value;
      bit err, done, write, early, completed;
      realtime assert_time, release_time;
      int span, settle, step, hold;
      step = 1;
      void'($value$plusargs("step=%d", step));
      access_span(span, settle);

      // accesses started while rst_n is low wait, and are performed on the reset state
      for (int k = 0; k < 4; k++) begin
        write = k % 2 == 0;
        value = stim_rand();
        hold = stim_range(16, 30);
        @(posedge clk);
        #(period_ns * 0.3);
        core_reset_assert();
        fork
          begin
            core_reset_release(hold);
            release_time = $realtime;
          end
          begin
            repeat (stim_range(1, 4)) @(posedge clk);
            #(period_ns * 0.5);
            apb_access(write, write ? REG_SEED : REG_DEST_COUNT, value, 4'hF, 1'b1, data, err, done);
          end
        join
        if (!done || err || apb_done_time <= release_time)
          fail($sformatf("%s started in rst_n: done %0d pslverr %0d, completed %0.1f ns after the release",
                         write ? "write" : "read", done, err, apb_done_time - release_time));
        if (write) begin
          model_seed = value;
          reg_expect(REG_SEED, value);
        end else if (data !== 32'd256) begin
          fail($sformatf("read of DEST_COUNT started in rst_n: %0d, expected 256", data));
        end
      end

      // rst_n in each cycle of a write and of a read, to the end of the handshake
      for (int d = 0; d <= settle + 2; d += step) begin
        for (int kind = 0; kind < 2; kind++) begin
          write = kind == 0;
          value = stim_rand();
          if (!write) begin
            value = stim_range(2, 255);
            reg_write(REG_DEST_COUNT, value);
          end
          fork
            begin
              apb_access(write, write ? REG_SEED : REG_DEST_COUNT, value, 4'hF, 1'b0, data, err, done);
            end
            begin
              wait (apb_psel === 1'b1);
              repeat (d) @(posedge clk);
              #(period_ns * 0.3);
              assert_time = $realtime;
              core_reset_assert();
              core_reset_release(4);
              release_time = $realtime;
            end
          join
          // The access either completes with its result from before the reset, or waits
          // and is performed on the reset state once rst_n is released. One that
          // completed before rst_n fell is over, and its write is cleared.
          completed = done && apb_done_time < assert_time;
          if (!done || err)
            fail($sformatf("rst_n %0d cycles into an access: done %0d pslverr %0d", d, done, err));
          if (write) begin
            reg_read(REG_SEED, data);
            early = data === 32'h0;
            if (data !== 32'h0 && data !== value)
              fail($sformatf("rst_n %0d cycles into a write: SEED 0x%08h, expected 0 or 0x%08h", d, data, value));
            if (completed && data !== 32'h0)
              fail($sformatf("rst_n %0d cycles after a completed write: SEED 0x%08h, the write was performed again",
                             d, data));
            model_seed = data;
          end else begin
            early = data === value;
            if (data !== value && data !== 32'd256)
              fail($sformatf("rst_n %0d cycles into a read of DEST_COUNT: read %0d, expected %0d or 256", d, data,
                             value));
          end
          if (!early && apb_done_time < release_time)
            fail($sformatf("rst_n %0d cycles into an access: performed after the reset but completed while rst_n was low", d));
          reg_expect(REG_CTRL, 32'h0);
        end
      end
      full_batch_check();
      // Sign-off takes twelve runs at most, all in use, so the refused write under rst_n
      // runs at the end of this one.
      test_reset_refused();
    endtask

    task automatic test_reset_apb_pclk();
      logic [31:0] data, value, old, after;
      bit err, done, write, early, done2, err2;
      realtime assert_time, done_time;
      int span, settle, step;
      step = 1;
      void'($value$plusargs("step=%d", step));
      access_span(span, settle);
      // apb_presetn in each cycle of a write and of a read, to the end of the handshake
      for (int d = 0; d <= settle + 2; d += step) begin
        for (int kind = 0; kind < 2; kind++) begin
          write = kind == 0;
          old = model_seed;
          value = stim_rand();
          fork
            begin
              apb_access(write, REG_SEED, value, 4'hF, 1'b0, data, err, done);
              done_time = apb_done_time;
            end
            begin
              wait (apb_psel === 1'b1);
              repeat (d) @(posedge clk);
              #(period_ns * 0.3);
              assert_time = $realtime;
              apb_reset_assert();
              apb_reset_release(4);
              apb_access(1'b0, REG_SEED, 32'b0, 4'h0, 1'b1, after, err2, done2);
            end
          join
          early = done && done_time <= assert_time;
          if (done && !early)
            fail($sformatf("apb_presetn %0d cycles into an access: the access completed", d));
          if (!done2 || err2)
            fail($sformatf("apb_presetn %0d cycles into an access: next access done %0d pslverr %0d", d, done2, err2));
          if (write && early && after !== value)
            fail($sformatf("apb_presetn %0d cycles after a write: SEED 0x%08h, expected 0x%08h", d, after, value));
          if (write && after !== value && after !== old)
            fail($sformatf("apb_presetn %0d cycles into a write: SEED 0x%08h, expected 0x%08h or 0x%08h",
                           d, after, old, value));
          if (!write && after !== old)
            fail($sformatf("apb_presetn %0d cycles into a read: SEED changed to 0x%08h", d, after));
          model_seed = after;
        end
      end
      reg_expect(REG_CTRL, 32'h0);
      full_batch_check();
    endtask

    // Waits for the apb_pclk edge at which clk is in the given quarter of its cycle, then
    // for the skew at which the master drives. The two clocks share no period, so the phase
    // of clk moves by 10 ns modulo its period from one apb_pclk edge to the next. The first
    // two edges are skipped so that the handshake of the access before has settled.
    task automatic wait_clk_quarter(input int quarter);
      real phase;
      repeat (2) @(posedge apb_pclk);
      for (int tries = 0; tries < 40; tries++) begin
        phase = ($realtime - clk_rise_time) / period_ns;
        if (int'($floor(phase * 4.0)) == quarter) begin
          #(APB_SKEW);
          return;
        end
        @(posedge apb_pclk);
      end
      fail($sformatf("bench: clk never reached quarter %0d of its cycle at an apb_pclk edge", quarter));
    endtask

    // A write of SEED or DEST_COUNT is refused while CTRL.ENABLE is 1. With rst_n during
    // the access, pslverr must match what was done: the refusal leaves the reset value,
    // and a write performed on the reset state after the reset is taken.
    task automatic test_reset_refused();
      logic [31:0] data, value, reset_value;
      logic [11:0] addr;
      string name;
      bit err, done;
      realtime release_time, done_time;
      real offset [0:3];
      int span, settle, step, quarter, rounds, refused;
      offset = '{0.1, 0.35, 0.6, 0.85};
      step = 1;
      void'($value$plusargs("step=%d", step));
      access_span(span, settle);
      reg_write(REG_CTRL, CTRL_ALL);

      // refused without a reset
      reg_write_strb(REG_SEED, model_seed ^ (stim_rand() | 32'h1), 4'hF, 1'b1);
      do value = stim_range(2, 255); while (value == model_dest_count);
      reg_write_strb(REG_DEST_COUNT, value, 4'hF, 1'b1);
      reg_expect(REG_SEED, model_seed);
      reg_expect(REG_DEST_COUNT, model_dest_count);
      reg_expect(REG_CTRL, {29'b0, CTRL_ALL});

      // rst_n in each cycle of the access, at four offsets and four clk phases
      rounds = 0;
      refused = 0;
      for (int d = 0; d <= settle + 2; d += step) begin
        for (int k = 0; k < 4; k++) begin
          quarter = (k + d) % 4;
          if ((k / 2 + d) % 2 == 0) begin
            addr = REG_SEED;
            name = "SEED";
            value = stim_rand() | 32'h1;
            reset_value = 32'h0;
          end else begin
            addr = REG_DEST_COUNT;
            name = "DEST_COUNT";
            value = stim_range(2, 255);
            reset_value = 32'd256;
          end
          wait_clk_quarter(quarter);
          fork
            begin
              apb_access(1'b1, addr, value, 4'hF, 1'b1, data, err, done);
              done_time = apb_done_time;
            end
            begin
              wait (apb_psel === 1'b1);
              repeat (d) @(posedge clk);
              #(period_ns * offset[k]);
              rst_n = 1'b0;
              core_reset_model();
              ingress_flush = 1'b1;
              // four rising edges of clk exactly, the shortest reset allowed
              #(period_ns * 4.0);
              rst_n = 1'b1;
              release_time = $realtime;
            end
          join
          rounds++;

          if (!done)
            fail($sformatf("rst_n %0d cycles into a write of %s: the access did not complete", d, name));
          reg_read(addr, data);
          if (err) begin
            refused++;
            if (data !== reset_value)
              fail($sformatf("rst_n at %0d+%0.2f cycles, quarter %0d, into a refused write of 0x%08h to %s: %s",
                             d, offset[k], quarter, value, name,
                             $sformatf("pslverr 1, but %s reads 0x%08h, not its reset value", name, data)));
          end else begin
            if (data !== value)
              fail($sformatf("rst_n at %0d+%0.2f cycles, quarter %0d, into a refused write of 0x%08h to %s: %s",
                             d, offset[k], quarter, value, name,
                             $sformatf("pslverr 0, but %s reads 0x%08h, not the value written", name, data)));
            if (done_time < release_time)
              fail($sformatf("rst_n %0d cycles into a write of %s: performed after the reset, but completed while rst_n was low",
                             d, name));
          end
          reg_expect(REG_CTRL, 32'h0);
          if (addr == REG_SEED) model_seed = data;
          else model_dest_count = data[8:0];
          reg_write(REG_CTRL, CTRL_ALL);
        end
      end
      note($sformatf("%0d refused writes under rst_n, %0d kept their pslverr, %0d were performed after the reset",
                     rounds, refused, rounds - refused));
      full_batch_check();
    endtask

    task automatic test_registers();
      logic [31:0] data;
      bit err, done;
      int unmapped [0:5];

      check_reset_values();
      // bits 1:0 of the address are ignored
      reg_expect(REG_STATUS | 12'h3, {20'b0, 4'(NUM_SLICES), 8'h01});

      // unmapped addresses
      unmapped[0] = 12'h020 + 4 * NUM_SLICES;
      unmapped[1] = 12'h040;
      unmapped[2] = 12'h0FC;
      unmapped[3] = 12'h100;
      unmapped[4] = 12'h800;
      unmapped[5] = 12'hFFC;
      for (int i = 0; i < 6; i++) begin
        apb_access(1'b0, 12'(unmapped[i]), 32'b0, 4'h0, 1'b0, data, err, done);
        if (!done || !err || data !== 32'h0)
          fail($sformatf("read of unmapped 0x%03h: pslverr %0d data 0x%08h", unmapped[i], err, data));
        reg_write_strb(12'(unmapped[i]), 32'hFFFF_FFFF, 4'hF, 1'b1);
      end
      check_reset_values();

      // read-only registers
      reg_write_strb(REG_STATUS, 32'h0, 4'hF, 1'b1);
      reg_write_strb(REG_IN_ROWS0, 32'h1234, 4'hF, 1'b1);
      reg_write_strb(REG_OUT_ROWS1, 32'h1234, 4'h1, 1'b1);
      reg_write_strb(REG_BATCHES0 + 12'(4 * (NUM_SLICES - 1)), 32'h5, 4'hF, 1'b1);

      // strobes
      reg_write(REG_SEED, 32'h1122_3344);
      reg_write_strb(REG_SEED, 32'hAABB_CCDD, 4'b0101, 1'b0);
      reg_expect(REG_SEED, 32'h11BB_33DD);
      reg_write_strb(REG_SEED, 32'h5566_7788, 4'b1000, 1'b0);
      reg_expect(REG_SEED, 32'h55BB_33DD);
      reg_write_strb(REG_SEED, 32'hFFFF_FFFF, 4'b0000, 1'b0);
      reg_expect(REG_SEED, 32'h55BB_33DD);
      reg_write_strb(REG_SEED | 12'h2, 32'h0102_0304, 4'b0010, 1'b0);
      reg_expect(REG_SEED, 32'h55BB_03DD);
      reg_write(REG_CTRL, 32'hFFFF_FFF6);
      reg_expect(REG_CTRL, 32'h6);
      reg_write_strb(REG_CTRL, 32'hFFFF_FF00, 4'b1110, 1'b0);
      reg_expect(REG_CTRL, 32'h6);
      reg_write(REG_CTRL, 32'h0);

      // destination count range, with strobes
      reg_write_strb(REG_DEST_COUNT, 32'd0, 4'hF, 1'b1);
      reg_write_strb(REG_DEST_COUNT, 32'd1, 4'hF, 1'b1);
      reg_write_strb(REG_DEST_COUNT, 32'd257, 4'hF, 1'b1);
      reg_write_strb(REG_DEST_COUNT, 32'h1FF, 4'hF, 1'b1);
      reg_write_strb(REG_DEST_COUNT, 32'h200, 4'hF, 1'b1);
      reg_expect(REG_DEST_COUNT, 32'd256);
      reg_write_strb(REG_DEST_COUNT, 32'h10, 4'b0001, 1'b1);
      reg_write_strb(REG_DEST_COUNT, 32'h0, 4'b0010, 1'b1);
      reg_write(REG_DEST_COUNT, 32'd3);
      reg_write_strb(REG_DEST_COUNT, 32'hFF80, 4'b0001, 1'b0);
      reg_expect(REG_DEST_COUNT, 32'h80);
      reg_write_strb(REG_DEST_COUNT, 32'h0100, 4'b0010, 1'b1);
      reg_write_strb(REG_DEST_COUNT, 32'h0100, 4'b0011, 1'b0);
      reg_expect(REG_DEST_COUNT, 32'd256);
      reg_write(REG_DEST_COUNT, 32'd2);
      reg_expect(REG_DEST_COUNT, 32'd2);

      // refused while enabled
      reg_write(REG_CTRL, CTRL_ALL);
      reg_write_strb(REG_SEED, 32'hDEAD_BEEF, 4'hF, 1'b1);
      reg_write_strb(REG_DEST_COUNT, 32'd100, 4'hF, 1'b1);
      reg_expect(REG_SEED, model_seed);
      reg_expect(REG_DEST_COUNT, 32'd2);

      // refused while busy: egress held so that batches wait
      use_random_keys();
      ready_mode = READY_LOW;
      push_stream(300, 300, KEEP_FULL);
      wait_ingress(20000);
      reg_write(REG_CTRL, 32'h0);
      reg_read(REG_STATUS, data);
      check_status(data);
      if (data[0]) fail("STATUS.IDLE read 1 with batches waiting");
      reg_write_strb(REG_SEED, 32'hDEAD_BEEF, 4'hF, 1'b1);
      reg_write_strb(REG_DEST_COUNT, 32'd100, 4'hF, 1'b1);
      ready_mode = READY_RANDOM;
      ready_pct = 50;
      wait_drain();
      reg_write(REG_SEED, 32'h0BAD_F00D);
      reg_write(REG_DEST_COUNT, 32'd100);
      check_counters();

      // a stream stopped by clearing ENABLE, then a new seed
      reg_write(REG_CTRL, CTRL_ALL);
      ready_mode = READY_HIGH;
      push_rows(0, 100 * NUM_SLICES / 2, 1'b0, KEEP_FULL);
      push_rows(1, 100 * NUM_SLICES - 100 * NUM_SLICES / 2, 1'b0, KEEP_FULL);
      wait_ingress(20000);
      repeat (20) @(posedge clk);
      if (!stream_open) fail("bench: stream not open before ENABLE is cleared");
      reg_write(REG_CTRL, CTRL_PORT0 | CTRL_PORT1);
      wait_drain();
      reg_write(REG_SEED, 32'h7E57_5EED);
      reg_expect(REG_SEED, 32'h7E57_5EED);
      reg_write(REG_CTRL, CTRL_ALL);
      push_stream(stim_range(100, 300), stim_range(100, 300), KEEP_RANDOM);
      wait_drain();
      check_counters();
      reg_expect(REG_CTRL, CTRL_ALL);
    endtask

    task automatic test_histogram();
      int set_a [0:12];
      int set_b [0:2];
      int subset [0:2];
      int word_group [0:3];
      logic [31:0] seed;
      set_a = '{0, 1, 2, 3, 4, 5, 6, 7, 64, 128, 192, 65, 129};
      set_b = '{8, 200, 33};
      subset = '{5, 128, 1};
      word_group = '{12, 13, 14, 15};
      ready_mode = READY_RANDOM;
      ready_pct = 85;
      seed = stim_rand();
      configure(seed, 256, CTRL_ENABLE | CTRL_PORT0);

      // port 0 alone, so that slice s receives rows s, s + NUM_SLICES, ...
      for (int i = 0; i < 13; i++) key_list[i] = find_key(set_a[i], seed, 256);
      use_key_list(13, NUM_SLICES);
      push_rows(0, 48 * NUM_SLICES, 1'b1, KEEP_FULL);
      wait_rows_taken(0);
      for (int i = 0; i < 3; i++) key_list[i] = find_key(set_b[i], seed, 256);
      use_key_list(3, NUM_SLICES);
      push_rows(0, 20 * NUM_SLICES, 1'b1, KEEP_FULL);
      wait_rows_taken(0);
      for (int i = 0; i < 3; i++) key_list[i] = find_key(subset[i], seed, 256);
      use_key_list(3, NUM_SLICES);
      push_rows(0, 10 * NUM_SLICES + 3, 1'b1, KEEP_FULL);
      wait_rows_taken(0);
      key_list[0] = find_key(64, seed, 256);
      use_key_list(1, 1);
      push_rows(0, 2 * NUM_SLICES, 1'b1, KEEP_FULL);
      wait_drain();

      // both ports, one histogram word a beat pair, a slice's rows in consecutive cycles
      reg_write(REG_CTRL, CTRL_ALL);
      for (int i = 0; i < 4; i++) key_list[i] = find_key(word_group[i], seed, 256);
      use_key_list(4, 8);
      push_full_stream(BATCH_ROWS * NUM_SLICES + 8 * NUM_SLICES);
      for (int i = 0; i < 4; i++) key_list[i] = find_key(64 * i + 3, seed, 256);
      use_key_list(4, 8);
      push_full_stream(40 * NUM_SLICES);
      key_list[0] = find_key(200, seed, 256);
      use_key_list(1, 1);
      push_full_stream(24 * NUM_SLICES);
      wait_drain();

      // a full batch to destination 0 with a long stall after ten rows of slice 0
      for (int i = 0; i < 8; i++) key_list[i] = find_key(0, seed, 256);
      use_key_list(8, 3);
      ready_mode = READY_HIGH;
      stall_slice = 0;
      stall_length = 400;
      stall_after = 10;
      push_full_stream(BATCH_ROWS * NUM_SLICES);
      wait_drain();
      if (stall_after != 0) fail("bench: stall never armed");
      check_counters();
    endtask

    // both resets from time 0, and the first access in the first cycle after the APB reset
    task automatic initial_reset(input int core_hold, input int apb_hold);
      logic [31:0] data;
      bit err, done;
      rst_n = 1'b0;
      apb_presetn = 1'b0;
      fork
        begin
          core_reset_release(core_hold);
          repeat (8) @(posedge clk);
          judge = 1'b1;
        end
        begin
          apb_reset_release(apb_hold);
          apb_access(1'b0, REG_STATUS, 32'b0, 4'h0, 1'b1, data, err, done);
        end
      join
      if (!done || err) fail($sformatf("first read of STATUS: done %0d pslverr %0d", done, err));
      check_status(data);
      if (!data[0]) fail("STATUS.IDLE is 0 after reset");
    endtask

  endclass

  // start
  string    test_name;
  int       seed;
  Sequencer sequencer;

  initial begin : main
    failed = 1'b0;
    judge = 1'b0;
    cycle_count = 0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    stim_state = mix_seed(64'(seed));
    noise_state = mix_seed(64'(seed) ^ 64'h5A5A_0000_1234_0000);

    rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'b0;
    apb_pwdata = 32'b0;
    apb_pstrb = 4'b0;
    apb_abort = 1'b0;
    apb_busy = 1'b0;
    apb_start_time = 0;
    apb_done_time = 0;
    apb_start_cycle = 0;
    apb_done_cycle = 0;
    scan_en = 1'b0;
    scan_in = 16'b0;
    s0_axis_tdata <= '0;
    s1_axis_tdata <= '0;
    s0_axis_tkeep <= '0;
    s1_axis_tkeep <= '0;
    s0_axis_tlast <= 1'b0;
    s1_axis_tlast <= 1'b0;
    s0_axis_tvalid <= 1'b0;
    s1_axis_tvalid <= 1'b0;
    m0_axis_tready <= 1'b1;
    m1_axis_tready <= 1'b1;
    ring_in <= '0;
    for (int i = 0; i < 8; i++) begin
      ring_history[i] = '0;
      ring_match[i] = 1'b1;
    end
    ring_driven = 0;
    ring_window = 64;
    ring_latency = -1;
    ring_defer_error = test_name == "workload";
    ingress_flush = 1'b0;
    gap_pct[0] = 0;
    gap_pct[1] = 0;
    for (int p = 0; p < 2; p++) begin
      port_pause[p] = 1'b0;
      take_cycle[p] = 0;
    end
    key_mode = KEY_RANDOM;
    key_count = 1;
    key_stride = 1;
    gen_rows = 0;
    serial = 0;
    for (int i = 0; i < 64; i++) key_list[i] = '0;
    ready_mode = READY_HIGH;
    ready_pct = 100;
    for (int q = 0; q < 2; q++) begin
      ten_phase[q] = 0;
      ten_slot[q] = 0;
      held_data[q] = '0;
      held_keep[q] = '0;
      held_user[q] = '0;
      beat_age[q] = 0;
      stall_mask[q] = 4'b0;
      beats_taken[q] = 0;
      for (int k = 0; k < 4; k++) stall_hits[q][k] = 0;
    end
    stall_slice = 0;
    stall_length = 0;
    port1_held = 0;
    takes_behind = 0;
    rows_checked = 0;
    batches_checked = 0;
    ingress_beats = 0;
    streams_ended = 0;
    latency_accept = -1;
    latency_total = -1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      lane_rows[s] = 0;
      batch_index[s] = 0;
    end
    for (int i = 0; i < NUM_SLICES * MAX_BATCHES; i++) begin
      batch_end_cycle[i] = 0;
      batch_rows_seen[i] = 0;
    end
    core_reset_model();

    begin : watchdog
      int limit_us;
      limit_us = 400;
      void'($value$plusargs("watchdog_us=%d", limit_us));
      fork
        begin
          #(limit_us * 1000.0);
          fail($sformatf("watchdog: %0d us of simulated time", limit_us));
        end
      join_none
    end

    hash_self_test();
    sequencer = new;
    // the minimum lengths, from a start state that the run may randomize
    if (test_name == "reset_min") sequencer.initial_reset(4, 4);
    else sequencer.initial_reset(10, 5);
    note($sformatf("test %s, seed %0d, NUM_SLICES %0d, clk period %0.3f ns", test_name, seed,
                   NUM_SLICES, period_ns));

    if (test_name == "workload") sequencer.test_workload();
    else if (test_name == "backpressure") sequencer.test_backpressure();
    else if (test_name == "ready_stalls") sequencer.test_ready_stalls();
    else if (test_name == "port_order") sequencer.test_port_order();
    else if (test_name == "stall10") sequencer.test_stall10();
    else if (test_name == "dest_count") sequencer.test_dest_count();
    else if (test_name == "same_key") sequencer.test_same_key();
    else if (test_name == "stream_end") sequencer.test_stream_end();
    else if (test_name == "reset_traffic") sequencer.test_reset_traffic();
    else if (test_name == "reset_min") sequencer.test_reset_min();
    else if (test_name == "reset_apb_core") sequencer.test_reset_apb_core();
    else if (test_name == "reset_apb_pclk") sequencer.test_reset_apb_pclk();
    else if (test_name == "reset_refused") sequencer.test_reset_refused();
    else if (test_name == "registers") sequencer.test_registers();
    else if (test_name == "histogram") sequencer.test_histogram();
    else fail($sformatf("unknown test %s", test_name));

    repeat (20) @(posedge clk);
    if (outstanding() != 0) fail("rows left over at the end");
    note($sformatf("%0d rows and %0d batches checked in %0d cycles", rows_checked, batches_checked,
                   cycle_count));
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
