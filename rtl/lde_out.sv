// Output unit: converts the 64 summed outputs of a head from Q15.16 to BF16 and sends them on
// m_axis as eight 128-bit beats, with tlast on the eighth.
// It stores exactly one head, since beat 0 is packed straight into the output register while tvalid
// is low and beats 1 to 7 are packed into seven slots that the output register loads in turn.
// The output register loads only while tvalid is low, so m_axis_tready drives just the tvalid,
// aborted_beat and head_sent registers and beats leave at most every other cycle (outputs need one
// per 32 cycles).
// The sequencer starts an up-projection only while the unit is empty, so a new head never finds
// the output register or a slot occupied.
module lde_out
  import lde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         flush,
  input  logic         sum_valid,
  input  logic [31:0]  sum,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  output logic         empty,
  output logic         head_sent
);

  // Conversion pipeline
  logic [4:1]   valid;

  logic [31:0]  input_sum;

  logic         magnitude_sign;
  logic [31:0]  magnitude_value;

  logic         coarse_sign;
  logic [1:0]   coarse_count;
  logic [31:0]  coarse_value;

  logic         fine_sign;
  logic         fine_nonzero;
  logic [7:0]   fine_exponent;
  logic [6:0]   fine_fraction;
  logic         fine_round;

  // Packing
  logic [5:0]   write_index;
  logic [127:0] slot_data [1:7];
  logic [7:1]   slot_full;
  logic [2:0]   next_beat;
  logic         aborted_beat;

  // Stage 1: input register, since the ring ends at the spine centre
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], sum_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      input_sum <= sum;
    end
  end

  // Stage 2: sign and magnitude (-2^31 gives 2^31)
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      magnitude_sign <= input_sum[31];
      magnitude_value <= input_sum[31] ? -input_sum : input_sum;
    end
  end

  // Stage 3: normalize by 16 and 8
  wire        zero16 = magnitude_value[31:16] == 16'd0;
  wire [31:0] shifted16 = zero16 ? {magnitude_value[15:0], 16'd0} : magnitude_value;
  wire        zero8 = shifted16[31:24] == 8'd0;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      coarse_sign <= magnitude_sign;
      coarse_count <= {zero16, zero8};
      coarse_value <= zero8 ? {shifted16[23:0], 8'd0} : shifted16;
    end
  end

  // Stage 4: normalize by 4, 2 and 1, leading one at bit 31, and the rounding decision
  // Round to nearest even at 8 significant bits; the exponent is 142 minus the leading zeros.
  wire        zero4 = coarse_value[31:28] == 4'd0;
  wire [31:0] shifted4 = zero4 ? {coarse_value[27:0], 4'd0} : coarse_value;
  wire        zero2 = shifted4[31:30] == 2'd0;
  wire [31:0] shifted2 = zero2 ? {shifted4[29:0], 2'd0} : shifted4;
  wire        zero1 = !shifted2[31];
  wire [31:0] normalized = zero1 ? {shifted2[30:0], 1'b0} : shifted2;
  wire [4:0]  leading_zeros = {coarse_count, zero4, zero2, zero1};

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      fine_sign <= coarse_sign;
      fine_nonzero <= normalized[31];
      fine_exponent <= 8'd142 - 8'(leading_zeros);
      fine_fraction <= normalized[30:24];
      fine_round <= normalized[23] && (normalized[24] || (|normalized[22:0]));
    end
  end

  // A carry out of the fraction adds one to the exponent and leaves the fraction zero
  wire [7:0]  fraction = {1'b0, fine_fraction} + 8'(fine_round);
  wire [7:0]  exponent = fine_exponent + 8'(fraction[7]);
  wire [15:0] bf16 = fine_nonzero ? {fine_sign, exponent, fraction[6:0]} : 16'h0000;

  // Write position
  wire [2:0] write_beat = write_index[5:3];
  wire [2:0] write_lane = write_index[2:0];
  wire       write_last_lane = write_lane == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_index <= 6'd0;
    end else if (valid[4]) begin
      write_index <= write_index + 6'd1;
    end
  end

  // Slots for beats 1 to 7
  for (genvar beat = 1; beat < 8; beat++) begin : g_slot
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (valid[4] && write_beat == 3'(beat) && write_lane == 3'(lane)) begin
          slot_data[beat][16 * lane +: 16] <= bf16;
        end
      end
    end
  end

  // Output register load
  wire         load = slot_full[next_beat] && !m_axis_tvalid;
  wire         beat0_done = valid[4] && write_beat == 3'd0 && write_last_lane;
  wire         slot_done = valid[4] && write_last_lane;
  wire [127:0] next_data = slot_data[next_beat];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      slot_full <= '0;
    end else begin
      for (int beat = 1; beat < 8; beat++) begin
        if (load && next_beat == 3'(beat)) begin
          slot_full[beat] <= 1'b0;
        end else if (slot_done && write_beat == 3'(beat)) begin
          slot_full[beat] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      next_beat <= 3'd1;
    end else if (load) begin
      next_beat <= (next_beat == 3'd7) ? 3'd1 : next_beat + 3'd1;
    end
  end

  // m_axis registers; a flush leaves an offered beat on the bus until its handshake, as AXI4-Stream requires
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (flush) begin
      m_axis_tvalid <= m_axis_tvalid && !m_axis_tready;
    end else if (load || beat0_done) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      m_axis_tlast <= next_beat == 3'd7;
    end else if (beat0_done) begin
      m_axis_tlast <= 1'b0;
    end
  end

  // Beat 0 lanes are written while tvalid is low, so the bus sees them only once complete.
  for (genvar lane = 0; lane < 8; lane++) begin : g_out_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        m_axis_tdata[16 * lane +: 16] <= 16'h0000;
      end else if (load) begin
        m_axis_tdata[16 * lane +: 16] <= next_data[16 * lane +: 16];
      end else if (valid[4] && write_beat == 3'd0 && write_lane == 3'(lane)) begin
        m_axis_tdata[16 * lane +: 16] <= bf16;
      end
    end
  end

  // A beat that a flush left on the bus belongs to the aborted step, so its tlast does not count as a
  // sent head of the step that may have started since.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aborted_beat <= 1'b0;
    end else if (flush) begin
      aborted_beat <= m_axis_tvalid && !m_axis_tready;
    end else if (m_axis_tready) begin
      aborted_beat <= 1'b0;
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_sent <= 1'b0;
    end else begin
      head_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast && !aborted_beat;
    end
  end

  assign empty = !(|valid) && !m_axis_tvalid && !(|slot_full) && write_index == 6'd0;

endmodule
