`timescale 1ns / 1ps

// Thrift-LDE shard testbench: one shard alone at its ports, against its partials in tests/cases/shard
module lde_shard_tb;
  import lde_pkg::*;

  localparam int FILL_DEPTH = 1024;
  localparam int PROB_DEPTH = 1024;
  localparam int PARTIAL_DEPTH = 1024;
  localparam int EDGE_DEPTH = 16384;
  localparam int MAX_ERRORS = 20;

  // Shard timing at the ports, counted in clock edges from the edge that takes the command (the
  // interface, shard timing)
  localparam int LOGIT_LATENCY = 22;
  localparam int OUTPUT_LATENCY = 36;
  localparam int DRAIN_LATENCY = 55;
  localparam int PARTIAL_WAITING = 8;

  localparam int OUTPUTS = 64;
  localparam int RESET_EDGES = 8;
  localparam int QUERY_BEATS = 2;
  localparam int WUV_BEATS = 2 * OUTPUTS;

  // Ring input held back in the ring run, as partials behind, for runs of tokens; 3 and more keep
  // four or more partials waiting, and 7 all eight
  localparam int HOLD_PATTERN = 8;
  localparam int HOLD_BEHIND [HOLD_PATTERN] = '{0, 3, 7, 1, 5, 0, 7, 4};
  localparam int HOLD_RUN = 12;

  // Shard ports
  logic         clk;
  logic         rst_n;
  logic         ring_first;
  logic         fill_valid;
  logic [2:0]   fill_target;
  logic [7:0]   fill_addr;
  logic [255:0] fill_data;
  logic         cmd_valid;
  logic [3:0]   cmd_op;
  logic [15:0]  cmd_arg;
  logic         prob_valid;
  logic [15:0]  prob_p;
  logic [15:0]  prob_r;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         busy;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  lde_shard dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_first(ring_first),
    .fill_valid(fill_valid),
    .fill_target(fill_target),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_arg(cmd_arg),
    .prob_valid(prob_valid),
    .prob_p(prob_p),
    .prob_r(prob_r),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .busy(busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings; the clock waits for its period
  string test_name;
  int seed;
  real period_ns = 0.0;
  real high_ns = 0.0;
  bit ring_mode;
  int error_count;

  // Case
  logic [267:0] fill_mem [FILL_DEPTH];
  logic [31:0] prob_mem [PROB_DEPTH];
  logic [31:0] partial_mem [PARTIAL_DEPTH];
  logic [31:0] meta_mem [6];
  int tokens;
  int heads;
  int shard;
  int fill_beats;
  int head_partials;

  // Schedule: what the bench presents for each clock edge, -1 for nothing
  int fill_at [EDGE_DEPTH];
  int prob_at [EDGE_DEPTH];
  int cmd_at [EDGE_DEPTH];
  logic [3:0] cmd_op_at [EDGE_DEPTH];
  logic [15:0] cmd_arg_at [EDGE_DEPTH];
  int ring_at [EDGE_DEPTH];
  bit idle_edge [EDGE_DEPTH];
  logic [31:0] ring_data [PARTIAL_DEPTH];

  // Expected sums in order: the edge at which each partial is ready and the edge that sends its sum
  int ready_edge [PARTIAL_DEPTH];
  int expect_edge [PARTIAL_DEPTH];
  logic [31:0] expect_data [PARTIAL_DEPTH];
  int expect_count;
  int expect_index;
  int last_edge;
  int waiting_most;

  // Monitor
  int edge_count = 0;
  bit data_known;
  logic [31:0] data_seen;
  int busy_index;

  function automatic void report_error(input string message);
    error_count++;
    $display("ERROR [%s] %0.3f ns, edge %0d: %s", test_name, $realtime, edge_count, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [31:0] sat32(input logic [31:0] a, input logic [31:0] b);
    longint total;
    total = longint'(signed'(a)) + longint'(signed'(b));
    if (total > 64'sh7FFF_FFFF)
      return 32'h7FFF_FFFF;
    if (total < -64'sh8000_0000)
      return 32'h8000_0000;
    return total[31:0];
  endfunction

  // Clock

  initial begin : clock
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial begin : watchdog
    wait (period_ns > 0.0);
    #(20000.0 * period_ns);
    report_error("watchdog: run still going after 20000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

  // Case files

  task automatic load_case();
    for (int i = 0; i < 6; i++)
      meta_mem[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < FILL_DEPTH; i++)
      fill_mem[i] = '1;
    $readmemh("tests/cases/shard/meta.hex", meta_mem);
    $readmemh("tests/cases/shard/fill.hex", fill_mem);
    $readmemh("tests/cases/shard/prob.hex", prob_mem);
    $readmemh("tests/cases/shard/partial.hex", partial_mem);
    tokens = int'(meta_mem[0]);
    heads = int'(meta_mem[1]);
    shard = int'(meta_mem[2]);
    fill_beats = int'(meta_mem[3]);
    head_partials = tokens + OUTPUTS;
    if (meta_mem[5] === 32'hFFFF_FFFF || tokens < VALUE_LAG || tokens > 256 || heads < 2 || fill_beats > FILL_DEPTH
        || int'(meta_mem[4]) != heads * tokens || int'(meta_mem[5]) != heads * head_partials
        || fill_beats != heads * (QUERY_BEATS + WUV_BEATS) + 2 * tokens || fill_mem[fill_beats - 1] === '1) begin
      $display("ERROR [%s] tests/cases/shard is missing or does not match its meta.hex", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("[%s] shard %0d's share of %0d heads of %0d tokens: %0d fill beats, %0d partials", test_name, shard,
             heads, tokens, fill_beats, heads * head_partials);
  endtask

  // Schedule

  function automatic int random_gap(input int shortest, input int spread);
    return shortest + (($urandom_range(3, 0) == 0) ? $urandom_range(spread, 1) : 0);
  endfunction

  // Fill beats from 'first' on, two edges apart or more, starting at edge 'start'; returns the edge
  // after the last
  function automatic int schedule_fill(input int first, input int count, input int start);
    int at;
    at = start;
    for (int beat = first; beat < first + count; beat++) begin
      fill_at[at] = beat;
      at += ($urandom_range(2, 0) == 0) ? $urandom_range(5, 3) : 2;
    end
    return at;
  endfunction

  function automatic void schedule_command(input int at, input logic [3:0] op, input int argument);
    if (at >= EDGE_DEPTH || cmd_at[at] >= 0)
      $fatal(1, "command schedule at edge %0d", at);
    cmd_at[at] = 1;
    cmd_op_at[at] = op;
    cmd_arg_at[at] = 16'(argument);
  endfunction

  // Partial 'index' is ready at 'ready', and its sum leaves at 'at'
  function automatic void expect_sum(input int index, input int ready, input int at, input logic [31:0] data);
    int waiting;
    ready_edge[index] = ready;
    expect_edge[index] = at;
    expect_data[index] = data;
    waiting = 0;
    for (int earlier = 0; earlier <= index; earlier++)
      if (ready_edge[earlier] <= ready && expect_edge[earlier] > ready)
        waiting++;
    if (waiting > PARTIAL_WAITING)
      $fatal(1, "%0d partials waiting at edge %0d", waiting, ready);
    if (waiting > waiting_most)
      waiting_most = waiting;
  endfunction

  // The spine's order for one head: HEAD, a slot command per slot (logit token c below N, value token
  // c - VALUE_LAG from VALUE_LAG on), UPPROJ at least a slot after the last. Slots are sometimes held
  // longer, as at a page freeze, and the weight word of each token comes between its logit slot and
  // the edge before its value slot.
  function automatic int schedule_head(input int head, input int start);
    int at;
    int slot_edge [512];
    int previous;
    int word;
    int upproj;
    int first_output;
    int base;
    int ready [PARTIAL_DEPTH];
    int send;
    int behind;
    at = start;
    schedule_command(at, CMD_HEAD, {head[0], head[0]});
    for (int slot = 0; slot < tokens + VALUE_LAG; slot++) begin
      at += random_gap(SLOT_CYCLES, 2 * SLOT_CYCLES);
      slot_edge[slot] = at;
      if (slot < VALUE_LAG)
        schedule_command(at, CMD_SLOT_L, slot);
      else if (slot < tokens)
        schedule_command(at, CMD_SLOT_LV, slot);
      else
        schedule_command(at, CMD_SLOT_V, slot);
    end
    // UPPROJ one slot after the last slot in head 0, where the value updates still drain, and four
    // slots after it in head 1, where the output timing starts from UPPROJ
    case (head)
      0: upproj = at + SLOT_CYCLES;
      1: upproj = at + 4 * SLOT_CYCLES;
      default: upproj = at + random_gap(SLOT_CYCLES, 4 * SLOT_CYCLES);
    endcase
    first_output = (upproj + OUTPUT_LATENCY > at + DRAIN_LATENCY) ? upproj + OUTPUT_LATENCY : at + DRAIN_LATENCY;
    schedule_command(upproj, CMD_UPPROJ, {head[0], 1'b0});

    // Weight words, in token order and at most one an edge
    previous = start;
    for (int token = 0; token < tokens; token++) begin
      case ($urandom_range(3, 0))
        0: word = slot_edge[token] + 1;
        1: word = slot_edge[token + VALUE_LAG] - 1;
        default: word = $urandom_range(slot_edge[token + VALUE_LAG] - 1, slot_edge[token] + 1);
      endcase
      if (word <= previous)
        word = previous + 1;
      if (word >= slot_edge[token + VALUE_LAG])
        $fatal(1, "weight word of token %0d at edge %0d, value slot at %0d", token, word, slot_edge[token + VALUE_LAG]);
      prob_at[word] = head * tokens + token;
      previous = word;
    end

    // Sums: with ring_first each partial leaves when it is ready. Otherwise the bench sends the ring
    // sum of a partial one edge after a later partial is ready, up to seven partials later for runs of
    // tokens, and the sum leaves an edge after it was taken.
    base = head * head_partials;
    for (int index = 0; index < head_partials; index++) begin
      if (index < tokens)
        ready[index] = slot_edge[index] + LOGIT_LATENCY;
      else
        ready[index] = first_output + SLOT_CYCLES * (index - tokens);
    end
    previous = start;
    for (int index = 0; index < head_partials; index++) begin
      if (!ring_mode) begin
        expect_sum(base + index, ready[index], ready[index], partial_mem[base + index]);
        continue;
      end
      behind = HOLD_BEHIND[(index / HOLD_RUN + head) % HOLD_PATTERN];
      send = ready[(index + behind < head_partials) ? index + behind : head_partials - 1] + 1;
      if (behind < PARTIAL_WAITING - 1 && $urandom_range(3, 0) == 0)
        send += $urandom_range(SLOT_CYCLES - 1, 1);
      if (send <= previous)
        send = previous + 1;
      ring_at[send] = base + index;
      case ($urandom_range(7, 0))
        0: ring_data[base + index] = 32'h7FFF_FFF0 + $urandom_range(15, 0);
        1: ring_data[base + index] = 32'h8000_0000 + $urandom_range(15, 0);
        default: ring_data[base + index] = 32'(signed'($urandom_range(2000000, 0)) - 1000000);
      endcase
      expect_sum(base + index, ready[index], send + 1, sat32(ring_data[base + index], partial_mem[base + index]));
      previous = send;
    end
    return expect_edge[base + head_partials - 1];
  endfunction

  task automatic schedule_run();
    int at;
    int head_end;
    for (int i = 0; i < EDGE_DEPTH; i++) begin
      fill_at[i] = -1;
      prob_at[i] = -1;
      cmd_at[i] = -1;
      ring_at[i] = -1;
      idle_edge[i] = 1'b0;
    end

    // Head 0's query, W_UV slice and pages before it starts, each later head's query and W_UV slice
    // while the head before it runs
    at = schedule_fill(0, QUERY_BEATS + WUV_BEATS + 2 * tokens, RESET_EDGES + 4);
    head_end = RESET_EDGES;
    for (int head = 0; head < heads; head++) begin
      at += random_gap(2, 20);
      for (int idle = head_end + 1; idle <= at; idle++)
        idle_edge[idle] = 1'b1;
      if (head + 1 < heads)
        void'(schedule_fill(2 * tokens + (head + 1) * (QUERY_BEATS + WUV_BEATS), QUERY_BEATS + WUV_BEATS, at + 20));
      head_end = schedule_head(head, at);
      at = head_end;
    end
    expect_count = heads * head_partials;
    last_edge = at;
    for (int idle = last_edge + 1; idle < EDGE_DEPTH; idle++)
      idle_edge[idle] = 1'b1;
    if (last_edge + 40 >= EDGE_DEPTH)
      $fatal(1, "schedule longer than %0d edges", EDGE_DEPTH);
  endtask

  // Drive: inputs change after the falling edge, and an idle input carries random data

  always @(negedge clk) begin : drive
    int next;
    next = edge_count + 1;
    if (next < EDGE_DEPTH && fill_at[next] >= 0) begin
      fill_valid = 1'b1;
      fill_target = fill_mem[fill_at[next]][266:264];
      fill_addr = fill_mem[fill_at[next]][263:256];
      fill_data = fill_mem[fill_at[next]][255:0];
    end else begin
      fill_valid = 1'b0;
      fill_target = 3'($urandom());
      fill_addr = 8'($urandom());
      for (int word = 0; word < 8; word++)
        fill_data[32 * word +: 32] = $urandom();
    end
    if (next < EDGE_DEPTH && cmd_at[next] >= 0) begin
      cmd_valid = 1'b1;
      cmd_op = cmd_op_at[next];
      cmd_arg = cmd_arg_at[next];
    end else begin
      cmd_valid = 1'b0;
      cmd_op = 4'($urandom());
      cmd_arg = 16'($urandom());
    end
    if (next < EDGE_DEPTH && prob_at[next] >= 0) begin
      prob_valid = 1'b1;
      {prob_p, prob_r} = prob_mem[prob_at[next]];
    end else begin
      prob_valid = 1'b0;
      {prob_p, prob_r} = $urandom();
    end
    if (next < EDGE_DEPTH && ring_at[next] >= 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_data[ring_at[next]];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = $urandom();
    end
  end

  // Monitor: the outputs of each rising edge, read just after it

  always @(posedge clk) begin : monitor
    bit working;
    edge_count++;
    #0.001;
    if (!rst_n) begin
      if (ring_out_valid !== 1'b0 || busy !== 1'b0)
        report_error($sformatf("ring_out_valid %b, busy %b in reset", ring_out_valid, busy));
    end else begin
      if (ring_out_valid === 1'b1) begin
        if (expect_index >= expect_count)
          report_error($sformatf("sum %h after the last expected one", ring_out_data));
        else begin
          if (edge_count != expect_edge[expect_index])
            report_error($sformatf("sum %0d (head %0d, %s %0d) at edge %0d, expected at %0d", expect_index,
                                   expect_index / head_partials,
                                   expect_index % head_partials < tokens ? "logit" : "output",
                                   expect_index % head_partials < tokens ? expect_index % head_partials :
                                   expect_index % head_partials - tokens, edge_count, expect_edge[expect_index]));
          if (ring_out_data !== expect_data[expect_index])
            report_error($sformatf("sum %0d: expected %h, got %h", expect_index, expect_data[expect_index],
                                   ring_out_data));
          expect_index++;
        end
        data_seen = ring_out_data;
        data_known = 1'b1;
      end else if (ring_out_valid !== 1'b0)
        report_error($sformatf("ring_out_valid is %b", ring_out_valid));
      else if (data_known && ring_out_data !== data_seen)
        report_error($sformatf("ring_out_data changed from %h to %h without ring_out_valid", data_seen, ring_out_data));
      else if (expect_index < expect_count && edge_count == expect_edge[expect_index] + 1)
        report_error($sformatf("sum %0d expected at edge %0d did not come", expect_index, expect_edge[expect_index]));

      // Busy while a partial waits in the ring stop, and low between heads. Between a command and its
      // partial busy may drop for a cycle when no slot runs, so that stretch is not judged.
      while (busy_index < expect_count && expect_edge[busy_index] < edge_count)
        busy_index++;
      working = 1'b0;
      for (int index = busy_index; index < expect_count && ready_edge[index] <= edge_count; index++)
        working = 1'b1;
      if (working && busy !== 1'b1)
        report_error("busy low while a partial waits for its ring sum");
      if (idle_edge[edge_count] && busy !== 1'b0)
        report_error("busy high between heads");
    end
  end

  // Run

  initial begin : main
    error_count = 0;
    data_known = 1'b0;
    expect_index = 0;
    expect_count = 0;
    waiting_most = 0;
    busy_index = 0;

    rst_n = 1'b0;
    ring_first = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    fill_valid = 1'b0;
    fill_target = 3'h0;
    fill_addr = 8'h0;
    fill_data = 256'h0;
    cmd_valid = 1'b0;
    cmd_op = 4'h0;
    cmd_arg = 16'h0;
    prob_valid = 1'b0;
    prob_p = 16'h0;
    prob_r = 16'h0;
    ring_in_valid = 1'b0;
    ring_in_data = 32'h0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "first";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case (test_name)
      "first": ring_mode = 1'b0;
      "ring": ring_mode = 1'b1;
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    ring_first = !ring_mode;

    load_case();
    schedule_run();
    $display("[%s] seed %0d, ring_first %0d, last sum at edge %0d", test_name, seed, ring_first, last_edge);

    begin
      real requested;
      if (!$value$plusargs("period_ns=%f", requested))
        requested = 0.943;
      high_ns = $floor(requested * 500.0 + 0.5) / 1000.0;
      period_ns = requested;
    end

    // Reset
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    wait (edge_count >= last_edge + 20);
    @(negedge clk);
    if (expect_index != expect_count)
      report_error($sformatf("%0d of %0d sums arrived", expect_index, expect_count));
    $display("[%s] %0d sums checked, at most %0d partials waiting", test_name, expect_index, waiting_most);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
