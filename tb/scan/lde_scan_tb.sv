// Scan shift through the eight chains of a level's netlist
`timescale 1ns / 1ps

module lde_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 1 << 16;

  // Tester timing: scan_in changes 4 ns after phase 0, and scan_out is strobed at the end of the
  // period, after phase 3 has launched it
  localparam realtime PERIOD = 10.0;
  localparam realtime INPUT_DELAY = 4.0;
  localparam realtime STROBE = 9.5;

  // Test clocks of the shift mode, rising at 0, 2.5, 5 and 7.5 ns of each 10 ns period
  wire [3:0] scan_clk;
  for (genvar phase = 0; phase < 4; phase++) begin : g_clock
    logic clock;
    initial begin
      clock = 1'b0;
      #(PERIOD + phase * PERIOD / 4);
      forever begin
        clock = 1'b1;
        #(PERIOD / 2);
        clock = 1'b0;
        #(PERIOD / 2);
      end
    end
    assign scan_clk[phase] = clock;
  end

  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // The engine on its four test clocks, or the shard alone on the first
`ifdef LDE_SCAN_ENGINE
  lde_engine dut (
    .clk(1'b0),
    .rst_n(1'b1),
    .hclk(1'b0),
    .hresetn(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata(),
    .ahb_irq(),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdata(256'd0),
    .s_axis_tuser(4'd0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tdata(),
    .m_axis_tlast(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3])
  );
`else
  lde_shard dut (
    .clk(scan_clk[0]),
    .rst_n(1'b1),
    .ring_first(1'b0),
    .fill_valid(1'b0),
    .fill_target(3'd0),
    .fill_addr(8'd0),
    .fill_data(256'd0),
    .cmd_valid(1'b0),
    .cmd_op(4'd0),
    .cmd_arg(16'd0),
    .prob_valid(1'b0),
    .prob_p(16'd0),
    .prob_r(16'd0),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(),
    .ring_out_data(),
    .busy(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // The testbench's own variables stay out of the trace, which holds the netlist's nets
  /* verilator tracing_off */

  // Expected chains, one line each: chain length inverted
  int length [CHAINS];
  bit inverted [CHAINS];
  int max_length;
  int margin;
  int window;
  int seed;
  string expect_file;
  string vcd_file;

  int j;
  int k;
  int stream;
  int chain;
  int chain_length;
  int chain_inverted;

  initial begin
    if (!$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "scan_tb: no +expect= file");
    end
    if (!$value$plusargs("margin=%d", margin)) margin = 128;
    if (!$value$plusargs("window=%d", window)) window = 32;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "";
    for (j = 0; j < CHAINS; j++) length[j] = -1;
    stream = $fopen(expect_file, "r");
    if (stream == 0) begin
      $fatal(1, "scan_tb: cannot read %s", expect_file);
    end
    while ($fscanf(stream, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(stream);
    max_length = 0;
    for (j = 0; j < CHAINS; j++) begin
      if (length[j] < 1) begin
        $fatal(1, "scan_tb: no length for chain %0d in %s", j, expect_file);
      end
      if (length[j] > max_length) max_length = length[j];
    end
  end

  // Pattern of each chain from its own 32-bit xorshift; the first bit is 1, so it marks the
  // chain's length after the flush of zeros
  bit pattern [CHAINS][MAX_SHIFTS];
  function automatic void make_patterns(int count);
    for (int j = 0; j < CHAINS; j++) begin
      bit [31:0] state = 32'h9E37_79B9 * (j + 1) ^ seed;
      if (state == 0) state = 32'h1;
      for (int k = 0; k < count; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[j][k] = (k == 0) ? 1'b1 : state[0];
      end
    end
  endfunction

  // Per chain results
  int measured_length [CHAINS];
  int flush_ones [CHAINS];
  int flush_zeros [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  int flush_shifts;
  int pattern_shifts;
  int total_shifts;
  realtime window_start;

  function automatic logic applied(int chain, int shift);
    if (shift <= flush_shifts) return 1'b0;
    return pattern[chain][shift - flush_shifts - 1];
  endfunction

  // Bits of all eight scan inputs for one shift
  function automatic logic [CHAINS-1:0] applied_bits(int shift);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) bits[chain] = applied(chain, shift);
    return bits;
  endfunction

  int failures;
  int source;
  logic expected;
  bit chain_ok;
  int measured_inverted;

  initial begin
    #0.1;
    flush_shifts = max_length + margin;
    pattern_shifts = max_length + margin + window;
    total_shifts = flush_shifts + pattern_shifts;
    if (pattern_shifts > MAX_SHIFTS) begin
      $fatal(1, "scan_tb: %0d shifts exceed the pattern store", pattern_shifts);
    end
    make_patterns(pattern_shifts);
    for (j = 0; j < CHAINS; j++) begin
      measured_length[j] = -1;
      flush_ones[j] = 0;
      flush_zeros[j] = 0;
      checked[j] = 0;
      mismatches[j] = 0;
      unknowns[j] = 0;
    end
    $display("scan_tb: %0d flush shifts, %0d pattern shifts, window of %0d shifts, seed %0d",
      flush_shifts, pattern_shifts, window, seed);

    // Shift k captures the bit applied before its first edge; scan_out is strobed after the
    // edges of all four phases of that period
    scan_in = applied_bits(1);
    for (k = 1; k <= total_shifts; k++) begin
      @(posedge scan_clk[0]);
      #(INPUT_DELAY);
      scan_in = applied_bits(k + 1);
      #(STROBE - INPUT_DELAY);
      for (j = 0; j < CHAINS; j++) begin
        source = k - length[j] + 1;
        if (source < 1) continue;
        expected = applied(j, source) ^ inverted[j];
        if ($isunknown(scan_out[j])) begin
          unknowns[j]++;
          if (unknowns[j] <= 3) $display("scan_tb: chain %0d shift %0d: scan_out is %b", j, k, scan_out[j]);
        end
        if (source <= flush_shifts && k <= flush_shifts) begin
          if (scan_out[j] === 1'b1) flush_ones[j]++;
          if (scan_out[j] === 1'b0) flush_zeros[j]++;
        end
        if (k > flush_shifts && measured_length[j] < 0 && scan_out[j] !== inverted[j]) begin
          measured_length[j] = k - flush_shifts;
        end
        checked[j]++;
        if (scan_out[j] !== expected) begin
          mismatches[j]++;
          if (mismatches[j] <= 3) begin
            $display("scan_tb: chain %0d shift %0d: scan_out %b, expected %b (bit %0d applied)",
              j, k, scan_out[j], expected, source);
          end
        end
      end

      // Activity window: the last shifts, with every chain full of the pattern
      if (k == total_shifts - window) begin
        window_start = $realtime;
        // Every scope is dumped. Verilator 5.046 crashed in a hierarchical block's trace when the
        // dump was limited to dut.
        if (vcd_file != "") begin
          $dumpfile(vcd_file);
          $dumpvars;
        end
      end
    end
    if (vcd_file != "") begin
      $dumpflush;
      $dumpoff;
    end

    failures = 0;
    for (j = 0; j < CHAINS; j++) begin
      measured_inverted = (flush_ones[j] > 0 && flush_zeros[j] == 0) ? 1 :
                          (flush_zeros[j] > 0 && flush_ones[j] == 0) ? 0 : -1;
      chain_ok = measured_length[j] == length[j] && measured_inverted == int'(inverted[j]) &&
                 mismatches[j] == 0 && unknowns[j] == 0 && checked[j] > 0;
      if (!chain_ok) failures++;
      $display("chain %0d length %0d measured %0d inverted %0d measured %0d checked %0d mismatches %0d unknown %0d %s",
        j, length[j], measured_length[j], inverted[j], measured_inverted, checked[j], mismatches[j],
        unknowns[j], chain_ok ? "PASS" : "FAIL");
    end
    if (vcd_file != "") begin
      $display("window %0d shifts from %0.1f ns to %0.1f ns in %s", window, window_start,
        window_start + window * PERIOD, vcd_file);
    end
    if (failures) begin
      $display("result FAIL %0d chains", failures);
      $fatal(1, "scan_tb: %0d chains failed", failures);
    end
    $display("result PASS");
    $finish;
  end

endmodule
/* verilator tracing_on */
