// FP8 dot product of LANES lane pairs per cycle, summed over the row groups of one token or one output.
// Each lane multiplies the two mantissas and shifts the product to fixed point with 16 fraction bits.
// A carry-save tree adds the lanes, and a running sum restarts on in_first.
// The sum leaves DOT_LATENCY cycles after in_last as sat32(S >> 8) for a logit or sat32(S) for an output.
module lde_dot_array
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic in_output_mode,
  input  logic [LANES*8-1:0] in_a,
  input  logic [LANES*8-1:0] in_b,
  output logic out_valid,
  output logic [31:0] out_sum
);

  // Cycles from in_last to out_valid
  localparam int DOT_LATENCY = 7;

  localparam int QUADS = LANES / 4;
  localparam int SUM_BITS = 41;
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int TREE_ROWS = 2 * QUADS + 1;

  // A lane row is its product in ones' complement with the sign bit inverted, which adds 2^34 to it.
  // The correction row takes the 2^34 bias of every lane back off and adds one for each negative lane.
  localparam logic [SUM_BITS-1:0] LANE_BIAS = -(SUM_BITS'(LANES) << 34);

  typedef logic [SUM_BITS-1:0] sum_t;

  function automatic logic [3:0] fp8_mantissa(logic [6:0] code);
    return {code[6:3] != 4'd0, code[2:0]};
  endfunction

  function automatic logic [3:0] fp8_exponent(logic [3:0] exponent);
    return (exponent == 4'd0) ? 4'd1 : exponent;
  endfunction

  function automatic sum_t csa_sum(sum_t x, sum_t y, sum_t z);
    return x ^ y ^ z;
  endfunction

  function automatic sum_t csa_carry(sum_t x, sum_t y, sum_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Rows left after a number of 3:2 levels
  function automatic int tree_width(int levels);
    int rows;
    rows = TREE_ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (tree_width(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int TREE_LEVELS = tree_depth();

  // Datapath registers have no reset; their valid bits do.

  // Input registers
  logic valid0;
  logic first0;
  logic last0;
  logic mode0;
  logic [LANES*8-1:0] a0;
  logic [LANES*8-1:0] b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= in_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      first0 <= in_first;
      last0 <= in_last;
      mode0 <= in_output_mode;
      a0 <= in_a;
      b0 <= in_b;
    end
  end

  // Mantissa products and exponent sums
  logic valid1;
  logic first1;
  logic last1;
  logic mode1;
  logic [7:0] product1 [LANES];
  logic [4:0] exponent1 [LANES];
  logic [LANES-1:0] sign1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0 && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (valid0) begin
      first1 <= first0;
      last1 <= last0;
      mode1 <= mode0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_multiply
    logic [7:0] code_a;
    logic [7:0] code_b;

    assign code_a = a0[8*lane +: 8];
    assign code_b = b0[8*lane +: 8];

    always_ff @(posedge clk) begin
      if (valid0) begin
        product1[lane] <= fp8_mantissa(code_a[6:0]) * fp8_mantissa(code_b[6:0]);
        exponent1[lane] <= 5'(fp8_exponent(code_a[6:3])) + 5'(fp8_exponent(code_b[6:3]));
        sign1[lane] <= code_a[7] ^ code_b[7];
      end
    end
  end

  // Alignment and the first 4:2 level
  logic [SUM_BITS-1:0] lane_row [LANES];
  logic [COUNT_BITS-1:0] negative_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_align
    logic [33:0] magnitude;

    // Magnitude is floor(m_a * m_b * 2^(e_a + e_b - 4))
    assign magnitude = 34'((38'(product1[lane]) << exponent1[lane]) >> 4);
    assign lane_row[lane] = SUM_BITS'({!sign1[lane], magnitude ^ {34{sign1[lane]}}});
  end

  always_comb begin
    negative_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      negative_count = negative_count + COUNT_BITS'(sign1[lane]);
    end
  end

  logic valid2;
  logic first2;
  logic last2;
  logic mode2;
  sum_t quad_sum2 [QUADS];
  sum_t quad_carry2 [QUADS];
  logic [COUNT_BITS-1:0] negative_count2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1 && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      first2 <= first1;
      last2 <= last1;
      mode2 <= mode1;
      negative_count2 <= negative_count;
    end
  end

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
    sum_t partial_sum;
    sum_t partial_carry;
    sum_t quad_sum;
    sum_t quad_carry;

    assign partial_sum = csa_sum(lane_row[4*quad], lane_row[4*quad+1], lane_row[4*quad+2]);
    assign partial_carry = csa_carry(lane_row[4*quad], lane_row[4*quad+1], lane_row[4*quad+2]);
    assign quad_sum = csa_sum(partial_sum, partial_carry, lane_row[4*quad+3]);
    assign quad_carry = csa_carry(partial_sum, partial_carry, lane_row[4*quad+3]);

    always_ff @(posedge clk) begin
      if (valid1) begin
        quad_sum2[quad] <= quad_sum;
        quad_carry2[quad] <= quad_carry;
      end
    end
  end

  // Carry-save tree over the quads
  sum_t tree_input [TREE_ROWS];

  for (genvar quad = 0; quad < QUADS; quad++) begin : g_tree_input
    assign tree_input[2*quad] = quad_sum2[quad];
    assign tree_input[2*quad+1] = quad_carry2[quad];
  end

  assign tree_input[TREE_ROWS-1] = LANE_BIAS | SUM_BITS'(negative_count2);

  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_tree_level
    localparam int ROWS = tree_width(level);
    localparam int GROUPS3 = ROWS / 3;
    localparam int NEXT_ROWS = tree_width(level + 1);

    sum_t below [TREE_ROWS];
    sum_t above [TREE_ROWS];

    if (level == 0) begin : g_first
      assign below = tree_input;
    end else begin : g_next
      assign below = g_tree_level[level-1].above;
    end

    for (genvar group = 0; group < GROUPS3; group++) begin : g_csa
      assign above[2*group] = csa_sum(below[3*group], below[3*group+1], below[3*group+2]);
      assign above[2*group+1] = csa_carry(below[3*group], below[3*group+1], below[3*group+2]);
    end

    for (genvar row = 3 * GROUPS3; row < ROWS; row++) begin : g_pass
      assign above[row - GROUPS3] = below[row];
    end

    for (genvar row = NEXT_ROWS; row < TREE_ROWS; row++) begin : g_unused
      assign above[row] = '0;
    end
  end

  logic valid3;
  logic first3;
  logic last3;
  logic mode3;
  sum_t tree_sum3;
  sum_t tree_carry3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2 && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      first3 <= first2;
      last3 <= last2;
      mode3 <= mode2;
      tree_sum3 <= g_tree_level[TREE_LEVELS-1].above[0];
      tree_carry3 <= g_tree_level[TREE_LEVELS-1].above[1];
    end
  end

  // Running sum over row groups, kept in carry-save form so the loop holds no carry chain
  sum_t base_sum;
  sum_t base_carry;
  sum_t merged_sum;
  sum_t merged_carry;
  sum_t running_sum;
  sum_t running_carry;
  logic complete;
  logic complete_mode;

  assign base_sum = first3 ? '0 : running_sum;
  assign base_carry = first3 ? '0 : running_carry;
  assign merged_sum = csa_sum(base_sum, base_carry, tree_sum3);
  assign merged_carry = csa_carry(base_sum, base_carry, tree_sum3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else begin
      complete <= valid3 && last3 && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (valid3) begin
      running_sum <= csa_sum(merged_sum, merged_carry, tree_carry3);
      running_carry <= csa_carry(merged_sum, merged_carry, tree_carry3);
      complete_mode <= mode3;
    end
  end

  // Carry-propagate add of the finished sum
  logic finished;
  logic finished_mode;
  sum_t total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
    end else begin
      finished <= complete && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      total <= running_sum + running_carry;
      finished_mode <= complete_mode;
    end
  end

  // Scaling and saturation
  logic signed [SUM_BITS-1:0] scaled;
  logic above;
  logic below;

  assign scaled = finished_mode ? $signed(total) : ($signed(total) >>> 8);
  assign above = !scaled[SUM_BITS-1] && (scaled[SUM_BITS-2:31] != '0);
  assign below = scaled[SUM_BITS-1] && (scaled[SUM_BITS-2:31] != '1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= finished && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      if (above) begin
        out_sum <= 32'h7FFF_FFFF;
      end else if (below) begin
        out_sum <= 32'h8000_0000;
      end else begin
        out_sum <= scaled[31:0];
      end
    end
  end

endmodule
