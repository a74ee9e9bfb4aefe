// Shard sequencer. Each slot command reads the four rows of its logit token and of its value
// token, one row every SLOT_CYCLES/4 cycles, as operand b of the dot array and as latents for the
// value array, and with 8 lanes every row is used as two halves on consecutive cycles.
// UPPROJ lets the value updates drain, has the accumulators requantized and then reads the W_UV
// slice as 64 outputs of four rows, with cq as operand a.
module lde_shard_ctrl
  import lde_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  // Scan shift enable, read only by the simulation checks
  input  logic                       scan_en,

  input  logic                       cmd_valid,
  input  logic [3:0]                 cmd_op,
  input  logic [7:0]                 cmd_arg,

  output logic                       query_select_valid,
  output logic                       query_select_half,
  input  logic [511:0]               query,

  output logic                       dot_read_valid,
  output logic [2:0]                 dot_read_sram,
  output logic [7:0]                 dot_read_row,
  output logic [2:0]                 dot_read_tag,
  input  logic                       dot_row_valid,
  input  logic [127:0]               dot_row,
  input  logic [2:0]                 dot_row_tag,

  output logic                       value_read_valid,
  output logic [1:0]                 value_read_sram,
  output logic [7:0]                 value_read_row,
  output logic [1:0]                 value_read_tag,
  input  logic                       value_row_valid,
  input  logic [127:0]               value_row,
  input  logic [1:0]                 value_row_tag,

  output logic                       dot_valid,
  output logic                       dot_first,
  output logic                       dot_last,
  output logic                       dot_output_mode,
  output logic [LANES*8-1:0]         dot_a,
  output logic [LANES*8-1:0]         dot_b,
  input  logic                       dot_result_valid,

  output logic                       update_valid,
  output logic [$clog2(GROUPS)-1:0]  update_group,
  output logic                       update_last,
  output logic [LANES*8-1:0]         update_latent,
  input  logic                       pair_available,
  output logic                       requant_req,
  input  logic                       requant_done,
  input  logic [511:0]               cq,

  output logic                       flush,
  input  logic                       ring_pending,
  output logic                       busy
);

  localparam int SUBROWS = 16 / LANES;
  localparam int CYCLE_WIDTH = $clog2(SLOT_CYCLES);
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int LANE_BITS = LANES * 8;
  localparam logic [CYCLE_WIDTH-1:0] LAST_CYCLE = CYCLE_WIDTH'(SLOT_CYCLES - 1);
  localparam logic [CYCLE_WIDTH+5:0] LAST_UP_COUNT = '1;

  typedef enum logic [1:0] {
    UP_IDLE,
    UP_DRAIN,
    UP_REQUANT,
    UP_RUN
  } up_state_t;

  logic       command_valid;
  logic [3:0] command_op;
  logic [7:0] command_arg;
  logic       head_command;
  logic       logit_command;
  logic       value_command;
  logic       slot_command;
  logic       upproj_command;
  logic       abort_command;
  logic       stop;
  logic [7:0] command_value_token;

  logic [CYCLE_WIDTH-1:0] slot_cycle;
  logic                   slot_logit;
  logic                   slot_value;
  logic [7:0]             logit_token;
  logic [7:0]             value_token;
  logic                   row_turn;

  up_state_t              up_state;
  logic                   up_slice;
  logic [CYCLE_WIDTH+5:0] up_count;
  logic [5:0]             up_output;
  logic [CYCLE_WIDTH-1:0] up_cycle;
  logic                   up_run;
  logic                   up_row_turn;
  logic                   up_restart;
  logic                   drain_done;
  logic                   value_idle;

  logic       issue_logit;
  logic       issue_value;
  logic       issue_wuv;
  logic       issue_dot;
  logic [1:0] issue_row;
  logic [7:0] issue_logit_token;
  logic [7:0] issue_value_token;

  logic [3:0] dot_reads;
  logic [3:0] value_reads;
  logic [3:0] results;

  logic                   dot_second;
  logic                   dot_emit;
  logic [GROUP_WIDTH-1:0] dot_group;
  logic                   dot_group_last;
  logic [LANE_BITS-1:0]   dot_row_lanes;
  logic [511:0]           dot_a_source;

  logic                   value_second;
  logic                   value_emit;
  logic [GROUP_WIDTH-1:0] value_group;
  logic [LANE_BITS-1:0]   value_row_lanes;

  // Command input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      command_valid <= 1'b0;
    else
      command_valid <= cmd_valid;
  end

  // Loaded on every cycle and read only with command_valid, so that no clock gate takes its
  // enable straight from the cmd_valid port
  always_ff @(posedge clk) begin
    command_op <= cmd_op;
    command_arg <= cmd_arg;
  end

  // Decode
  assign head_command = command_valid && command_op == CMD_HEAD;
  assign logit_command = command_valid && (command_op == CMD_SLOT_L || command_op == CMD_SLOT_LV);
  assign value_command = command_valid && (command_op == CMD_SLOT_V || command_op == CMD_SLOT_LV);
  assign slot_command = logit_command || value_command;
  assign upproj_command = command_valid && command_op == CMD_UPPROJ;
  assign abort_command = command_valid && command_op == CMD_ABORT;

  // Nothing new enters the pipelines from the ABORT command until the flush has passed
  assign stop = abort_command || flush;

  assign query_select_valid = head_command;
  assign query_select_half = command_arg[0];

  // Only the low 8 bits of a token select a page buffer, an SRAM and a row
  assign command_value_token = command_arg - 8'(VALUE_LAG);

  // Slot sequencer
  // Row 0 is issued from the command register and rows 1 to 3 from the state.
  assign row_turn = SUBROWS == 1 || !slot_cycle[0];

  always_ff @(posedge clk) begin
    if (!rst_n || abort_command) begin
      slot_cycle <= '0;
      slot_logit <= 1'b0;
      slot_value <= 1'b0;
    end else if (slot_command) begin
      slot_cycle <= CYCLE_WIDTH'(1);
      slot_logit <= logit_command;
      slot_value <= value_command;
    end else if (slot_logit || slot_value) begin
      slot_cycle <= slot_cycle + 1'b1;
      slot_logit <= slot_logit && slot_cycle != LAST_CYCLE;
      slot_value <= slot_value && slot_cycle != LAST_CYCLE;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_command) begin
      logit_token <= command_arg;
      value_token <= command_value_token;
    end
  end

  // Up-projection
  assign up_run = up_state == UP_RUN;
  assign up_output = up_count[CYCLE_WIDTH +: 6];
  assign up_cycle = up_count[CYCLE_WIDTH-1:0];
  assign up_row_turn = SUBROWS == 1 || !up_cycle[0];
  assign value_idle = !slot_logit && !slot_value && value_reads == 4'd0 && !value_second && !update_valid;
  assign up_restart = abort_command || slot_command || upproj_command;
  assign drain_done = up_state == UP_DRAIN && value_idle && !up_restart;

  always_ff @(posedge clk) begin
    if (!rst_n || abort_command || slot_command)
      up_state <= UP_IDLE;
    else if (upproj_command)
      up_state <= UP_DRAIN;
    else if (drain_done)
      up_state <= UP_REQUANT;
    else if (up_state == UP_REQUANT && requant_done)
      up_state <= UP_RUN;
    else if (up_run && up_count == LAST_UP_COUNT)
      up_state <= UP_IDLE;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || drain_done)
      up_count <= '0;
    else if (up_run)
      up_count <= up_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      up_slice <= 1'b0;
    else if (upproj_command)
      up_slice <= command_arg[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      requant_req <= 1'b0;
    else
      requant_req <= drain_done;
  end

  // Row requests
  always_comb begin
    if (slot_command) begin
      issue_row = 2'd0;
      issue_logit = logit_command;
      issue_value = value_command;
      issue_wuv = 1'b0;
      issue_logit_token = command_arg;
      issue_value_token = command_value_token;
    end else if (up_run) begin
      issue_row = up_cycle[CYCLE_WIDTH-1 -: 2];
      issue_logit = 1'b0;
      issue_value = 1'b0;
      issue_wuv = up_row_turn && !abort_command;
      issue_logit_token = logit_token;
      issue_value_token = value_token;
    end else begin
      issue_row = slot_cycle[CYCLE_WIDTH-1 -: 2];
      issue_logit = slot_logit && row_turn && !abort_command;
      issue_value = slot_value && row_turn && !abort_command;
      issue_wuv = 1'b0;
      issue_logit_token = logit_token;
      issue_value_token = value_token;
    end
  end

  assign issue_dot = issue_logit || issue_wuv;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_read_valid <= 1'b0;
      value_read_valid <= 1'b0;
    end else begin
      dot_read_valid <= issue_dot;
      value_read_valid <= issue_value;
    end
  end

  // Page buffer (t / 128) mod 2, SRAM t mod 2, row 4 * ((t mod 128) / 2) + g
  always_ff @(posedge clk) begin
    if (issue_dot) begin
      dot_read_sram <= issue_wuv ? {2'b10, up_slice} : {1'b0, issue_logit_token[7], issue_logit_token[0]};
      dot_read_row <= issue_wuv ? {up_output, issue_row} : {issue_logit_token[6:1], issue_row};
      dot_read_tag <= {issue_wuv, issue_row};
    end
  end

  always_ff @(posedge clk) begin
    if (issue_value) begin
      value_read_sram <= {issue_value_token[7], issue_value_token[0]};
      value_read_row <= {issue_value_token[6:1], issue_row};
      value_read_tag <= issue_row;
    end
  end

  // Row halves and group numbers
  if (SUBROWS == 1) begin : g_whole_rows
    assign dot_second = 1'b0;
    assign dot_group = dot_row_tag[1:0];
    assign dot_group_last = dot_row_tag[1:0] == 2'd3;
    assign dot_row_lanes = dot_row;
    assign value_second = 1'b0;
    assign value_group = value_row_tag;
    assign value_row_lanes = value_row;
  end else begin : g_half_rows
    logic dot_half;
    logic value_half;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dot_second <= 1'b0;
        value_second <= 1'b0;
      end else begin
        dot_second <= dot_row_valid && !stop;
        value_second <= value_row_valid && !stop;
      end
    end

    // A new row takes precedence over the second half of the previous one
    assign dot_half = dot_second && !dot_row_valid;
    assign dot_group = {dot_row_tag[1:0], dot_half};
    assign dot_group_last = dot_row_tag[1:0] == 2'd3 && dot_half;
    assign dot_row_lanes = dot_half ? dot_row[127:64] : dot_row[63:0];
    assign value_half = value_second && !value_row_valid;
    assign value_group = {value_row_tag, value_half};
    assign value_row_lanes = value_half ? value_row[127:64] : value_row[63:0];
  end

  // Dot array operands
  assign dot_emit = (dot_row_valid || dot_second) && !stop;
  assign dot_a_source = dot_row_tag[2] ? cq : query;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_valid <= 1'b0;
      dot_first <= 1'b0;
      dot_last <= 1'b0;
      dot_output_mode <= 1'b0;
    end else begin
      dot_valid <= dot_emit;
      dot_first <= dot_emit && dot_group == '0;
      dot_last <= dot_emit && dot_group_last;
      dot_output_mode <= dot_emit && dot_row_tag[2];
    end
  end

  always_ff @(posedge clk) begin
    if (dot_emit) begin
      dot_a <= dot_a_source[LANE_BITS*dot_group +: LANE_BITS];
      dot_b <= dot_row_lanes;
    end
  end

  // Value array updates
  assign value_emit = (value_row_valid || value_second) && !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_group <= '0;
      update_last <= 1'b0;
    end else begin
      update_valid <= value_emit;
      update_group <= value_group;
      update_last <= value_emit && value_group == GROUP_WIDTH'(GROUPS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (value_emit)
      update_latent <= value_row_lanes;
  end

  // Work in flight: rows in the page buffer, results in the dot array
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      dot_reads <= 4'd0;
      value_reads <= 4'd0;
      results <= 4'd0;
    end else begin
      dot_reads <= dot_reads + 4'(dot_read_valid) - 4'(dot_row_valid);
      value_reads <= value_reads + 4'(value_read_valid) - 4'(value_row_valid);
      results <= results + 4'(dot_valid && dot_last) - 4'(dot_result_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      flush <= 1'b0;
    else
      flush <= abort_command;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= slot_command || upproj_command || slot_logit || slot_value || up_state != UP_IDLE
        || dot_reads != 4'd0 || value_reads != 4'd0 || results != 4'd0 || dot_second || value_second
        || update_valid || ring_pending;
  end

`ifndef SYNTHESIS
  // Checks start with the first reset: a gate-level run starts from random register states, and
  // the engine's reset synchronizer reaches this unit only a few cycles later. Scan shift leaves
  // the state arbitrary, so a shift edge turns the checks off until the next reset, which the
  // return to function applies (the integration notes, Test access).
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en)
      checks_on <= 1'b0;
    else if (!rst_n)
      checks_on <= 1'b1;
  end

  // The pair of a value token must be buffered before its first update
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !scan_en)
      assert (!update_valid || pair_available) else $error("lde_shard_ctrl: value update without a pair");
  end
`endif

endmodule
