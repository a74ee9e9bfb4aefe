// Command FIFO from hclk to clk and the status crossing from clk to hclk.
// The FIFO holds four words, and its Gray-coded pointers are synchronized by two flops into the other clock.
// Status events travel in a four-phase request and acknowledge handshake, and the hclk side copies the core's step
// values when it takes a step_done, one cycle before it reports it. The step-active level and the two bits of the
// Gray-coded error count cross through synchronizers alone. A side that is reset only drops its request or acknowledge, which the other side
// never takes as an event. Both sides are held in reset while either port reset is active.
module lde_cdc
  import lde_pkg::*;
(
  // hclk side
  input  logic hclk,
  input  logic fifo_rst_n_hclk,
  input  logic cmd_push,
  input  logic [31:0] cmd_push_word,
  output logic cmd_full,
  output logic status_step_active,
  output logic status_step_done,
  output logic status_order_error,
  output logic status_error_state,
  output logic [31:0] snap_step_count,
  output logic [31:0] snap_perf_logits,
  output logic [31:0] snap_perf_logit_cycles,
  output logic [31:0] snap_perf_fill_wait,
  output logic [31:0] snap_perf_head_cycles,

  // clk side
  input  logic clk,
  input  logic fifo_rst_n_clk,
  output logic cmd_valid,
  output logic [31:0] cmd_word,
  output logic [1:0] cmd_tag,
  input  logic cmd_pop,
  input  logic step_active,
  input  logic step_done,
  input  logic order_error,
  input  logic [1:0] error_count,
  input  logic [31:0] step_count,
  input  logic [31:0] perf_logits,
  input  logic [31:0] perf_logit_cycles,
  input  logic [31:0] perf_fill_wait,
  input  logic [31:0] perf_head_cycles
);

  localparam int INDEX_BITS = $clog2(CMD_FIFO_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_FLIP = {2'b11, {(POINTER_BITS-2){1'b0}}};

  // Each word carries a tag, the error count as this side saw it at the write
  logic [33:0] fifo_words [CMD_FIFO_DEPTH];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_clk;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_hclk;
  logic write_enable;
  logic read_enable;

  logic active_clk;
  logic done_pending;
  logic error_pending;
  logic request;
  logic acknowledge_clk;
  logic send_done;
  logic send_error;
  logic launch;

  logic request_hclk;
  logic acknowledge;
  logic active_hclk;
  logic [1:0] error_count_hclk;
  logic take;

  // FIFO write side (hclk); the register block pushes only while cmd_full is low
  assign write_enable = cmd_push;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge hclk) begin
    if (!fifo_rst_n_hclk) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge hclk) begin
    if (write_enable) begin
      fifo_words[write_pointer[INDEX_BITS-1:0]] <= {error_count_hclk, cmd_push_word};
    end
  end

  assign cmd_full = fifo_rst_n_hclk & (write_gray == (read_gray_hclk ^ FULL_FLIP));

  // Pointer synchronizers
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    lde_sync u_write_gray_sync (
      .clk(clk),
      .d(write_gray[bit_index]),
      .q(write_gray_clk[bit_index])
    );

    lde_sync u_read_gray_sync (
      .clk(hclk),
      .d(read_gray[bit_index]),
      .q(read_gray_hclk[bit_index])
    );
  end

  // FIFO read side (clk)
  assign cmd_valid = fifo_rst_n_clk & (read_gray != write_gray_clk);
  assign cmd_word = fifo_words[read_pointer[INDEX_BITS-1:0]][31:0];
  assign cmd_tag = fifo_words[read_pointer[INDEX_BITS-1:0]][33:32];
  assign read_enable = cmd_pop & cmd_valid;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (!fifo_rst_n_clk) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Status sender (clk)
  assign launch = ~request & ~acknowledge_clk & (done_pending | error_pending | step_done | order_error);

  always_ff @(posedge clk) begin
    if (!fifo_rst_n_clk) begin
      active_clk <= 1'b0;
      done_pending <= 1'b0;
      error_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      active_clk <= step_active;
      if (launch) begin
        request <= 1'b1;
        done_pending <= 1'b0;
        error_pending <= 1'b0;
      end else begin
        if (acknowledge_clk) begin
          request <= 1'b0;
        end
        if (step_done) begin
          done_pending <= 1'b1;
        end
        if (order_error) begin
          error_pending <= 1'b1;
        end
      end
    end
  end

  // The transfer's contents have no reset, so that they stay stable for a receiver that still
  // sees the request of a sender just reset.
  always_ff @(posedge clk) begin
    if (launch) begin
      send_done <= done_pending | step_done;
      send_error <= error_pending | order_error;
    end
  end

  lde_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_clk)
  );

  // Status receiver (hclk)
  lde_sync u_request_sync (
    .clk(hclk),
    .d(request),
    .q(request_hclk)
  );

  lde_sync u_active_sync (
    .clk(hclk),
    .d(active_clk),
    .q(active_hclk)
  );

  // The core's error count comes straight from its registers, which no fabric reset clears. It is
  // Gray-coded and steps at most once in many hclk cycles, so its bits cross one by one, and its
  // parity is the error state.
  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_error_sync
    lde_sync u_error_sync (
      .clk(hclk),
      .d(error_count[bit_index]),
      .q(error_count_hclk[bit_index])
    );
  end

  assign take = request_hclk & ~acknowledge;
  assign status_step_active = fifo_rst_n_hclk & active_hclk;
  assign status_error_state = fifo_rst_n_hclk & (error_count_hclk[1] ^ error_count_hclk[0]);

  always_ff @(posedge hclk) begin
    if (!fifo_rst_n_hclk) begin
      acknowledge <= 1'b0;
      status_step_done <= 1'b0;
      status_order_error <= 1'b0;
      snap_step_count <= '0;
      snap_perf_logits <= '0;
      snap_perf_logit_cycles <= '0;
      snap_perf_fill_wait <= '0;
      snap_perf_head_cycles <= '0;
    end else begin
      acknowledge <= request_hclk;
      status_step_done <= take & send_done;
      status_order_error <= take & send_error;
      // The core holds these values for a whole step, far longer than one transfer, so they are
      // taken straight from its registers without a copy in clk.
      if (take & send_done) begin
        snap_step_count <= step_count;
        snap_perf_logits <= perf_logits;
        snap_perf_logit_cycles <= perf_logit_cycles;
        snap_perf_fill_wait <= perf_fill_wait;
        snap_perf_head_cycles <= perf_head_cycles;
      end
    end
  end

endmodule
