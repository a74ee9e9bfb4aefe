// Probability-weighted latent sum of one head in 64 Q10.14 accumulators.
// Each update reads the LANES accumulators of one row group and computes A + floor((M * (C - A) + dither) / 2^sft)
// from the latent C and the (p', dither) pair at the head of the pair FIFO. The result is written back
// before the same group can be read again: four cycles after the read with four groups, six with eight.
// A requantization request waits for the update pipeline to drain and converts one row group to FP8 per cycle.
module lde_value_array
  import lde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic prob_valid,
  input  logic [15:0] prob_p,
  input  logic [15:0] prob_r,
  input  logic upd_valid,
  input  logic [$clog2(GROUPS)-1:0] upd_group,
  input  logic upd_last,
  input  logic [LANES*8-1:0] upd_latent,
  input  logic requant_req,
  output logic requant_done,
  output logic [511:0] cq,
  output logic pair_available,
  output logic pair_error
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int PAIR_DEPTH = 32;
  localparam int POINTER_BITS = $clog2(PAIR_DEPTH);
  localparam int TERM_BITS = 43;
  localparam int BOOTH_DIGITS = 6;

  typedef logic [TERM_BITS-1:0] term_t;

  // Sign-bit bias of the product rows: each signed row enters with its sign bit inverted, which adds
  // 2^(top bit) to it, and the negated A row needs a +1 at 2^11.
  function automatic term_t row_bias();
    term_t bias;
    bias = term_t'(1) << 11;
    for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
      bias = bias - (term_t'(1) << (2 * digit + 24));
    end
    bias = bias - (term_t'(1) << 34);
    bias = bias - (term_t'(1) << 35);
    return bias;
  endfunction

  localparam term_t ROW_BIAS = row_bias();

  function automatic term_t csa_sum(term_t x, term_t y, term_t z);
    return x ^ y ^ z;
  endfunction

  function automatic term_t csa_carry(term_t x, term_t y, term_t z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Datapath registers have no reset; their valid bits and one-hot selects do.

  // Pair input register
  logic pair_push;
  logic [31:0] pair_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_push <= 1'b0;
    end else begin
      pair_push <= prob_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (prob_valid) begin
      pair_word <= {prob_p, prob_r};
    end
  end

  // Update input register
  logic valid_i;
  logic last_i;
  logic [GROUP_BITS-1:0] group_i;
  logic [LANES*8-1:0] latent_i;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_i <= 1'b0;
    end else begin
      valid_i <= upd_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (upd_valid) begin
      last_i <= upd_last;
      group_i <= upd_group;
      latent_i <= upd_latent;
    end
  end

  // Pair FIFO
  logic [31:0] pair_memory [PAIR_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] pair_count;
  logic pair_pop;
  logic pair_empty;
  logic pair_full;
  logic push_taken;
  logic pop_taken;
  logic [POINTER_BITS:0] count_next;
  logic [POINTER_BITS-1:0] read_pointer_next;

  assign pair_pop = valid_i && last_i;
  assign pair_empty = pair_count == '0;
  assign pair_full = pair_count == (POINTER_BITS+1)'(PAIR_DEPTH);
  assign pop_taken = pair_pop && !pair_empty;
  assign push_taken = pair_push && (!pair_full || pair_pop);
  assign count_next = pair_count + (POINTER_BITS+1)'(push_taken) - (POINTER_BITS+1)'(pop_taken);

  always_ff @(posedge clk) begin
    if (push_taken) begin
      pair_memory[write_pointer] <= pair_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pair_count <= '0;
      pair_available <= 1'b0;
      pair_error <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_taken);
      read_pointer <= read_pointer_next;
      pair_count <= count_next;
      pair_available <= count_next != '0;
      pair_error <= pair_error || (pair_pop && pair_empty) || (pair_push && pair_full && !pair_pop);
    end
  end

  // Head pair in a register, loaded from the entry that becomes the head
  logic [31:0] head_pair;
  logic [15:0] head_code;
  logic [15:0] head_dither;
  logic [40:0] dither_offset;

  assign read_pointer_next = read_pointer + POINTER_BITS'(pop_taken);

  always_ff @(posedge clk) begin
    if (push_taken || pop_taken) begin
      if (push_taken && (write_pointer == read_pointer_next)) begin
        head_pair <= pair_word;
      end else begin
        head_pair <= pair_memory[read_pointer_next];
      end
    end
  end

  assign head_code = head_pair[31:16];
  assign head_dither = head_pair[15:0];

  // Offset is dither >> (5 - exp) or dither << (exp - 5), which is {dither, 26'b0} >> (31 - exp)
  assign dither_offset = 41'({head_dither, 26'b0} >> ~head_code[15:11]);

  logic valid_p;
  logic [GROUP_BITS-1:0] group_p;
  logic [4:0] exp_p;
  logic [10:0] frac_p;
  logic [40:0] offset_p;
  logic [13:0] triple_p;
  logic [11:0] scale_m_p;
  logic [3:0] mantissa_p [LANES];
  logic [3:0] scale_p [LANES];
  logic [LANES-1:0] sign_p;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_p <= 1'b0;
    end else begin
      valid_p <= valid_i && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_i) begin
      group_p <= group_i;
      exp_p <= head_code[15:11];
      frac_p <= head_code[10:0];
      triple_p <= 14'({1'b1, head_code[10:0]}) + 14'({1'b1, head_code[10:0], 1'b0});
      offset_p <= dither_offset;
    end
  end

  // C = (-1)^s * m * 2^(scale + 5), with scale = max(e, 1) - 1
  for (genvar lane = 0; lane < LANES; lane++) begin : g_latent
    logic [7:0] code;

    assign code = latent_i[8*lane +: 8];

    always_ff @(posedge clk) begin
      if (valid_i) begin
        mantissa_p[lane] <= {code[6:3] != 4'd0, code[2:0]};
        scale_p[lane] <= (code[6:3] == 4'd0) ? 4'd0 : code[6:3] - 4'd1;
        sign_p[lane] <= code[7];
      end
    end
  end

  // Booth digits of -frac and the shared row
  logic [12:0] frac_bits;
  logic [BOOTH_DIGITS-1:0] booth_one;
  logic [BOOTH_DIGITS-1:0] booth_two;
  logic [BOOTH_DIGITS-1:0] booth_negate;
  term_t negate_bits;
  logic unit_p;
  logic [GROUPS-1:0] select_p;

  assign frac_bits = {1'b0, frac_p, 1'b0};
  assign scale_m_p = {1'b1, frac_p};
  assign unit_p = (exp_p == 5'd0) && (frac_p == 11'd0);

  // Digit i of frac is -2 f[2i+1] + f[2i] + f[2i-1]; the row takes -digit * A
  always_comb begin
    negate_bits = '0;
    for (int digit = 0; digit < BOOTH_DIGITS; digit++) begin
      booth_one[digit] = frac_bits[2*digit+1] ^ frac_bits[2*digit];
      booth_two[digit] = (frac_bits[2*digit+2] && !frac_bits[2*digit+1] && !frac_bits[2*digit]) || (!frac_bits[2*digit+2] && frac_bits[2*digit+1] && frac_bits[2*digit]);
      booth_negate[digit] = !frac_bits[2*digit+2];
      negate_bits[2*digit] = booth_negate[digit];
    end
  end

  // Read select, empty for p' = 1: that update sets A = C whatever A was, and an accumulator
  // that was never written then stays out of the arithmetic
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      select_p[group] = valid_p && !unit_p && (group_p == GROUP_BITS'(group));
    end
  end

  logic valid_0;
  logic [GROUP_BITS-1:0] group_0;
  logic [4:0] exp_0;
  logic [GROUPS-1:0] select_0;
  logic [BOOTH_DIGITS-1:0] booth_one_0;
  logic [BOOTH_DIGITS-1:0] booth_two_0;
  logic [BOOTH_DIGITS-1:0] booth_negate_0;
  term_t shared_row_0;
  logic [15:0] product_0 [LANES];
  logic [3:0] scale_0 [LANES];
  logic [LANES-1:0] sign_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      select_0 <= '0;
    end else begin
      valid_0 <= valid_p && !flush;
      select_0 <= select_p;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_p) begin
      group_0 <= group_p;
      exp_0 <= exp_p;
      booth_one_0 <= booth_one;
      booth_two_0 <= booth_two;
      booth_negate_0 <= booth_negate;
      shared_row_0 <= term_t'(offset_p) + (ROW_BIAS | negate_bits);
    end
  end

  // M * m from two 2-bit digits of m, each choosing 0, M, 2M or 3M
  for (genvar lane = 0; lane < LANES; lane++) begin : g_scale
    logic [13:0] low;
    logic [13:0] high;

    always_comb begin
      case (mantissa_p[lane][1:0])
        2'd0: low = 14'd0;
        2'd1: low = 14'(scale_m_p);
        2'd2: low = 14'({scale_m_p, 1'b0});
        default: low = triple_p;
      endcase
      case (mantissa_p[lane][3:2])
        2'd0: high = 14'd0;
        2'd1: high = 14'(scale_m_p);
        2'd2: high = 14'({scale_m_p, 1'b0});
        default: high = triple_p;
      endcase
    end

    always_ff @(posedge clk) begin
      if (valid_p) begin
        product_0[lane] <= 16'(low) + {high, 2'b00};
        scale_0[lane] <= scale_p[lane];
        sign_0[lane] <= sign_p[lane];
      end
    end
  end

  // Accumulators
  logic [23:0] accumulator [GROUPS][LANES];
  logic [GROUPS-1:0] select_rq;
  logic [23:0] value_0 [LANES];
  logic [23:0] raw_q1 [LANES];

  // With eight or more groups the same group returns no sooner than eight cycles later, so we read one
  // stage early and keep the read multiplexer out of the product tree's cycle. With four groups the
  // loop allows no extra stage and the tree reads the accumulators directly.
  if (GROUPS >= 8) begin : g_early_read
    logic [GROUPS-1:0] select;
    logic [23:0] read_value [LANES];

    assign select = select_p | select_rq;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        read_value[lane] = '0;
        for (int group = 0; group < GROUPS; group++) begin
          read_value[lane] = read_value[lane] | (accumulator[group][lane] & {24{select[group]}});
        end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (valid_p || (select_rq != '0)) begin
          value_0[lane] <= read_value[lane];
        end
      end

      assign raw_q1[lane] = value_0[lane];
    end
  end else begin : g_direct_read
    logic [GROUPS-1:0] select;

    assign select = select_0 | select_rq;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        value_0[lane] = '0;
        for (int group = 0; group < GROUPS; group++) begin
          value_0[lane] = value_0[lane] | (accumulator[group][lane] & {24{select[group]}});
        end
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (select_rq != '0) begin
          raw_q1[lane] <= value_0[lane];
        end
      end
    end
  end

  // Product tree: X = M * C - M * A + offset, in carry-save form
  logic valid_1;
  logic [GROUP_BITS-1:0] group_1;
  logic [4:0] exp_1;
  logic [GROUPS-1:0] select_1;
  term_t tree_sum_1 [LANES];
  term_t tree_carry_1 [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      select_1 <= '0;
    end else begin
      valid_1 <= valid_0 && !flush;
      select_1 <= select_0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_0) begin
      group_1 <= group_0;
      exp_1 <= exp_0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tree
    logic [23:0] value;
    term_t row [9];
    term_t level1 [6];
    term_t level2 [4];
    term_t level3 [3];
    term_t level4 [2];
    logic [29:0] latent_product;

    assign value = value_0[lane];

    // Booth rows of -frac * A, sign bit inverted
    for (genvar digit = 0; digit < BOOTH_DIGITS; digit++) begin : g_booth
      logic [24:0] chosen;
      logic [24:0] signed_row;

      assign chosen = booth_one_0[digit] ? {value[23], value} : (booth_two_0[digit] ? {value, 1'b0} : 25'd0);
      assign signed_row = chosen ^ {25{booth_negate_0[digit]}};
      assign row[digit] = term_t'({!signed_row[24], signed_row[23:0]}) << (2 * digit);
    end

    // -2^11 * A as ~A with its sign bit inverted, carrying the +1 of the latent row at 2^5
    assign row[6] = {8'd0, value[23], ~value[22:0], 5'd0, sign_0[lane], 5'd0};

    // M * C in ones' complement from 2^5 up, sign bit inverted
    assign latent_product = 30'(product_0[lane]) << scale_0[lane];
    assign row[7] = {7'd0, !sign_0[lane], latent_product ^ {30{sign_0[lane]}}, 5'd0};

    assign row[8] = shared_row_0;

    for (genvar group = 0; group < 3; group++) begin : g_level1
      assign level1[2*group] = csa_sum(row[3*group], row[3*group+1], row[3*group+2]);
      assign level1[2*group+1] = csa_carry(row[3*group], row[3*group+1], row[3*group+2]);
    end

    for (genvar group = 0; group < 2; group++) begin : g_level2
      assign level2[2*group] = csa_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
      assign level2[2*group+1] = csa_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end

    assign level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    assign level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];
    assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);

    always_ff @(posedge clk) begin
      if (valid_0) begin
        tree_sum_1[lane] <= level4[0];
        tree_carry_1[lane] <= level4[1];
      end
    end
  end

  // Carry-propagate add, keeping floor(X / 2^11)
  logic valid_2;
  logic [GROUP_BITS-1:0] group_2;
  logic [4:0] exp_2;
  logic [GROUPS-1:0] select_2;
  logic [31:0] scaled_2 [LANES];
  logic add_busy;

  // With eight or more groups the add is split at bit 22 over two cycles
  if (GROUPS >= 8) begin : g_split_add
    logic valid_h;
    logic [GROUP_BITS-1:0] group_h;
    logic [4:0] exp_h;
    logic [GROUPS-1:0] select_h;
    logic [10:0] low_h [LANES];
    logic [LANES-1:0] carry_h;
    logic [20:0] high_sum_h [LANES];
    logic [20:0] high_carry_h [LANES];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_h <= 1'b0;
        select_h <= '0;
        valid_2 <= 1'b0;
        select_2 <= '0;
      end else begin
        valid_h <= valid_1 && !flush;
        select_h <= select_1;
        valid_2 <= valid_h && !flush;
        select_2 <= select_h;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_1) begin
        group_h <= group_1;
        exp_h <= exp_1;
      end
      if (valid_h) begin
        group_2 <= group_h;
        exp_2 <= exp_h;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [22:0] low;

      assign low = {1'b0, tree_sum_1[lane][21:0]} + {1'b0, tree_carry_1[lane][21:0]};

      always_ff @(posedge clk) begin
        if (valid_1) begin
          low_h[lane] <= 11'(low >> 11);
          carry_h[lane] <= low[22];
          high_sum_h[lane] <= tree_sum_1[lane][42:22];
          high_carry_h[lane] <= tree_carry_1[lane][42:22];
        end
        if (valid_h) begin
          scaled_2[lane] <= {high_sum_h[lane] + high_carry_h[lane] + 21'(carry_h[lane]), low_h[lane]};
        end
      end
    end

    assign add_busy = valid_h;
  end else begin : g_single_add
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_2 <= 1'b0;
        select_2 <= '0;
      end else begin
        valid_2 <= valid_1 && !flush;
        select_2 <= select_1;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_1) begin
        group_2 <= group_1;
        exp_2 <= exp_1;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      term_t total;

      assign total = tree_sum_1[lane] + tree_carry_1[lane];

      always_ff @(posedge clk) begin
        if (valid_1) begin
          scaled_2[lane] <= 32'(total >> 11);
        end
      end
    end

    assign add_busy = 1'b0;
  end

  // Shift by exp, and read A again from the group, which is unchanged until this update writes it
  logic valid_3;
  logic skip_3;
  logic [GROUP_BITS-1:0] group_3;
  logic [27:0] increment_3 [LANES];
  logic [23:0] value_3 [LANES];
  logic [23:0] read_2 [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_2[lane] = '0;
      for (int group = 0; group < GROUPS; group++) begin
        read_2[lane] = read_2[lane] | (accumulator[group][lane] & {24{select_2[group]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2 && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      skip_3 <= exp_2 == 5'd31;
      group_3 <= group_2;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shift
    always_ff @(posedge clk) begin
      if (valid_2) begin
        increment_3[lane] <= 28'($signed(scaled_2[lane]) >>> exp_2);
        value_3[lane] <= read_2[lane];
      end
    end
  end

  // Add, clamp and write back
  logic [27:0] sum_3 [LANES];
  logic [27:0] write_sum [LANES];
  logic write_valid;
  logic [GROUP_BITS-1:0] write_index;
  logic write_busy;
  logic [GROUPS-1:0] write_group;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    assign sum_3[lane] = 28'($signed(value_3[lane])) + increment_3[lane];
  end

  // With eight or more groups the clamp and write get a cycle of their own
  if (GROUPS >= 8) begin : g_split_write
    logic valid_4;
    logic skip_4;
    logic [GROUP_BITS-1:0] group_4;
    logic [27:0] sum_4 [LANES];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_4 <= 1'b0;
      end else begin
        valid_4 <= valid_3 && !flush;
      end
    end

    always_ff @(posedge clk) begin
      if (valid_3) begin
        skip_4 <= skip_3;
        group_4 <= group_3;
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (valid_3) begin
          sum_4[lane] <= sum_3[lane];
        end
      end

      assign write_sum[lane] = sum_4[lane];
    end

    assign write_valid = valid_4 && !skip_4;
    assign write_index = group_4;
    assign write_busy = valid_3;
  end else begin : g_direct_write
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign write_sum[lane] = sum_3[lane];
    end

    assign write_valid = valid_3 && !skip_3;
    assign write_index = group_3;
    assign write_busy = 1'b0;
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      write_group[group] = write_valid && (write_index == GROUP_BITS'(group));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_write
    logic [27:0] sum;
    logic [23:0] clamped;

    assign sum = write_sum[lane];

    always_comb begin
      if (!sum[27] && (sum[26:23] != 4'd0)) begin
        clamped = 24'h7F_FFFF;
      end else if (sum[27] && (sum[26:23] != 4'hF)) begin
        clamped = 24'h80_0000;
      end else begin
        clamped = sum[23:0];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      always_ff @(posedge clk) begin
        if (write_group[group]) begin
          accumulator[group][lane] <= clamped;
        end
      end
    end
  end

  // Requantization control
  logic requant_pending;
  logic requant_start;
  logic update_busy;
  logic [GROUPS-1:0] select_q1;
  logic [GROUPS-1:0] select_q2;

  assign update_busy = upd_valid || valid_i || valid_p || valid_0 || valid_1 || add_busy || valid_2 || write_busy;
  assign requant_start = (requant_req || requant_pending) && !update_busy && (select_rq == '0);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      requant_pending <= 1'b0;
      select_rq <= '0;
      select_q1 <= '0;
      select_q2 <= '0;
      requant_done <= 1'b0;
    end else begin
      requant_pending <= (requant_req || requant_pending) && !requant_start;
      select_rq <= {select_rq[GROUPS-2:0], requant_start};
      select_q1 <= select_rq;
      select_q2 <= select_q1;
      requant_done <= select_q2[GROUPS-1];
    end
  end

  // Requantization to E4M3, round to nearest even, clamp to 448.
  // A negative accumulator is converted from its ones' complement, which needs no carry chain; the missing
  // +1 either leaves the discarded bits nonzero or carries into the guard bit, which the rounding step adds.
  logic [4:0] exp_q2 [LANES];
  logic [2:0] frac_q2 [LANES];
  logic [LANES-1:0] guard_q2;
  logic [LANES-1:0] sticky_q2;
  logic [LANES-1:0] carry_q2;
  logic [LANES-1:0] sign_q2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_requant
    logic sign;
    logic [23:0] ones;
    logic [3:0] shift;
    logic normal;
    logic [3:0] kept;
    logic [23:0] any_below;
    logic [23:0] all_below;
    logic low_any;
    logic low_full;
    logic [8:0] extended;
    logic round_up;
    logic [7:0] rounded;
    logic [6:0] magnitude_code;

    assign sign = raw_q1[lane][23];
    assign ones = raw_q1[lane] ^ {24{sign}};

    // Leading one at or above 2^8 sets the exponent; below it the value is subnormal
    always_comb begin
      shift = 4'd0;
      normal = 1'b0;
      for (int bit_index = 8; bit_index < 24; bit_index++) begin
        if (ones[bit_index]) begin
          shift = 4'(bit_index - 8);
          normal = 1'b1;
        end
      end
    end

    assign kept = 4'((ones >> shift) >> 4);
    // Bits below the guard bit, from prefix OR and AND chosen by the shift
    always_comb begin
      logic any_so_far;
      logic all_so_far;
      any_so_far = 1'b0;
      all_so_far = 1'b1;
      for (int bit_index = 0; bit_index < 24; bit_index++) begin
        any_so_far = any_so_far || ones[bit_index];
        all_so_far = all_so_far && ones[bit_index];
        any_below[bit_index] = any_so_far;
        all_below[bit_index] = all_so_far;
      end
    end

    assign low_any = any_below[5'(shift) + 5'd3];
    assign low_full = all_below[5'(shift) + 5'd3];

    always_ff @(posedge clk) begin
      if (select_q1 != '0) begin
        exp_q2[lane] <= normal ? 5'(shift) + 5'd1 : 5'd0;
        frac_q2[lane] <= kept[3:1];
        guard_q2[lane] <= kept[0];
        sticky_q2[lane] <= sign ? !low_full : low_any;
        carry_q2[lane] <= sign && low_full;
        sign_q2[lane] <= sign;
      end
    end

    assign extended = {exp_q2[lane], frac_q2[lane], guard_q2[lane]} + 9'(carry_q2[lane]);
    assign round_up = extended[0] && (sticky_q2[lane] || extended[1]);
    assign rounded = extended[8:1] + 8'(round_up);
    assign magnitude_code = (rounded > 8'h7E) ? 7'h7E : rounded[6:0];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      always_ff @(posedge clk) begin
        if (select_q2[group]) begin
          cq[8*(LANES*group+lane) +: 8] <= (magnitude_code == 7'd0) ? 8'h00 : {sign_q2[lane], magnitude_code};
        end
      end
    end
  end

endmodule
