// Online softmax over the logits of one head.
// Each logit updates the running maximum m and the running sum L (Q15.16), and the unit broadcasts
// p' = p / L as a 16-bit probability code together with a 16-bit dither word from an LFSR.
// The exponent lookup runs ahead of the L recurrence and the normalization and division run behind
// it, so only the L update (multiply, shift, add) sits in a loop, which takes four cycles.
// A logit must therefore follow the previous one by at least four cycles (one slot at 16 lanes).
module lde_softmax
  import lde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_start,
  input  logic        logit_valid,
  input  logic [31:0] logit,

  output logic        prob_valid,
  output logic [15:0] prob_p,
  output logic [15:0] prob_r
);

  // Cycles from logit_valid to prob_valid
  localparam int SOFTMAX_LATENCY = 19;

  localparam int DIVIDE_STEPS = 6;

  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam logic [15:0] LFSR_TAPS = 16'hB400;

  // Exponent table entry, T[f] = round(32768 * 2^(-f/256))
  // A cast from real rounds to nearest, and no entry lies near a tie.
  function automatic logic [15:0] exp_entry(int f);
    real scaled;
    scaled = 32768.0 * (2.0 ** (-real'(f) / 256.0));
    return 16'(int'(scaled));
  endfunction

  // Stage n holds a logit when valid[n] is set
  logic [SOFTMAX_LATENCY:1] valid;

  // Running state
  logic               first_pending;
  logic [31:0]        max_logit;
  logic [30:0]        sum;

  // Difference s - m
  logic               diff_first;
  logic [32:0]        diff_value;

  // Clamped magnitude of the difference
  logic               mag_first;
  logic               mag_rising;
  logic [13:0]        mag_value;

  // Product with log2(e), in two parts (23637 = 23 * 1024 + 85)
  logic               part_first;
  logic               part_rising;
  logic [18:0]        part_high;
  logic [20:0]        part_low;

  // Exponent split into shift k and table index f
  logic               expo_first;
  logic               expo_rising;
  logic [5:0]         expo_shift;
  logic [7:0]         expo_index;

  // Table value T
  logic               table_first;
  logic               table_rising;
  logic [5:0]         table_shift;
  logic [15:0]        table_value;

  // L recurrence: partial products, product, shifted sum, new L
  logic               mul_first;
  logic               mul_rising;
  logic [5:0]         mul_shift;
  logic [15:0]        mul_table;
  logic [45:0]        mul_sum;
  logic [45:0]        mul_carry;

  logic               prod_first;
  logic               prod_rising;
  logic [5:0]         prod_shift;
  logic [15:0]        prod_table;
  logic [7:0]         prod_low;
  logic               prod_carry;
  logic [22:0]        prod_high;
  logic [22:0]        prod_high_next;

  logic               scale_first;
  logic               scale_rising;
  logic [5:0]         scale_shift;
  logic [15:0]        scale_table;
  logic [30:0]        scale_sum;
  logic [16:0]        scale_addend;

  logic               sum_first;
  logic               sum_rising;
  logic [5:0]         sum_shift;
  logic [15:0]        sum_table;

  // Normalized sum Ln and its position
  logic               norm_first;
  logic               norm_rising;
  logic [5:0]         norm_shift;
  logic [15:0]        norm_table;
  logic [3:0]         norm_position;
  logic [15:0]        norm_value;

  // Divider operands
  logic               setup_first;
  logic [15:0]        setup_dividend;
  logic [15:0]        setup_divisor;
  logic [17:0]        setup_divisor3;
  logic [5:0]         setup_exponent;

  // Radix-4 divider steps
  logic               step_first [DIVIDE_STEPS];
  logic [15:0]        step_rest [DIVIDE_STEPS];
  logic [15:0]        step_divisor [DIVIDE_STEPS];
  logic [17:0]        step_divisor3 [DIVIDE_STEPS];
  logic [5:0]         step_exponent [DIVIDE_STEPS];
  logic [13:0]        step_quotient [DIVIDE_STEPS];

  // Quotient Q = floor(Tp * 8192 / Ln)
  logic               quot_first;
  logic [5:0]         quot_exponent;
  logic [13:0]        quot_value;

  logic [15:0]        lfsr;

  logic [15:0]        exp_table [256];

  // Rows left after one level of 3:2 compressors
  function automatic int rows_after(int level);
    int rows;
    rows = 16;
    for (int index = 0; index < level; index++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  // Radix-4 restoring division step: digit q in 0..3 with 0 <= x - q * d < d
  function automatic logic [1:0] quotient_digit(logic [17:0] partial, logic [15:0] divisor, logic [17:0] divisor3);
    if (partial >= divisor3) begin
      return 2'd3;
    end else if (partial >= {1'b0, divisor, 1'b0}) begin
      return 2'd2;
    end else if (partial >= {2'b00, divisor}) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  // The new remainder is below d, so 16 bits of the difference are enough
  function automatic logic [15:0] partial_rest(logic [15:0] partial, logic [15:0] divisor, logic [15:0] divisor3, logic [1:0] digit);
    case (digit)
      2'd3: return partial - divisor3;
      2'd2: return partial - {divisor[14:0], 1'b0};
      2'd1: return partial - divisor;
      default: return partial;
    endcase
  endfunction

  // Head control
  // A head start only sets the first flag, because the first logit of a head overwrites m and L.
  wire take_first = head_start | first_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
    end else if (head_start) begin
      first_pending <= !logit_valid;
    end else if (logit_valid) begin
      first_pending <= 1'b0;
    end
  end

  // Stage 1: difference and new maximum
  wire [32:0] difference = {logit[31], logit} - {max_logit[31], max_logit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (head_start) begin
      valid <= {(SOFTMAX_LATENCY - 1)'(0), logit_valid};
    end else begin
      valid <= {valid[SOFTMAX_LATENCY - 1:1], logit_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (logit_valid && (take_first || !difference[32])) begin
      max_logit <= logit;
    end
  end

  always_ff @(posedge clk) begin
    if (logit_valid) begin
      diff_first <= take_first;
      diff_value <= difference;
    end
  end

  // Stage 2: |s - m| clamped to 8192
  // A new maximum (s >= m) puts the exponent on r and leaves p = 1, otherwise the reverse.
  wire diff_negative = diff_value[32];
  wire diff_large = diff_negative ? !(&diff_value[32:13]) : (|diff_value[32:13]);
  wire [13:0] diff_small = diff_negative ? 14'(-diff_value[13:0]) : diff_value[13:0];

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      mag_first <= diff_first;
      mag_rising <= !diff_negative;
      mag_value <= diff_large ? 14'd8192 : diff_small;
    end
  end

  // Stage 3: partial products of |d| * 23637
  always_ff @(posedge clk) begin
    if (valid[2]) begin
      part_first <= mag_first;
      part_rising <= mag_rising;
      part_high <= 19'(mag_value) * 19'd23;
      part_low <= 21'(mag_value) * 21'd85;
    end
  end

  // Stage 4: u = (|d| * 23637) >> 14, k = u >> 8, f = u & 255
  wire [13:0] log_product = 14'(({part_high, 10'b0} + 29'(part_low)) >> 14);

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      expo_first <= part_first;
      expo_rising <= part_rising;
      expo_shift <= log_product[13:8];
      expo_index <= log_product[7:0];
    end
  end

  // Stage 5: table lookup
  for (genvar f = 0; f < 256; f++) begin : g_exp_table
    localparam logic [15:0] ENTRY = exp_entry(f);
    assign exp_table[f] = ENTRY;
  end

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      table_first <= expo_first;
      table_rising <= expo_rising;
      table_shift <= expo_shift;
      table_value <= exp_table[expo_index];
    end
  end

  // Stage 6: L * T reduced to sum and carry rows by six levels of 3:2 compressors
  // L < 2^31 and T <= 2^15, so 46 bits hold the product and every partial sum.
  for (genvar level = 0; level <= 6; level++) begin : g_compress
    localparam int ROWS = rows_after(level);
    logic [45:0] rows [ROWS];
    if (level == 0) begin : g_product
      for (genvar row = 0; row < 16; row++) begin : g_row
        assign rows[row] = table_value[row] ? (46'(sum) << row) : 46'd0;
      end
    end else begin : g_level
      localparam int ABOVE = rows_after(level - 1);
      localparam int TRIPLES = ABOVE / 3;
      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        wire [45:0] first = g_compress[level - 1].rows[3 * triple];
        wire [45:0] second = g_compress[level - 1].rows[3 * triple + 1];
        wire [45:0] third = g_compress[level - 1].rows[3 * triple + 2];
        assign rows[2 * triple] = first ^ second ^ third;
        assign rows[2 * triple + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (genvar row = 3 * TRIPLES; row < ABOVE; row++) begin : g_pass
        assign rows[row - TRIPLES] = g_compress[level - 1].rows[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      mul_first <= table_first;
      mul_rising <= table_rising;
      mul_shift <= table_shift;
      mul_table <= table_value;
      mul_sum <= g_compress[6].rows[0];
      mul_carry <= g_compress[6].rows[1];
    end
  end

  // Stage 7: product, as a carry-select add of two 23-bit halves
  // (L * T) >> 15 <= L, so only bits 45..15 are kept. Stage 8 picks the upper half by the carry.
  wire [8:0]  product_low = 9'(({1'b0, mul_sum[22:0]} + {1'b0, mul_carry[22:0]}) >> 15);
  wire [22:0] product_high = mul_sum[45:23] + mul_carry[45:23];
  wire [22:0] product_high_next = mul_sum[45:23] + mul_carry[45:23] + 23'd1;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      prod_first <= mul_first;
      prod_rising <= mul_rising;
      prod_shift <= mul_shift;
      prod_table <= mul_table;
      prod_low <= product_low[7:0];
      prod_carry <= product_low[8];
      prod_high <= product_high;
      prod_high_next <= product_high_next;
    end
  end

  // Stage 8: L_r = (L * Tr) >> (15 + kr) and the addend (Tp * 2) >> kp
  // Without a new maximum Tr = 1.0, so L_r is L itself and the product is not used.
  wire [30:0] product_value = {prod_carry ? prod_high_next : prod_high, prod_low};
  wire [30:0] scaled_product = product_value >> prod_shift;
  wire [16:0] doubled_table = {prod_table, 1'b0};
  wire [16:0] shifted_table = doubled_table >> prod_shift;

  always_ff @(posedge clk) begin
    if (valid[7]) begin
      scale_first <= prod_first;
      scale_rising <= prod_rising;
      scale_shift <= prod_shift;
      scale_table <= prod_table;
      scale_sum <= prod_rising ? scaled_product : sum;
      scale_addend <= prod_rising ? 17'd65536 : shifted_table;
    end
  end

  // Stage 9: L = L_r + P16, or 1.0 for the first logit of a head
  // The 17-bit addend carries into the upper 14 bits, which are selected, not added.
  wire [17:0] sum_low = {1'b0, scale_sum[16:0]} + {1'b0, scale_addend};
  wire [13:0] sum_high_next = scale_sum[30:17] + 14'd1;
  wire [13:0] sum_high = sum_low[17] ? sum_high_next : scale_sum[30:17];

  always_ff @(posedge clk) begin
    if (valid[8]) begin
      sum_first <= scale_first;
      sum_rising <= scale_rising;
      sum_shift <= scale_shift;
      sum_table <= scale_table;
      sum <= scale_first ? 31'd65536 : {sum_high, sum_low[16:0]};
    end
  end

  // Stage 10: Ln = L >> (a - 16), a = bit length of L (17..31)
  logic [3:0] leading_position;

  always_comb begin
    leading_position = 4'd0;
    for (int bit_index = 16; bit_index < 31; bit_index++) begin
      if (sum[bit_index]) begin
        leading_position = 4'(bit_index - 15);
      end
    end
  end

  wire [15:0] sum_aligned = 16'(sum >> leading_position);

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      norm_first <= sum_first;
      norm_rising <= sum_rising;
      norm_shift <= sum_shift;
      norm_table <= sum_table;
      norm_position <= leading_position;
      norm_value <= sum_aligned;
    end
  end

  // Stage 11: Tp, 3 * Ln and the exponent base a + kp - 15
  wire [15:0] probability_table = norm_rising ? 16'd32768 : norm_table;
  wire [5:0]  probability_shift = norm_rising ? 6'd0 : norm_shift;

  always_ff @(posedge clk) begin
    if (valid[10]) begin
      setup_first <= norm_first;
      setup_dividend <= probability_table;
      setup_divisor <= norm_value;
      setup_divisor3 <= 18'(norm_value) + {1'b0, norm_value, 1'b0};
      setup_exponent <= 6'(norm_position) + probability_shift + 6'd1;
    end
  end

  // Stages 12 to 17: two quotient bits each
  // The first partial remainder is 2 * Tp, so Q = floor(2 * Tp * 4^6 / Ln) = floor(Tp * 8192 / Ln).
  logic [17:0] step_partial [DIVIDE_STEPS + 1];
  logic [1:0]  step_digit [DIVIDE_STEPS + 1];

  assign step_partial[0] = {1'b0, setup_dividend, 1'b0};
  assign step_digit[0] = quotient_digit(step_partial[0], setup_divisor, setup_divisor3);

  for (genvar step = 1; step <= DIVIDE_STEPS; step++) begin : g_step_digit
    assign step_partial[step] = {step_rest[step - 1], 2'b00};
    assign step_digit[step] = quotient_digit(step_partial[step], step_divisor[step - 1], step_divisor3[step - 1]);
  end

  always_ff @(posedge clk) begin
    if (valid[11]) begin
      step_first[0] <= setup_first;
      step_rest[0] <= partial_rest(step_partial[0][15:0], setup_divisor, setup_divisor3[15:0], step_digit[0]);
      step_divisor[0] <= setup_divisor;
      step_divisor3[0] <= setup_divisor3;
      step_exponent[0] <= setup_exponent;
      step_quotient[0] <= {12'b0, step_digit[0]};
    end
  end

  for (genvar step = 1; step < DIVIDE_STEPS; step++) begin : g_step
    always_ff @(posedge clk) begin
      if (valid[11 + step]) begin
        step_first[step] <= step_first[step - 1];
        step_rest[step] <= partial_rest(step_partial[step][15:0], step_divisor[step - 1], step_divisor3[step - 1][15:0], step_digit[step]);
        step_divisor[step] <= step_divisor[step - 1];
        step_divisor3[step] <= step_divisor3[step - 1];
        step_exponent[step] <= step_exponent[step - 1];
        step_quotient[step] <= {step_quotient[step - 1][11:0], step_digit[step]};
      end
    end
  end

  // Stage 18: last quotient bits
  always_ff @(posedge clk) begin
    if (valid[11 + DIVIDE_STEPS]) begin
      quot_first <= step_first[DIVIDE_STEPS - 1];
      quot_exponent <= step_exponent[DIVIDE_STEPS - 1];
      quot_value <= {step_quotient[DIVIDE_STEPS - 1][11:0], step_digit[DIVIDE_STEPS]};
    end
  end

  // Stage 19: code {exp, mant - 2048}, with exp > 30 sent as zero
  wire [1:0]  code_shift = quot_value[13] ? 2'd2 : quot_value[12] ? 2'd1 : 2'd0;
  wire [10:0] code_fraction = 11'(quot_value >> code_shift);
  wire [5:0]  code_exponent = quot_exponent - 6'(code_shift);
  wire [15:0] code = (code_exponent > 6'd30) ? 16'hF800 : {code_exponent[4:0], code_fraction};

  always_ff @(posedge clk) begin
    if (valid[SOFTMAX_LATENCY - 1]) begin
      prob_p <= quot_first ? 16'h0000 : code;
    end
  end

  assign prob_valid = valid[SOFTMAX_LATENCY];

  // Dither word, advanced after each broadcast
  always_ff @(posedge clk) begin
    if (!rst_n || head_start) begin
      lfsr <= LFSR_SEED;
    end else if (prob_valid) begin
      lfsr <= (lfsr >> 1) ^ (lfsr[0] ? LFSR_TAPS : 16'h0000);
    end
  end

  assign prob_r = lfsr;

endmodule
