// Online softmax over the logits of one head.
// Each logit updates the running maximum m and the running sum L (Q15.32), and the unit broadcasts
// p' = p / L as a 16-bit probability code together with a 16-bit dither word from an LFSR.
// The exponent lookup runs ahead of the L recurrence and the normalization and division run behind
// it, so only the L update (multiply, shift, add) forms a loop. The loop takes five cycles when a slot
// has at least five and four otherwise, so a logit may follow the previous one after one slot.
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

  // Extra register inside the L * T compressor tree, when the slot leaves room for it
  // The stage numbers below count it, as at 8 lanes. Without it, stage 8 and later come a cycle earlier.
  localparam int SPLIT_PRODUCT = (SLOT_CYCLES >= 5) ? 1 : 0;

  // Cycles from logit_valid to prob_valid
  localparam int SOFTMAX_LATENCY = 21 + SPLIT_PRODUCT;

  localparam int STAGE_PAIR = 7 + SPLIT_PRODUCT;
  localparam int STAGE_OPERAND = STAGE_PAIR + 2;

  localparam int DIGITS = 7;

  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam logic [15:0] LFSR_TAPS = 16'hB400;

  // log2(e) in Q1.14, with eight set bits
  localparam logic [14:0] LOG2E = 15'd23637;

  // Exponent table entry, T[f] = round(32768 * 2^(-f/256))
  // A cast from real rounds to nearest, and no entry lies near a tie.
  function automatic logic [15:0] exp_entry(int f);
    real scaled;
    scaled = 32768.0 * (2.0 ** (-real'(f) / 256.0));
    return 16'(int'(scaled));
  endfunction

  // Rows left after a number of levels of 3:2 compressors
  function automatic int rows_after(int rows, int levels);
    int left;
    left = rows;
    for (int level = 0; level < levels; level++) begin
      left = left - left / 3;
    end
    return left;
  endfunction

  // Position of set bit number row of log2(e)
  function automatic int log2e_shift(int row);
    int seen;
    seen = 0;
    for (int position = 0; position < 15; position++) begin
      if (LOG2E[position]) begin
        if (seen == row) begin
          return position;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  // Stage n holds a logit when valid[n] is set
  logic [SOFTMAX_LATENCY:1] valid;

  // Running state
  logic               first_pending;
  logic [31:0]        max_logit;
  logic [46:0]        running_sum;

  // Input register
  logic               input_first;
  logic [31:0]        input_logit;

  // Difference s - m
  logic               diff_first;
  logic [32:0]        diff_value;

  // Clamped magnitude of the difference
  logic               mag_first;
  logic               mag_rising;
  logic [13:0]        mag_value;

  // |d| * log2(e) as sum and carry rows
  logic               part_first;
  logic               part_rising;
  logic [27:0]        part_sum;
  logic [27:0]        part_carry;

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

  // L * T: four rows, then two rows, then the product
  logic               split_first;
  logic               split_rising;
  logic [5:0]         split_shift;
  logic [15:0]        split_table;
  logic [61:0]        split_rows [4];

  logic               pair_first;
  logic               pair_rising;
  logic [5:0]         pair_shift;
  logic [15:0]        pair_table;
  logic [61:0]        pair_sum;
  logic [61:0]        pair_carry;

  logic               prod_first;
  logic               prod_rising;
  logic [5:0]         prod_shift;
  logic [15:0]        prod_table;
  logic [46:0]        prod_value;

  // Adder operands for the new L, the dividend Tp and the exponent base kp + 2
  logic               operand_first;
  logic [46:0]        operand_value;
  logic [32:0]        operand_addend;
  logic [15:0]        operand_dividend;
  logic [5:0]         operand_exponent;

  logic               sum_first;
  logic [15:0]        sum_dividend;
  logic [5:0]         sum_exponent;

  // Leading one of L, then Ln = L >> (a - 16)
  logic               lead_first;
  logic [15:0]        lead_dividend;
  logic [5:0]         lead_exponent;
  logic [3:0]         lead_position;

  logic               norm_first;
  logic [15:0]        norm_dividend;
  logic [5:0]         norm_exponent;
  logic [15:0]        norm_value;

  // Radix-4 divider, index 0 holds the operands and index n the state after n digits
  logic               divide_first [DIGITS + 1];
  logic [17:0]        divide_partial [DIGITS + 1];
  logic [15:0]        divide_divisor [DIGITS + 1];
  logic [17:0]        divide_divisor3 [DIGITS + 1];
  logic [5:0]         divide_exponent [DIGITS + 1];
  logic [13:0]        divide_quotient [DIGITS + 1];

  logic [15:0]        lfsr;

  logic [15:0]        exp_table [256];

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (head_start) begin
      valid <= {(SOFTMAX_LATENCY - 1)'(0), logit_valid};
    end else begin
      valid <= {valid[SOFTMAX_LATENCY - 1:1], logit_valid};
    end
  end

  // Stage 1: input register
  always_ff @(posedge clk) begin
    if (logit_valid) begin
      input_first <= take_first;
      input_logit <= logit;
    end
  end

  // Stage 2: difference and new maximum
  wire [32:0] difference = {input_logit[31], input_logit} - {max_logit[31], max_logit};

  always_ff @(posedge clk) begin
    if (valid[1] && (input_first || !difference[32])) begin
      max_logit <= input_logit;
    end
  end

  always_ff @(posedge clk) begin
    diff_first <= input_first;
    diff_value <= difference;
  end

  // Stage 3: |s - m| clamped to 8192
  // A new maximum (s >= m) puts the exponent on r and leaves p = 1, otherwise the reverse.
  wire diff_negative = diff_value[32];
  wire diff_large = diff_negative ? !(&diff_value[32:13]) : (|diff_value[32:13]);
  wire [13:0] diff_small = diff_negative ? 14'(-diff_value[13:0]) : diff_value[13:0];

  always_ff @(posedge clk) begin
    mag_first <= diff_first;
    mag_rising <= !diff_negative;
    mag_value <= diff_large ? 14'd8192 : diff_small;
  end

  // Stage 4: |d| * 23637 reduced to two rows by four levels of 3:2 compressors
  // The product is below 2^28, so no carry leaves the 28-bit rows.
  for (genvar level = 0; level <= 4; level++) begin : g_log_tree
    localparam int ROWS = rows_after(8, level);
    logic [27:0] rows [ROWS];
    if (level == 0) begin : g_product
      for (genvar row = 0; row < 8; row++) begin : g_row
        localparam int SHIFT = log2e_shift(row);
        assign rows[row] = 28'(mag_value) << SHIFT;
      end
    end else begin : g_level
      localparam int ABOVE = rows_after(8, level - 1);
      localparam int TRIPLES = ABOVE / 3;
      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        wire [27:0] first = g_log_tree[level - 1].rows[3 * triple];
        wire [27:0] second = g_log_tree[level - 1].rows[3 * triple + 1];
        wire [27:0] third = g_log_tree[level - 1].rows[3 * triple + 2];
        assign rows[2 * triple] = first ^ second ^ third;
        assign rows[2 * triple + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (genvar row = 3 * TRIPLES; row < ABOVE; row++) begin : g_pass
        assign rows[row - TRIPLES] = g_log_tree[level - 1].rows[row];
      end
    end
  end

  always_ff @(posedge clk) begin
    part_first <= mag_first;
    part_rising <= mag_rising;
    part_sum <= g_log_tree[4].rows[0];
    part_carry <= g_log_tree[4].rows[1];
  end

  // Stage 5: u = (|d| * 23637) >> 14, k = u >> 8, f = u & 255
  wire [13:0] log_product = 14'((part_sum + part_carry) >> 14);

  always_ff @(posedge clk) begin
    expo_first <= part_first;
    expo_rising <= part_rising;
    expo_shift <= log_product[13:8];
    expo_index <= log_product[7:0];
  end

  // Stage 6: table lookup
  for (genvar f = 0; f < 256; f++) begin : g_exp_table
    localparam logic [15:0] ENTRY = exp_entry(f);
    assign exp_table[f] = ENTRY;
  end

  always_ff @(posedge clk) begin
    table_first <= expo_first;
    table_rising <= expo_rising;
    table_shift <= expo_shift;
    table_value <= exp_table[expo_index];
  end

  // Stage 7: L * T reduced to four rows by four levels of 3:2 compressors
  // L < 2^47 and T <= 2^15, so 62 bits hold the product and every partial sum.
  for (genvar level = 0; level <= 4; level++) begin : g_sum_tree
    localparam int ROWS = rows_after(16, level);
    logic [61:0] rows [ROWS];
    if (level == 0) begin : g_product
      for (genvar row = 0; row < 16; row++) begin : g_row
        assign rows[row] = table_value[row] ? (62'(running_sum) << row) : 62'd0;
      end
    end else begin : g_level
      localparam int ABOVE = rows_after(16, level - 1);
      localparam int TRIPLES = ABOVE / 3;
      for (genvar triple = 0; triple < TRIPLES; triple++) begin : g_triple
        wire [61:0] first = g_sum_tree[level - 1].rows[3 * triple];
        wire [61:0] second = g_sum_tree[level - 1].rows[3 * triple + 1];
        wire [61:0] third = g_sum_tree[level - 1].rows[3 * triple + 2];
        assign rows[2 * triple] = first ^ second ^ third;
        assign rows[2 * triple + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (genvar row = 3 * TRIPLES; row < ABOVE; row++) begin : g_pass
        assign rows[row - TRIPLES] = g_sum_tree[level - 1].rows[row];
      end
    end
  end

  if (SPLIT_PRODUCT == 1) begin : g_split
    always_ff @(posedge clk) begin
      split_first <= table_first;
      split_rising <= table_rising;
      split_shift <= table_shift;
      split_table <= table_value;
      for (int row = 0; row < 4; row++) begin
        split_rows[row] <= g_sum_tree[4].rows[row];
      end
    end
  end else begin : g_merge
    assign split_first = table_first;
    assign split_rising = table_rising;
    assign split_shift = table_shift;
    assign split_table = table_value;
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign split_rows[row] = g_sum_tree[4].rows[row];
    end
  end

  // Stage 8: four rows to two
  wire [61:0] three_sum = split_rows[0] ^ split_rows[1] ^ split_rows[2];
  wire [61:0] three_carry = ((split_rows[0] & split_rows[1]) | (split_rows[0] & split_rows[2]) | (split_rows[1] & split_rows[2])) << 1;

  always_ff @(posedge clk) begin
    pair_first <= split_first;
    pair_rising <= split_rising;
    pair_shift <= split_shift;
    pair_table <= split_table;
    pair_sum <= three_sum ^ three_carry ^ split_rows[3];
    pair_carry <= ((three_sum & three_carry) | (three_sum & split_rows[3]) | (three_carry & split_rows[3])) << 1;
  end

  // Stage 9: (L * T) >> 15
  always_ff @(posedge clk) begin
    prod_first <= pair_first;
    prod_rising <= pair_rising;
    prod_shift <= pair_shift;
    prod_table <= pair_table;
    prod_value <= 47'((pair_sum + pair_carry) >> 15);
  end

  // Stage 10: L_r + 2^32 on a new maximum, L + ((Tp << 17) >> kp) otherwise
  // Both cases share one shifter, because a new maximum has Tp = 1.0 and every other logit Tr = 1.0.
  wire [46:0] shift_source = prod_rising ? prod_value : {14'b0, prod_table, 17'b0};
  wire [46:0] shift_result = shift_source >> prod_shift;

  always_ff @(posedge clk) begin
    operand_first <= prod_first;
    operand_value <= prod_first ? 47'd0 : prod_rising ? shift_result : running_sum;
    operand_addend <= (prod_first || prod_rising) ? 33'h1_0000_0000 : shift_result[32:0];
    operand_dividend <= prod_rising ? 16'd32768 : prod_table;
    operand_exponent <= (prod_rising ? 6'd0 : prod_shift) + 6'd2;
  end

  // Stage 11: L, which the loop reads again for the next logit
  always_ff @(posedge clk) begin
    if (valid[STAGE_OPERAND]) begin
      running_sum <= operand_value + 47'(operand_addend);
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= operand_first;
    sum_dividend <= operand_dividend;
    sum_exponent <= operand_exponent;
  end

  // Stage 12: a - 33 from the leading one of L (a = 33..47)
  // Stages 12 and 13 read L directly. It changes again only when the next logit leaves stage 10,
  // at least one slot later.
  logic [3:0] leading_position;

  always_comb begin
    leading_position = 4'd0;
    for (int bit_index = 33; bit_index < 47; bit_index++) begin
      if (running_sum[bit_index]) begin
        leading_position = 4'(bit_index - 32);
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_first <= sum_first;
    lead_dividend <= sum_dividend;
    lead_exponent <= sum_exponent;
    lead_position <= leading_position;
  end

  // Stage 13: Ln and the exponent base a + kp - 31
  always_ff @(posedge clk) begin
    norm_first <= lead_first;
    norm_dividend <= lead_dividend;
    norm_exponent <= lead_exponent + 6'(lead_position);
    norm_value <= 16'(running_sum[46:17] >> lead_position);
  end

  // Stage 14: divider operands, with 2 * Tp as the first partial remainder
  always_ff @(posedge clk) begin
    divide_first[0] <= norm_first;
    divide_partial[0] <= {1'b0, norm_dividend, 1'b0};
    divide_divisor[0] <= norm_value;
    divide_divisor3[0] <= 18'(norm_value) + {1'b0, norm_value, 1'b0};
    divide_exponent[0] <= norm_exponent;
    divide_quotient[0] <= 14'd0;
  end

  // Stages 15 to 21: one radix-4 digit each
  // Each digit comes from the signs of x - d, x - 2d and x - 3d, computed side by side. Seven digits
  // from 2 * Tp give Q = floor(2 * Tp * 4^6 / Ln) = floor(Tp * 8192 / Ln).
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_divide
    wire [17:0] partial = divide_partial[digit];
    wire [15:0] divisor = divide_divisor[digit];

    // A chosen difference is below d, so only its sign and low 16 bits are read
    /* verilator lint_off UNUSEDSIGNAL */
    wire [18:0] less1 = {1'b0, partial} - {3'b000, divisor};
    wire [18:0] less2 = {1'b0, partial} - {2'b00, divisor, 1'b0};
    wire [18:0] less3 = {1'b0, partial} - {1'b0, divide_divisor3[digit]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire [1:0]  value = !less3[18] ? 2'd3 : !less2[18] ? 2'd2 : !less1[18] ? 2'd1 : 2'd0;
    wire [15:0] rest = !less3[18] ? less3[15:0] : !less2[18] ? less2[15:0] : !less1[18] ? less1[15:0] : partial[15:0];

    always_ff @(posedge clk) begin
      divide_first[digit + 1] <= divide_first[digit];
      divide_partial[digit + 1] <= {rest, 2'b00};
      divide_divisor[digit + 1] <= divisor;
      divide_divisor3[digit + 1] <= divide_divisor3[digit];
      divide_exponent[digit + 1] <= divide_exponent[digit];
      divide_quotient[digit + 1] <= {divide_quotient[digit][11:0], value};
    end
  end

  // Stage 22: code {exp, mant - 2048}, with exp > 30 sent as zero
  wire [13:0] quotient = divide_quotient[DIGITS];
  wire [1:0]  code_shift = quotient[13] ? 2'd2 : quotient[12] ? 2'd1 : 2'd0;
  wire [10:0] code_fraction = 11'(quotient >> code_shift);
  wire [5:0]  code_exponent = divide_exponent[DIGITS] - 6'(code_shift);
  wire [15:0] code = (code_exponent > 6'd30) ? 16'hF800 : {code_exponent[4:0], code_fraction};

  always_ff @(posedge clk) begin
    if (valid[SOFTMAX_LATENCY - 1]) begin
      prob_p <= divide_first[DIGITS] ? 16'h0000 : code;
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
