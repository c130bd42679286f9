`timescale 1ns/10ps
module top_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 200;

  logic               clk;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;
  int                 length [CHAINS];
  int                 wrong [CHAINS];
  logic               stream [CHAINS][MAX_LENGTH + EXTRA];

  // Both clocks run from one source, since chain 15 holds the apb_pclk flops. Both
  // resets are held high and scan_en high, as the shift mode's constraints have them,
  // and every functional input is low.
  shp_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s0_axis_tdata  (512'd0),
    .s0_axis_tkeep  (64'd0),
    .s0_axis_tlast  (1'b0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tready (),
    .s1_axis_tdata  (512'd0),
    .s1_axis_tkeep  (64'd0),
    .s1_axis_tlast  (1'b0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tready (),
    .m0_axis_tdata  (),
    .m0_axis_tkeep  (),
    .m0_axis_tuser  (),
    .m0_axis_tvalid (),
    .m0_axis_tready (1'b0),
    .m1_axis_tdata  (),
    .m1_axis_tkeep  (),
    .m1_axis_tuser  (),
    .m1_axis_tvalid (),
    .m1_axis_tready (1'b0),
    .ring_in        (520'd0),
    .ring_out       (),
    .apb_pclk       (clk),
    .apb_presetn    (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_pstrb      (4'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  initial begin
    int cycles, errors, checked;
    int seed;
    int value;
    logic expected;
    errors = 0;
    cycles = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value)) begin
        $display("FAIL chain %0d: no +length%0d", c, c);
        $finish;
      end
      length[c] = value;
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("FAIL chain %0d: length %0d out of range", c, length[c]);
        $finish;
      end
      if (length[c] + EXTRA > cycles) cycles = length[c] + EXTRA;
    end
    for (int c = 0; c < CHAINS; c++) begin
      wrong[c] = 0;
      for (int t = 0; t < cycles; t++)
        stream[c][t] = $random(seed);
    end

    // Bit t goes in before edge t + 1 and reaches scan_out after edge t + length,
    // inverted once for each flop, since SI takes QN of the flop before.
    for (int c = 0; c < CHAINS; c++) scan_in[c] = stream[c][0];
    for (int t = 1; t <= cycles; t++) begin
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (t < cycles) scan_in[c] = stream[c][t];
        if (t >= length[c]) begin
          expected = stream[c][t - length[c]] ^ length[c][0];
          if (scan_out[c] !== expected) begin
            if (errors < 10)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
            errors++;
            wrong[c]++;
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      checked = cycles - length[c] + 1;
      $display("chain %0d: %0d flops, %0d bits checked at scan_out, %0d wrong", c, length[c], checked,
               wrong[c]);
    end
    if (errors == 0) $display("PASS scan shift: %0d chains", CHAINS);
    else $display("FAIL scan shift: %0d bits differ", errors);
    $finish;
  end

endmodule
