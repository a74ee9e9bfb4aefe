// Decode-step sequencer.
// A STEP command opens the unit clocks and then runs the heads one after another: HEAD once the query
// and page 0 are loaded, one slot command per slot, with a freeze at any page that has not arrived, and
// UPPROJ once the value pass is over, the W_UV slice is loaded and the output unit is empty. We track
// which fill buffers hold live data and free each one when its last reader is done, route the ring sums
// to the softmax or the output unit, and count the step's performance figures. An order error from the
// fill distributor aborts the step and holds the stream in drain until a CLEAR command written in that
// error state. Every other command popped in that state is discarded.
module lde_seq
  import lde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  // Read only by the simulation checks
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // Command FIFO, core side
  input  logic        cmd_valid,
  // Bits [27:22] of a command word are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cmd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  cmd_tag,
  output logic        cmd_pop,

  // Status and counters for the fabric side
  output logic        step_active,
  output logic        step_done,
  output logic        order_error,
  // Gray count of error states, registers of their own since they cross to hclk and a decode of the
  // phase could glitch. It steps at each abort and at each CLEAR that ends an error state, so it is
  // odd in an error state and names which one.
  output logic [1:0]  error_count,
  output logic [31:0] step_count,
  output logic [31:0] perf_logits,
  output logic [31:0] perf_logit_cycles,
  output logic [31:0] perf_fill_wait,
  output logic [31:0] perf_head_cycles,

  // Fill distributor
  output logic        fill_run,
  output logic        fill_drain,
  output logic [13:0] fill_last_token,
  output logic [7:0]  fill_last_head,
  output logic [5:0]  buffer_free,
  input  logic        claim_valid,
  input  logic [2:0]  claim_target,
  input  logic        loaded_valid,
  input  logic [2:0]  loaded_target,
  input  logic        fill_order_error,

  // Shard commands and status
  output logic        shard_cmd_valid,
  output logic [3:0]  shard_cmd_op,
  output logic [15:0] shard_cmd_arg,
  input  logic [7:0]  shard_busy,

  // Ring sums and the probability broadcast
  input  logic        ring_valid,
  input  logic [31:0] ring_data,
  input  logic        prob_seen,

  // Softmax
  output logic        softmax_head_start,
  output logic        softmax_logit_valid,
  output logic [31:0] softmax_logit,

  // Output unit
  output logic        out_flush,
  output logic        out_sum_valid,
  output logic [31:0] out_sum,
  input  logic        out_empty,
  input  logic        out_head_sent,

  // Root clock gate enables
  output logic [7:0]  shard_clk_en,
  output logic [2:0]  unit_clk_en
);

  localparam int GRID_BITS = $clog2(SLOT_CYCLES);
  localparam logic [GRID_BITS-1:0] GRID_LAST = GRID_BITS'(SLOT_CYCLES - 1);
  // Unit clocks open two cycles before the fill distributor is told to run, and stay open for a tail
  // after a step, an abort or a CLEAR, so that ABORT reaches the shards and s_axis_tready falls.
  localparam logic [1:0] WAKE_LAST = 2'd1;
  localparam logic [3:0] TAIL_CYCLES = 4'd8;
  // A streamed page is freed this many cycles after its last value slot leaves here. Nothing reports
  // the end of a value pass, so the count covers the command path and the shards' reads of the slot.
  localparam logic [5:0] PAGE_RELEASE_CYCLES = 6'd32;
  localparam logic [14:0] LAG = 15'(VALUE_LAG);
  localparam int AHEAD_BITS = $clog2(VALUE_LAG + 1);
  localparam logic [AHEAD_BITS-1:0] AHEAD_FULL = AHEAD_BITS'(VALUE_LAG);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAKE,
    PHASE_RUN,
    PHASE_ERROR
  } phase_t;

  typedef enum logic [2:0] {
    HEAD_START,
    HEAD_SLOTS,
    HEAD_UPPROJ,
    HEAD_FINISH,
    HEAD_LAST
  } head_state_t;

  phase_t      phase;
  head_state_t head_state;

  // Shard command fields: every op code is below 8 and every argument below 2^15, so the top bit
  // of each field is a constant 0 and has no register. As registers written only with 0 they
  // started at an unknown value until the first command, while synthesis tied them to 0, and the
  // random comparison of the netlist with the RTL found the difference at every shard's cmd_arg[15]
  // and cmd_op[3] in cycle 0 (lde_engine_signoff_3, rtl).
  logic [2:0]  cmd_op_q;
  logic [14:0] cmd_arg_q;
  logic [2:0]  slot_op;
  assign shard_cmd_op = {1'b0, cmd_op_q};
  assign shard_cmd_arg = {1'b0, cmd_arg_q};

  // Step shape
  logic [13:0] last_token;
  logic [7:0]  last_head;
  logic [14:0] last_slot_before;
  logic [14:0] last_sum;
  logic        streamed;

  // Head and slot position
  logic [7:0]           head;
  logic [14:0]          slot;
  logic [GRID_BITS-1:0] grid;
  logic [1:0]           wake;
  logic [3:0]           tail;
  logic [7:0]           heads_sent;
  // Value tokens that the value pass has done ahead of the logit pass at this page boundary
  logic [AHEAD_BITS-1:0] value_ahead;
  // Page buffer of the head's page 0
  logic                  page_base;

  // Ring sum routing
  logic [14:0] ring_count;
  logic        route_logit;
  logic        route_output;

  // Fill buffers, indexed by fill target
  logic [5:0] held;
  logic [5:0] loaded;
  logic [5:0] page_release [2];

  logic busy_any;

  // Counters of the running step
  logic [31:0] count_logits;
  logic [31:0] count_logit_cycles;
  logic [31:0] count_fill_wait;
  logic [31:0] count_head_cycles;
  logic        logit_event;
  logic        logits_full;
  logic        logit_cycles_full;
  logic        fill_wait_full;
  logic        head_cycles_full;
  logic        step_count_full;
  logic        publish;
  logic        logit_cycle_event;
  logic        wait_event;

  // Probability words seen in this head, for the lag check
  logic [14:0] probs_seen;

  // Command decode
  logic [3:0] cmd_opcode;
  logic       take_cmd;
  logic       start_step;
  logic       clear_error;
  logic       abort;

  // Head decisions
  logic       running;
  logic       grid_ready;
  logic [2:0] query_target;
  logic [2:0] wuv_target;
  logic       head_ready;
  logic       slot_logit;
  logic       slot_value;
  // Op code of a slot command (see the command fields above)
  assign slot_op = slot_logit ? (slot_value ? CMD_SLOT_LV[2:0] : CMD_SLOT_L[2:0]) : CMD_SLOT_V[2:0];
  logic       slot_last;
  logic       page_start;
  logic [7:0] value_token;
  logic [7:0] token_base;
  logic [2:0] page_target;
  logic [2:0] done_target;
  logic       frozen;
  logic       page_hold;
  logic       issue_head;
  logic       issue_slot;
  logic       issue_page_end;
  logic       issue_upproj;
  logic       page_done;
  logic       query_end;
  logic       output_end;
  logic       end_step;
  logic       wait_fill;
  logic       logit_cycle;
  logic       units_on;
  logic       value_issued;

  // Buffer updates
  logic [5:0] claim_mask;
  logic [5:0] loaded_mask;
  logic [5:0] release_mask;
  logic [5:0] unload_mask;

  // Commands from the fabric side. In the error state every command is popped, and only a CLEAR
  // tagged with this error state's count, so written while the fabric side saw this error state,
  // ends it. No command queued before the abort then lets the rest of the aborted stream into a later
  // step, not even a CLEAR written in an earlier error state.
  assign cmd_opcode = cmd_word[31:28];
  assign take_cmd = cmd_valid & ((phase == PHASE_IDLE) | (phase == PHASE_ERROR));
  assign cmd_pop = take_cmd;
  assign start_step = take_cmd & (phase == PHASE_IDLE) & (cmd_opcode == OP_STEP) & !fill_order_error;
  assign clear_error = take_cmd & (phase == PHASE_ERROR) & (cmd_opcode == OP_CLEAR) & (cmd_tag == error_count);
  assign abort = fill_order_error & (phase != PHASE_ERROR);

  assign running = phase == PHASE_RUN;
  assign grid_ready = grid == '0;
  assign query_target = FILL_QUERY0 | {2'b00, head[0]};
  assign wuv_target = FILL_WUV0 | {2'b00, head[0]};

  // The pages of a streamed step take the two page buffers in turn across its heads, so a head's
  // page 0 goes into the buffer that is freed first, the one of the head before's second-last page.
  // After a head with an odd number of pages the next head starts in buffer 1. Its slot arguments
  // then carry bit 7 inverted, since in the shards that bit alone picks a token's page buffer.
  assign token_base = {page_base, 7'd0};

  // Head start: query and page 0 loaded
  assign head_ready = loaded[query_target] & loaded[FILL_PAGE0 | {2'b00, page_base}];
  assign issue_head = running & (head_state == HEAD_START) & grid_ready & head_ready;

  // Slot c: logit token c below N, value token c - VALUE_LAG from VALUE_LAG on. The flags
  // slot_logit, slot_value, slot_last and page_start describe the next slot and are kept in registers.
  assign value_token = slot[7:0] - LAG[7:0];
  assign page_target = FILL_PAGE0 | {2'b00, slot[7] ^ page_base};
  assign page_hold = page_start & !loaded[page_target];
  assign issue_slot = running & (head_state == HEAD_SLOTS) & grid_ready & !page_hold;

  // Page-end slots
  // While the logit pass waits at token 128k for its page, the value pass goes on alone with tokens
  // 128k-15 to 128k-1 in value-only slots, and the first logit slots of the new page then carry no
  // value token until the lag is back to VALUE_LAG. The passes share a slot only at that lag, so the
  // parity rule holds, and the page before is freed while the next one loads.
  assign issue_page_end = running & (head_state == HEAD_SLOTS) & grid_ready & page_hold
                          & (value_ahead != AHEAD_FULL);
  assign frozen = running & (head_state == HEAD_SLOTS) & page_start
                  & (grid_ready ? !loaded[page_target] : (value_ahead != '0));

  // A streamed page is done once the value pass has issued its last token. At a page-end slot, slot
  // 128k less VALUE_LAG also lies in the page before, so done_target holds for both kinds of slot.
  assign done_target = FILL_PAGE0 | {2'b00, value_token[7] ^ page_base};
  assign page_done = streamed & ((issue_slot & slot_value & ((value_token[6:0] == 7'h7F) | slot_last))
                                 | (issue_page_end & (value_ahead == AHEAD_FULL - 1'b1)));

  // Up-projection
  assign issue_upproj = running & (head_state == HEAD_UPPROJ) & grid_ready & loaded[wuv_target] & out_empty;

  // Ring sums: the first N of a head are logits, the next 64 outputs
  assign softmax_logit_valid = running & ring_valid & route_logit;
  assign softmax_logit = ring_data;
  assign out_sum_valid = running & ring_valid & route_output;
  assign out_sum = ring_data;
  assign query_end = softmax_logit_valid & (ring_count == {1'b0, last_token});
  assign output_end = out_sum_valid & (ring_count == last_sum);
  assign end_step = running & out_head_sent & (heads_sent == last_head);

  // Figures
  assign wait_fill = running & (((head_state == HEAD_START) & !head_ready) | frozen | ((head_state == HEAD_UPPROJ) & !loaded[wuv_target]));
  assign logit_cycle = running & (head_state == HEAD_SLOTS) & (slot != 15'd0) & slot_logit & !frozen;

  // Buffer masks
  always_comb begin
    claim_mask = '0;
    loaded_mask = '0;
    release_mask = '0;
    unload_mask = '0;
    if (claim_valid) begin
      claim_mask[claim_target] = 1'b1;
    end
    if (loaded_valid) begin
      loaded_mask[loaded_target] = 1'b1;
    end
    if (query_end) begin
      release_mask[query_target] = 1'b1;
      unload_mask[query_target] = 1'b1;
    end
    if (output_end) begin
      release_mask[wuv_target] = 1'b1;
      unload_mask[wuv_target] = 1'b1;
    end
    if (page_done) begin
      unload_mask[done_target] = 1'b1;
    end
    for (int b = 0; b < 2; b++) begin
      if (page_release[b] == 6'd1) begin
        release_mask[b] = 1'b1;
      end
    end
  end

  assign buffer_free = ~held;
  assign fill_run = running;
  assign fill_drain = phase == PHASE_ERROR;
  assign fill_last_token = last_token;
  assign fill_last_head = last_head;
  assign step_active = (phase == PHASE_WAKE) | running;

  // Clocks stay on through a step and until the shards, the output unit and the tail are quiet
  assign units_on = start_step | step_active | (tail != 4'd0) | busy_any | !out_empty;

  // Step phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      wake <= 2'd0;
      tail <= 4'd0;
      order_error <= 1'b0;
      error_count <= 2'b00;
      busy_any <= 1'b0;
      shard_clk_en <= 8'd0;
      unit_clk_en <= 3'd0;
    end else begin
      order_error <= abort;
      busy_any <= |shard_busy;
      shard_clk_en <= {8{units_on}};
      unit_clk_en <= {units_on, units_on, units_on | (phase == PHASE_ERROR)};
      if (tail != 4'd0) begin
        tail <= tail - 4'd1;
      end
      if (abort) begin
        phase <= PHASE_ERROR;
        error_count <= {error_count[0], ~error_count[1]};
        tail <= TAIL_CYCLES;
      end else if (start_step) begin
        phase <= PHASE_WAKE;
        wake <= WAKE_LAST;
      end else if (clear_error) begin
        phase <= PHASE_IDLE;
        error_count <= {error_count[0], ~error_count[1]};
        tail <= TAIL_CYCLES;
      end else if (end_step) begin
        phase <= PHASE_IDLE;
        tail <= TAIL_CYCLES;
      end else if (phase == PHASE_WAKE) begin
        wake <= wake - 2'd1;
        if (wake == 2'd0) begin
          phase <= PHASE_RUN;
        end
      end
    end

    // Step shape, taken from the STEP command
    if (start_step) begin
      last_token <= cmd_word[13:0];
      last_head <= cmd_word[21:14];
      last_slot_before <= {1'b0, cmd_word[13:0]} + LAG - 15'd1;
      last_sum <= {1'b0, cmd_word[13:0]} + 15'd64;
      streamed <= cmd_word[13:8] != 6'd0;
    end
  end

  // Heads, slots and commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_state <= HEAD_START;
      head <= 8'd0;
      page_base <= 1'b0;
      heads_sent <= 8'd0;
      slot <= 15'd0;
      slot_logit <= 1'b0;
      slot_value <= 1'b0;
      slot_last <= 1'b0;
      page_start <= 1'b0;
      value_ahead <= '0;
      grid <= '0;
      ring_count <= 15'd0;
      route_logit <= 1'b0;
      route_output <= 1'b0;
      shard_cmd_valid <= 1'b0;
      softmax_head_start <= 1'b0;
      out_flush <= 1'b0;
    end else begin
      shard_cmd_valid <= 1'b0;
      softmax_head_start <= 1'b0;
      out_flush <= 1'b0;
      if (grid != '0) begin
        grid <= grid - 1'b1;
      end

      // Head start
      if (issue_head) begin
        head_state <= HEAD_SLOTS;
        slot <= 15'd0;
        slot_logit <= 1'b1;
        slot_value <= 1'b0;
        slot_last <= 1'b0;
        page_start <= 1'b0;
        value_ahead <= '0;
        grid <= GRID_LAST;
        ring_count <= 15'd0;
        route_logit <= 1'b1;
        route_output <= 1'b0;
        shard_cmd_valid <= 1'b1;
        cmd_op_q <= CMD_HEAD[2:0];
        cmd_arg_q <= {13'd0, head[0], head[0]};
        softmax_head_start <= 1'b1;
      end

      // Slot grid; a slot with neither pass issues nothing but still takes its cycles
      if (issue_slot) begin
        slot <= slot + 15'd1;
        slot_logit <= slot_logit & (slot != {1'b0, last_token});
        slot_value <= slot_value | (slot == LAG - 15'd1);
        if (value_ahead != '0) begin
          value_ahead <= value_ahead - 1'b1;
          slot_value <= value_ahead == AHEAD_BITS'(1);
        end
        slot_last <= slot == last_slot_before;
        page_start <= slot_logit & (slot != {1'b0, last_token}) & (slot[6:0] == 7'h7F);
        grid <= GRID_LAST;
        shard_cmd_valid <= slot_logit | slot_value;
        cmd_op_q <= slot_op;
        cmd_arg_q <= slot ^ {7'd0, token_base};
        if (slot_last) begin
          head_state <= HEAD_UPPROJ;
        end
      end

      // Slot 128k + value_ahead carries value token 128k + value_ahead - VALUE_LAG
      if (issue_page_end) begin
        value_ahead <= value_ahead + 1'b1;
        slot_value <= 1'b0;
        grid <= GRID_LAST;
        shard_cmd_valid <= 1'b1;
        cmd_op_q <= CMD_SLOT_V[2:0];
        cmd_arg_q <= {slot[14:AHEAD_BITS], value_ahead} ^ {7'd0, token_base};
      end

      if (issue_upproj) begin
        head_state <= HEAD_FINISH;
        grid <= GRID_LAST;
        shard_cmd_valid <= 1'b1;
        cmd_op_q <= CMD_UPPROJ[2:0];
        cmd_arg_q <= {13'd0, head[0], 1'b0};
      end

      // Ring sums of the current head
      if (softmax_logit_valid | out_sum_valid) begin
        ring_count <= ring_count + 15'd1;
      end
      if (query_end) begin
        route_logit <= 1'b0;
        route_output <= 1'b1;
      end
      if (output_end) begin
        route_output <= 1'b0;
        head_state <= HEAD_START;
        head <= head + 8'd1;
        page_base <= page_base ^ (streamed & !last_token[7]);
        if (head == last_head) begin
          head_state <= HEAD_LAST;
        end
      end

      if (out_head_sent) begin
        heads_sent <= heads_sent + 8'd1;
      end

      // A new step starts from head 0; an abort ends every pass in the shards
      if (start_step) begin
        head_state <= HEAD_START;
        head <= 8'd0;
        page_base <= 1'b0;
        heads_sent <= 8'd0;
        grid <= '0;
        route_logit <= 1'b0;
        route_output <= 1'b0;
      end
      if (abort) begin
        head_state <= HEAD_START;
        route_logit <= 1'b0;
        route_output <= 1'b0;
        shard_cmd_valid <= 1'b1;
        cmd_op_q <= CMD_ABORT[2:0];
        cmd_arg_q <= 15'd0;
        softmax_head_start <= 1'b1;
        out_flush <= 1'b1;
      end
    end
  end

  // Fill buffers: held from the first beat until the last reader is done, loaded after the last beat.
  // Resident pages stay held until the step ends.
  always_ff @(posedge clk) begin
    if (!rst_n || start_step || abort || end_step) begin
      held <= 6'd0;
      loaded <= 6'd0;
      page_release[0] <= 6'd0;
      page_release[1] <= 6'd0;
    end else begin
      held <= (held | claim_mask) & ~release_mask;
      loaded <= (loaded | loaded_mask) & ~unload_mask;
      for (int b = 0; b < 2; b++) begin
        if (page_release[b] != 6'd0) begin
          page_release[b] <= page_release[b] - 6'd1;
        end
      end
      if (page_done) begin
        page_release[done_target[0]] <= PAGE_RELEASE_CYCLES;
      end
    end
  end

  // Performance counters: counted during a step, published one cycle after it ends. Events are
  // registered first, and each counter carries into its upper half from a flag that says the lower
  // half is all ones, so no carry chain is longer than 16 bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logit_event <= 1'b0;
      logit_cycle_event <= 1'b0;
      wait_event <= 1'b0;
      publish <= 1'b0;
      step_done <= 1'b0;
      step_count <= 32'd0;
      step_count_full <= 1'b0;
      perf_logits <= 32'd0;
      perf_logit_cycles <= 32'd0;
      perf_fill_wait <= 32'd0;
      perf_head_cycles <= 32'd0;
    end else begin
      logit_event <= softmax_logit_valid;
      logit_cycle_event <= logit_cycle;
      wait_event <= wait_fill;
      publish <= end_step;
      step_done <= publish;
      if (publish) begin
        step_count[15:0] <= step_count[15:0] + 16'd1;
        step_count_full <= step_count[15:0] == 16'hFFFE;
        if (step_count_full) begin
          step_count[31:16] <= step_count[31:16] + 16'd1;
        end
        perf_logits <= count_logits;
        perf_logit_cycles <= count_logit_cycles;
        perf_fill_wait <= count_fill_wait;
        perf_head_cycles <= count_head_cycles;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_step) begin
      count_logits <= 32'd0;
      count_logit_cycles <= 32'd0;
      count_fill_wait <= 32'd0;
      count_head_cycles <= 32'd0;
      logits_full <= 1'b0;
      logit_cycles_full <= 1'b0;
      fill_wait_full <= 1'b0;
      head_cycles_full <= 1'b0;
    end else begin
      if (logit_event) begin
        count_logits[15:0] <= count_logits[15:0] + 16'd1;
        logits_full <= count_logits[15:0] == 16'hFFFE;
        if (logits_full) begin
          count_logits[31:16] <= count_logits[31:16] + 16'd1;
        end
      end
      if (logit_cycle_event) begin
        count_logit_cycles[15:0] <= count_logit_cycles[15:0] + 16'd1;
        logit_cycles_full <= count_logit_cycles[15:0] == 16'hFFFE;
        if (logit_cycles_full) begin
          count_logit_cycles[31:16] <= count_logit_cycles[31:16] + 16'd1;
        end
      end
      if (wait_event) begin
        count_fill_wait[15:0] <= count_fill_wait[15:0] + 16'd1;
        fill_wait_full <= count_fill_wait[15:0] == 16'hFFFE;
        if (fill_wait_full) begin
          count_fill_wait[31:16] <= count_fill_wait[31:16] + 16'd1;
        end
      end
      if (step_active) begin
        count_head_cycles[15:0] <= count_head_cycles[15:0] + 16'd1;
        head_cycles_full <= count_head_cycles[15:0] == 16'hFFFE;
        if (head_cycles_full) begin
          count_head_cycles[31:16] <= count_head_cycles[31:16] + 16'd1;
        end
      end
    end
  end

  // Value pass lag check.
  // The value slot of token t leaves this register VALUE_LAG slots after the logit slot of t, and
  // reaches the shards one cycle after the probability broadcast register. The shard needs t's word
  // (p', dither) queued by then, so the word must have left the broadcast register no later than the
  // cycle in which the command leaves here. With the present units it leaves 54 cycles after the logit
  // slot: 2 to the shards' command register, 17 in shard 0 up to its ring output, 14 for seven hops,
  // 1 in the spine register, 19 in the softmax and 1 in the broadcast register. VALUE_LAG * SLOT_CYCLES
  // is 60, and a freeze only adds to it. The assertion catches any later change of these latencies.
  assign value_issued = shard_cmd_valid & ((shard_cmd_op == CMD_SLOT_V) | (shard_cmd_op == CMD_SLOT_LV));

  always_ff @(posedge clk) begin
    if (!rst_n || softmax_head_start) begin
      probs_seen <= 15'd0;
    end else if (prob_seen) begin
      probs_seen <= probs_seen + 15'd1;
    end
  end

`ifndef SYNTHESIS
  // The check starts with the first reset, and a scan shift edge turns it off until the next one,
  // since shift leaves the state arbitrary.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      checks_on <= 1'b0;
    else if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !scan_en && value_issued) begin
      assert ((probs_seen + {14'd0, prob_seen}) > ((shard_cmd_arg[14:0] ^ {7'd0, token_base}) - LAG))
        else $error("value slot for token %0d issued before its probability word",
                    (shard_cmd_arg[14:0] ^ {7'd0, token_base}) - LAG);
    end
  end
`endif

endmodule
