`timescale 1ns / 1ps

// Thrift-LDE engine testbench: drives the engine at its ports and checks every output beat against tests/cases
module lde_engine_tb;
  import lde_pkg::*;

  localparam int STREAM_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 1024;
  localparam int COMMAND_DEPTH = 16;
  localparam int JOB_DEPTH = 64;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_MISMATCH_LINES = 12;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_CMD = 12'h010;
  localparam logic [11:0] REG_STEP_COUNT = 12'h014;
  localparam logic [11:0] REG_PERF_LOGITS = 12'h018;
  localparam logic [11:0] REG_PERF_LOGIT_CYCLES = 12'h01C;
  localparam logic [11:0] REG_PERF_FILL_WAIT = 12'h020;
  localparam logic [11:0] REG_PERF_HEAD_CYCLES = 12'h024;

  // STATUS bits
  localparam int STEP_ACTIVE = 0;
  localparam int STEP_DONE = 1;
  localparam int ORDER_ERROR = 2;
  localparam int CMD_REFUSED = 3;
  localparam int CORE_RESET = 4;
  localparam int CMD_FULL = 5;
  localparam int ERROR_STATE = 6;

  localparam logic [31:0] IRQ_DONE_EN = 32'h1;
  localparam logic [31:0] IRQ_ERROR_EN = 32'h2;

  // Stream and step sizes
  localparam int VECTOR_BEATS = 16;
  localparam int HEAD_LOAD_BEATS = VECTOR_BEATS + 64 * VECTOR_BEATS;
  localparam int PAGE_TOKENS = 128;
  localparam int RESIDENT_TOKENS = 256;
  localparam int HEAD_BEATS = 8;

  // Step time: the up-projection runs 64 slots, and ring, softmax and output add about 44 cycles
  localparam int UPPROJ_CYCLES = 64 * SLOT_CYCLES + 44;
  localparam real FORMULA_TOLERANCE = 0.10;

  // PERF_HEAD_CYCLES starts at the pop, the bench at the command write, so they differ by the crossing
  localparam int PERF_SLACK_CYCLES = 48;

  // Minimum reset length is 8 hclk cycles. The resets are synchronized by two flip-flops and applied
  // synchronously behind clock gates, so the ports are judged from a few edges after the assertion.
  localparam real RESET_MIN_NS = 16.0;
  localparam int CORE_RESET_EDGES = 7;
  localparam int FABRIC_RESET_EDGES = 5;

  // The reset run makes four passes, each at its own hclk phase, which share out the eight hclk
  // cycles of a pointer update
  localparam int RESET_PASSES = 4;

  // In scan_mode the reset synchronizers are bypassed, which takes two edges off each window above.
  // The core reset still passes its three-stage pipeline, and STATUS.CORE_RESET may clear one register
  // and one edge of margin after that.
  localparam int SYNC_EDGES = 2;
  localparam int CAPTURE_RELEASE_EDGES = 5;
  localparam real SCAN_PERIOD_NS = 10.0;

  localparam int STALL_LIMIT_CYCLES = 20000;

  // A streamed head's fill may take this many cycles above its beats at the fill port, and a page beat
  // may wait this long for s_axis_tready. A page held for a buffer waits about 150 cycles.
  localparam int FILL_RATE_SLACK_CYCLES = 40;
  localparam int PAGE_HOLD_LIMIT_CYCLES = 4;
  localparam int LONG_STALL_CYCLES = 3000;

  // With a streamed context a long stall lasts until the stream has been still for this long, so the
  // next heads' buffers fill as far as the engine lets them before the stalled head's beats move
  localparam int STREAM_QUIET_CYCLES = 1000;
  localparam int QUIET_STALL_LIMIT_CYCLES = 40000;

  // Engine ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [3:0] s_axis_tuser;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_clk0;
  logic scan_clk1;
  logic scan_clk2;
  logic scan_clk3;

  // Bench clocks, scan_clk0 for both sides in capture; clk and hclk stop low while held
  bit capture_mode;
  bit functional_clocks_held;
  logic core_clk;
  logic bus_clk;
  assign core_clk = capture_mode ? scan_clk0 : clk;
  assign bus_clk = capture_mode ? scan_clk0 : hclk;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  lde_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3)
  );

  // Run settings
  string test_name;
  string case_option;
  int seed;
  real clk_period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real hclk_period_ns;
  real hclk_offset_ns;
  // A one-off stretch of hclk's low phase, which moves its edges against clk's
  real hclk_shift_ns = 0.0;
  real watchdog_ns;
  bit clocks_run;
  int error_count;
  int mismatch_count;
  int clk_cycle;
  int hclk_cycle;
  bit started;
  real run_start_ns;

  // Vectors of one case
  logic [263:0] stream_mem [STREAM_DEPTH];
  logic [131:0] expect_mem [EXPECT_DEPTH];
  logic [31:0] meta_mem [8];
  logic [31:0] command_mem [COMMAND_DEPTH];
  string case_name;
  int case_beats;
  int case_expected;
  int case_commands;
  int case_steps;
  int step_tokens [2];
  int step_heads [2];
  int segment_start [2];
  int segment_beats [2];
  int expect_start [2];
  int expect_beats [2];

  // Stream source
  int stream_job_start [JOB_DEPTH];
  int stream_job_beats [JOB_DEPTH];
  int stream_job_head;
  int stream_job_tail;
  int stream_index;
  int stream_left;
  int stream_accepted;
  int stream_allow;
  int stream_gap_percent;
  int stream_last_cycle;
  bit stream_flush_request;
  bit stream_ready_seen;
  bit order_error_state;
  int fill_cycle [STREAM_DEPTH];

  // Output sink
  int expect_job_start [JOB_DEPTH];
  int expect_job_beats [JOB_DEPTH];
  int expect_job_head;
  int expect_job_tail;
  int expect_index;
  int expect_left;
  int expect_job_base;
  int beats_received;
  int output_last_cycle;
  real beat_time_ns [EXPECT_DEPTH];
  bit expect_flush_request;
  bit output_valid_seen;
  logic [127:0] output_data_seen;
  logic output_last_seen;
  bit output_reset_seen;
  int output_ready_percent;
  int output_stall_until;
  bit long_stall_head [EXPECT_DEPTH / HEAD_BEATS];
  bit long_stall_done [EXPECT_DEPTH / HEAD_BEATS];
  int long_stall_count;
  bit stall_until_quiet;
  int long_stall_start;
  int long_stall_accepted [EXPECT_DEPTH / HEAD_BEATS];

  // Reset windows
  int core_reset_edges;
  int fabric_reset_edges;
  int core_reset_limit;
  int fabric_reset_limit;

  // Bus master
  bit ahb_busy;
  real ahb_end_ns;
  int ahb_data_waits;
  logic [31:0] ctrl_value;

  // Step results; STEP_COUNT is open after a fabric reset alone until the next step reports it
  int step_count_next;
  int perf_logits;
  int perf_logit_cycles;
  int perf_fill_wait;
  int perf_head_cycles;
  int step_count;

  // Reporting

  function automatic void report_error(input string message);
    error_count++;
    $display("ERROR [%s] %0.3f ns, clk cycle %0d: %s", test_name, $realtime, clk_cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Wrong output data is counted and the run goes on, so the step timing is still measured
  function automatic void report_mismatch(input string message);
    mismatch_count++;
    if (mismatch_count <= MAX_MISMATCH_LINES)
      $display("ERROR [%s] %0.3f ns, clk cycle %0d: %s", test_name, $realtime, clk_cycle, message);
  endfunction

  function automatic void check_equal(input string what, input longint got, input longint expected);
    if (got != expected)
      report_error($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, expected, expected, got, got));
  endfunction

  // Clocks

  // In capture the four scan clocks run as one clock and clk and hclk are parked high, so a phase
  // clock or the fabric clock that still followed its functional source would stop
  initial begin : core_clock
    clk = 1'b0;
    wait (clocks_run);
    if (capture_mode) begin
      clk = 1'b1;
      forever begin
        #(clk_low_ns);
        {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'hF;
        #(clk_high_ns);
        {scan_clk3, scan_clk2, scan_clk1, scan_clk0} = 4'h0;
      end
    end
    forever begin
      #(clk_low_ns);
      if (functional_clocks_held)
        wait (!functional_clocks_held);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    hclk = 1'b0;
    wait (clocks_run);
    if (capture_mode) begin
      hclk = 1'b1;
      wait (1'b0);
    end
    #(hclk_offset_ns);
    forever begin
      if (functional_clocks_held)
        wait (!functional_clocks_held);
      hclk = 1'b1;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
      #(hclk_period_ns / 2.0);
      if (hclk_shift_ns > 0.0) begin
        #(hclk_shift_ns);
        hclk_offset_ns = hclk_offset_ns + hclk_shift_ns;
        hclk_shift_ns = 0.0;
      end
    end
  end

  initial begin : watchdog
    wait (clocks_run);
    #(watchdog_ns);
    report_error($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // Stream source, output sink and core-side port checks. Inputs change at the falling edge and
  // outputs are sampled just after it, so nothing races the rising edge or the gated clocks behind it.
  always @(negedge core_clk) begin : core_ports
    bit stream_taken;
    bit output_taken;
    bit flushed;
    int slot;
    clk_cycle++;
    if (!rst_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    // Handshakes of the rising edge just past
    stream_taken = s_axis_tvalid && stream_ready_seen;
    if (stream_taken) begin
      stream_accepted++;
      stream_last_cycle = clk_cycle;
      if (stream_left > 0) begin
        fill_cycle[stream_index] = clk_cycle;
        stream_index++;
        stream_left--;
      end
    end
    output_taken = started && output_valid_seen && m_axis_tready;
    if (output_taken)
      check_beat(output_data_seen, output_last_seen);

    flushed = 1'b0;
    if (stream_flush_request) begin
      stream_job_head = stream_job_tail;
      stream_left = 0;
      stream_flush_request = 1'b0;
      flushed = 1'b1;
    end
    if (expect_flush_request) begin
      expect_job_head = expect_job_tail;
      expect_left = 0;
      expect_flush_request = 1'b0;
    end
    if (stream_left == 0 && stream_job_head != stream_job_tail) begin
      slot = stream_job_head % JOB_DEPTH;
      stream_index = stream_job_start[slot];
      stream_left = stream_job_beats[slot];
      stream_job_head++;
    end

    // Next stream beat; a beat on offer stays until it is taken
    if (!(s_axis_tvalid && !stream_taken && !flushed)) begin
      if (stream_left > 0 && stream_accepted < stream_allow && $urandom_range(99, 0) >= stream_gap_percent) begin
        s_axis_tvalid = 1'b1;
        s_axis_tuser = stream_mem[stream_index][263:260];
        s_axis_tlast = stream_mem[stream_index][256];
        s_axis_tdata = stream_mem[stream_index][255:0];
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tuser = 4'($urandom());
        s_axis_tlast = 1'($urandom());
        for (int word = 0; word < 8; word++)
          s_axis_tdata[32 * word +: 32] = $urandom();
      end
    end

    // Output ready, with a long stall when the first beat of a marked head is offered
    expect_load();
    if (started && m_axis_tvalid && expect_left > 0 && (expect_index - expect_job_base) % HEAD_BEATS == 0) begin
      slot = (expect_index - expect_job_base) / HEAD_BEATS;
      if (slot < EXPECT_DEPTH / HEAD_BEATS && long_stall_head[slot] && !long_stall_done[slot]) begin
        long_stall_done[slot] = 1'b1;
        long_stall_count++;
        long_stall_start = clk_cycle;
        output_stall_until = clk_cycle + (stall_until_quiet ? QUIET_STALL_LIMIT_CYCLES : LONG_STALL_CYCLES);
      end
    end
    if (stall_until_quiet && clk_cycle < output_stall_until && clk_cycle - long_stall_start >= STREAM_QUIET_CYCLES
        && clk_cycle - stream_last_cycle >= STREAM_QUIET_CYCLES) begin
      output_stall_until = clk_cycle;
      if (long_stall_count - 1 < EXPECT_DEPTH / HEAD_BEATS)
        long_stall_accepted[long_stall_count - 1] = stream_accepted;
      $display("[%s] long stall %0d ended after %0d cycles, the stream still for %0d cycles after %0d beats", test_name,
               long_stall_count - 1, clk_cycle - long_stall_start, clk_cycle - stream_last_cycle, stream_accepted);
    end
    if (!started || clk_cycle < output_stall_until)
      m_axis_tready = 1'b0;
    else
      m_axis_tready = ($urandom_range(99, 0) < output_ready_percent);

    #0.001;

    // An output beat that was not taken must stay as it was
    if (started && rst_n && !output_reset_seen && output_valid_seen && !output_taken) begin
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== output_data_seen || m_axis_tlast !== output_last_seen)
        report_error("m_axis beat changed or withdrawn while m_axis_tready was low");
    end
    stream_ready_seen = (s_axis_tready === 1'b1);
    output_valid_seen = (m_axis_tvalid === 1'b1);
    output_data_seen = m_axis_tdata;
    output_last_seen = m_axis_tlast;
    output_reset_seen = !rst_n;

    if (!rst_n && core_reset_edges >= core_reset_limit) begin
      if (s_axis_tready !== 1'b0)
        report_error("s_axis_tready high while the core is in reset");
      if (m_axis_tvalid !== 1'b0 || m_axis_tdata !== 128'h0 || m_axis_tlast !== 1'b0)
        report_error("m_axis_tvalid, tdata or tlast not low while the core is in reset");
    end
    if (rst_n && order_error_state && s_axis_tready !== 1'b1)
      report_error("s_axis_tready low in the order-error state");
  end

  // Fabric-side port checks
  always @(negedge bus_clk) begin : fabric_ports
    hclk_cycle++;
    if (!hresetn)
      fabric_reset_edges++;
    else
      fabric_reset_edges = 0;
    #0.001;
    if (!hresetn && fabric_reset_edges >= fabric_reset_limit) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0 || ahb_irq !== 1'b0)
        report_error($sformatf("AHB outputs not at reset values while hresetn is low (hreadyout %b hresp %b hrdata %h irq %b)",
                               ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq));
    end
    if (started && hresetn && !ahb_busy && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      report_error($sformatf("idle bus without a zero-wait OKAY (hreadyout %b hresp %b)", ahb_hreadyout, ahb_hresp));
  end

  // Output beat check against the vectors
  function automatic void expect_load();
    int slot;
    if (expect_left == 0 && expect_job_head != expect_job_tail) begin
      slot = expect_job_head % JOB_DEPTH;
      expect_index = expect_job_start[slot];
      expect_left = expect_job_beats[slot];
      expect_job_base = expect_index;
      expect_job_head++;
    end
  endfunction

  function automatic void check_beat(input logic [127:0] data, input logic last);
    int position;
    expect_load();
    beats_received++;
    output_last_cycle = clk_cycle;
    if (expect_left == 0) begin
      report_error($sformatf("unexpected m_axis beat %h, tlast %b", data, last));
      return;
    end
    position = expect_index - expect_job_base;
    if (data !== expect_mem[expect_index][127:0] || last !== expect_mem[expect_index][128])
      report_mismatch($sformatf("case %s, beat %0d (head %0d, beat %0d of the head): expected %h tlast %b, got %h tlast %b",
                             case_name, expect_index, position / HEAD_BEATS, position % HEAD_BEATS,
                             expect_mem[expect_index][127:0], expect_mem[expect_index][128], data, last));
    beat_time_ns[expect_index] = $realtime - clk_high_ns;
    expect_index++;
    expect_left--;
  endfunction

  // Jobs for the source and the sink

  task automatic stream_push(input int start, input int beats);
    if (beats <= 0)
      return;
    stream_job_start[stream_job_tail % JOB_DEPTH] = start;
    stream_job_beats[stream_job_tail % JOB_DEPTH] = beats;
    stream_job_tail++;
  endtask

  task automatic expect_push(input int start, input int beats);
    if (beats <= 0)
      return;
    expect_job_start[expect_job_tail % JOB_DEPTH] = start;
    expect_job_beats[expect_job_tail % JOB_DEPTH] = beats;
    expect_job_tail++;
  endtask

  task automatic stream_flush();
    stream_flush_request = 1'b1;
    wait (!stream_flush_request);
  endtask

  task automatic expect_flush();
    expect_flush_request = 1'b1;
    wait (!expect_flush_request);
  endtask

  function automatic bit stream_idle();
    return stream_left == 0 && stream_job_head == stream_job_tail && !s_axis_tvalid;
  endfunction

  function automatic bit expect_idle();
    return expect_left == 0 && expect_job_head == expect_job_tail;
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(negedge bus_clk);
  endtask

  // Waits until every expected beat has arrived and the stream has nothing left, or progress stops
  task automatic wait_traffic_done(input string what);
    int last_progress;
    last_progress = clk_cycle;
    while (!(expect_idle() && stream_idle())) begin
      @(negedge core_clk);
      if (stream_last_cycle > last_progress)
        last_progress = stream_last_cycle;
      if (output_last_cycle > last_progress)
        last_progress = output_last_cycle;
      if (clk_cycle - last_progress > STALL_LIMIT_CYCLES) begin
        report_error($sformatf("%s: no progress for %0d cycles, %0d stream beats and %0d output beats outstanding",
                               what, STALL_LIMIT_CYCLES, stream_left, expect_left));
        stream_flush();
        expect_flush();
        return;
      end
    end
  endtask

  // AHB-Lite master. Address and data are driven at the falling edge of hclk (or at once, for an access
  // in the first cycle after a reset) and the slave is sampled just after it. A fabric reset ends the
  // transfer, as it would in the master.

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit immediate, output logic [31:0] read_data,
                              output bit error_response, output bit aborted);
    bit ready;
    bit response;
    bit error_first;
    int waits;
    read_data = 32'h0;
    error_response = 1'b0;
    aborted = 1'b0;
    error_first = 1'b0;
    ahb_busy = 1'b1;
    if (!immediate)
      @(negedge bus_clk);
    if (!hresetn) begin
      aborted = 1'b1;
      ahb_busy = 1'b0;
      return;
    end

    // Address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    waits = 0;
    forever begin
      #0.001;
      ready = (ahb_hreadyout === 1'b1);
      @(posedge bus_clk);
      if (!hresetn) begin
        ahb_idle();
        aborted = 1'b1;
        ahb_busy = 1'b0;
        return;
      end
      if (ready)
        break;
      waits++;
      if (waits > 64) begin
        report_error("AHB address phase not taken within 64 cycles");
        ahb_idle();
        ahb_busy = 1'b0;
        aborted = 1'b1;
        return;
      end
    end

    // Data phase
    @(negedge bus_clk);
    ahb_idle();
    ahb_hwdata = write ? data : 32'($urandom());
    waits = 0;
    forever begin
      if (!hresetn) begin
        aborted = 1'b1;
        ahb_busy = 1'b0;
        return;
      end
      #0.001;
      ready = (ahb_hreadyout === 1'b1);
      response = (ahb_hresp === 1'b1);
      read_data = ahb_hrdata;
      @(posedge bus_clk);
      if (!hresetn) begin
        aborted = 1'b1;
        ahb_busy = 1'b0;
        return;
      end
      if (ready)
        break;
      if (response)
        error_first = 1'b1;
      else if (error_first)
        report_error("AHB ERROR response: first cycle not followed by the second");
      waits++;
      if (waits > 64) begin
        report_error($sformatf("AHB data phase at 0x%03h held for more than 64 cycles", address));
        aborted = 1'b1;
        ahb_busy = 1'b0;
        return;
      end
      @(negedge bus_clk);
    end
    ahb_end_ns = $realtime;
    ahb_data_waits = waits;
    if (response && !error_first)
      report_error("AHB ERROR response without its first cycle");
    if (!response && error_first)
      report_error("AHB ERROR first cycle ended with OKAY");
    error_response = response;
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit response;
    bit aborted;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data, response, aborted);
    if (response)
      report_error($sformatf("read of 0x%03h got ERROR", address));
    if (aborted)
      report_error($sformatf("read of 0x%03h cut by a fabric reset", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit response;
    bit aborted;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, response, aborted);
    if (response)
      report_error($sformatf("write of 0x%03h got ERROR", address));
    if (aborted)
      report_error($sformatf("write of 0x%03h cut by a fabric reset", address));
    if (address == REG_CTRL)
      ctrl_value = data;
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
  endtask

  task automatic write_ctrl(input logic [31:0] value);
    ahb_write(REG_CTRL, value);
  endtask

  function automatic logic [31:0] step_word(input int tokens, input int heads);
    return {OP_STEP, 6'b0, 8'(heads - 1), 14'(tokens - 1)};
  endfunction

  function automatic logic [31:0] clear_word();
    return {OP_CLEAR, 28'h0};
  endfunction

  // A command the engine must take
  task automatic push_command(input logic [31:0] word);
    logic [31:0] unused;
    bit response;
    bit aborted;
    ahb_transfer(1'b1, REG_CMD, word, 3'd2, 1'b0, unused, response, aborted);
    if (response || aborted)
      report_error($sformatf("command %h refused", word));
  endtask

  // Four commands in consecutive hclk cycles, the address phase of each in the data phase of the one
  // before, so their data phases end at four consecutive edges
  task automatic push_commands_back_to_back(input logic [31:0] words [4]);
    bit ready;
    bit response;
    int waits;
    ahb_busy = 1'b1;
    @(negedge bus_clk);
    for (int slot = 0; slot <= 4; slot++) begin
      if (slot < 4) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = REG_CMD;
        ahb_hwrite = 1'b1;
        ahb_hsize = 3'd2;
        ahb_hburst = 3'b000;
        ahb_hprot = 4'b0011;
      end else
        ahb_idle();
      if (slot > 0)
        ahb_hwdata = words[slot - 1];
      #0.001;
      ready = (ahb_hreadyout === 1'b1);
      response = (ahb_hresp === 1'b1);
      @(posedge bus_clk);
      if (!ready || response) begin
        report_error($sformatf("back-to-back command %0d (%h) not taken with a zero-wait OKAY (hreadyout %b hresp %b)",
                               slot - 1, words[slot - 1], ready, response));
        @(negedge bus_clk);
        ahb_idle();
        waits = 0;
        while (ahb_hreadyout !== 1'b1 && waits < 64) begin
          @(negedge bus_clk);
          waits++;
        end
        ahb_busy = 1'b0;
        return;
      end
      @(negedge bus_clk);
    end
    ahb_end_ns = $realtime;
    ahb_busy = 1'b0;
  endtask

  // A command right after a reset. A core still in reset refuses it, with CMD_REFUSED set, and the
  // bench then retries once CORE_RESET has cleared. A command taken with OKAY must run exactly once.
  task automatic push_command_after_reset(input logic [31:0] word, input bit immediate);
    logic [31:0] unused;
    logic [31:0] status;
    bit response;
    bit aborted;
    int polls;
    ahb_transfer(1'b1, REG_CMD, word, 3'd2, immediate, unused, response, aborted);
    if (!response && !aborted) begin
      $display("[%s] %0.1f ns: command in the first cycle after reset taken with OKAY", test_name, $realtime);
      return;
    end
    if (aborted)
      $display("[%s] %0.1f ns: command in the first cycle after reset cut by the fabric reset", test_name, $realtime);
    else
      $display("[%s] %0.1f ns: command in the first cycle after reset refused with ERROR", test_name, $realtime);
    if (response) begin
      read_status(status);
      if (!status[CMD_REFUSED])
        report_error("command refused with ERROR but STATUS.CMD_REFUSED is clear");
      ahb_write(REG_STATUS, 32'h1 << CMD_REFUSED);
    end
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[CORE_RESET] && polls < 50);
    if (status[CORE_RESET])
      report_error("STATUS.CORE_RESET still set 50 reads after the reset ended");
    push_command(word);
  endtask

  // Vectors

  function automatic int step_stream_beats(input int tokens, input int heads);
    if (tokens > RESIDENT_TOKENS)
      return heads * (HEAD_LOAD_BEATS + VECTOR_BEATS * tokens);
    return heads * HEAD_LOAD_BEATS + VECTOR_BEATS * tokens;
  endfunction

  task automatic load_case(input string name);
    string folder;
    bit bad_order;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    bad_order = (name == "orderbad");
    for (int i = 0; i < 8; i++)
      meta_mem[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < COMMAND_DEPTH; i++)
      command_mem[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < STREAM_DEPTH; i++)
      stream_mem[i] = {4'hF, 260'h0};
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_mem[i] = {4'hF, 128'h0};
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "cmds.hex"}, command_mem);
    $readmemh({folder, "stream.hex"}, stream_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);

    case_beats = int'(meta_mem[0]);
    case_expected = int'(meta_mem[1]);
    case_commands = int'(meta_mem[2]);
    case_steps = int'(meta_mem[3]);
    step_tokens[0] = int'(meta_mem[4]);
    step_heads[0] = int'(meta_mem[5]);
    step_tokens[1] = int'(meta_mem[6]);
    step_heads[1] = int'(meta_mem[7]);
    if (meta_mem[7] === 32'hFFFF_FFFF || case_steps < 1 || case_steps > 2) begin
      report_error($sformatf("case %s: meta.hex missing or unreadable", name));
      $display("BENCH FAIL");
      $finish;
      return;
    end
    if (case_beats < 1 || case_beats > STREAM_DEPTH || case_expected < 0 || case_expected > EXPECT_DEPTH
        || case_commands < 1 || case_commands > COMMAND_DEPTH) begin
      report_error($sformatf("case %s: sizes in meta.hex out of range", name));
      $display("BENCH FAIL");
      $finish;
      return;
    end
    if (stream_mem[case_beats - 1][263:260] == 4'hF && stream_mem[case_beats - 1][259:0] == 260'h0
        || case_beats < STREAM_DEPTH && stream_mem[case_beats] != {4'hF, 260'h0})
      report_error($sformatf("case %s: stream.hex does not hold %0d beats", name, case_beats));
    if (case_expected > 0 && expect_mem[case_expected - 1][131:128] == 4'hF
        || case_expected < EXPECT_DEPTH && expect_mem[case_expected] != {4'hF, 128'h0})
      report_error($sformatf("case %s: expect.hex does not hold %0d beats", name, case_expected));
    if (command_mem[case_commands - 1] == 32'hFFFF_FFFF)
      report_error($sformatf("case %s: cmds.hex does not hold %0d commands", name, case_commands));

    // Segments of the stream and of the expected beats, one per step
    if (case_steps == 1) begin
      segment_start[0] = 0;
      segment_beats[0] = case_beats;
      expect_start[0] = 0;
      expect_beats[0] = case_expected;
      step_tokens[1] = 0;
      step_heads[1] = 0;
      segment_beats[1] = 0;
      expect_beats[1] = 0;
    end else begin
      segment_beats[1] = step_stream_beats(step_tokens[1], step_heads[1]);
      segment_beats[0] = case_beats - segment_beats[1];
      segment_start[0] = 0;
      segment_start[1] = segment_beats[0];
      expect_beats[1] = HEAD_BEATS * step_heads[1];
      expect_beats[0] = case_expected - expect_beats[1];
      expect_start[0] = 0;
      expect_start[1] = expect_beats[0];
    end
    for (int step = 0; step < case_steps; step++) begin
      if (!bad_order || step > 0) begin
        check_equal($sformatf("case %s step %0d stream beats", name, step), segment_beats[step],
                    step_stream_beats(step_tokens[step], step_heads[step]));
        check_equal($sformatf("case %s step %0d output beats", name, step), expect_beats[step],
                    HEAD_BEATS * step_heads[step]);
      end
    end
    if (bad_order)
      check_equal("orderbad output beats of the bad step", expect_beats[0], 0);
    $display("[%s] case %s: %0d stream beats, %0d output beats, %0d steps (N %0d H %0d; N %0d H %0d)", test_name,
             name, case_beats, case_expected, case_steps, step_tokens[0], step_heads[0], step_tokens[1], step_heads[1]);
  endtask

  // The command list of a case holds its STEP words in order, with CLEAR where the case needs it
  function automatic logic [31:0] case_step_command(input int step);
    int found;
    found = 0;
    for (int i = 0; i < case_commands; i++) begin
      if (command_mem[i][31:28] == OP_STEP) begin
        if (found == step)
          return command_mem[i];
        found++;
      end
    end
    report_error($sformatf("case %s: no STEP command for step %0d in cmds.hex", case_name, step));
    return step_word(step_tokens[step], step_heads[step]);
  endfunction

  // Step results

  task automatic read_step_results();
    logic [31:0] value;
    ahb_read(REG_STEP_COUNT, value);
    step_count = int'(value);
    ahb_read(REG_PERF_LOGITS, value);
    perf_logits = int'(value);
    ahb_read(REG_PERF_LOGIT_CYCLES, value);
    perf_logit_cycles = int'(value);
    ahb_read(REG_PERF_FILL_WAIT, value);
    perf_fill_wait = int'(value);
    ahb_read(REG_PERF_HEAD_CYCLES, value);
    perf_head_cycles = int'(value);
  endtask

  task automatic check_counters_zero(input string after);
    read_step_results();
    check_equal({"STEP_COUNT after ", after}, step_count, 0);
    check_equal({"PERF_LOGITS after ", after}, perf_logits, 0);
    check_equal({"PERF_LOGIT_CYCLES after ", after}, perf_logit_cycles, 0);
    check_equal({"PERF_FILL_WAIT after ", after}, perf_fill_wait, 0);
    check_equal({"PERF_HEAD_CYCLES after ", after}, perf_head_cycles, 0);
  endtask

  task automatic check_irq(input bit expected, input string when);
    wait_hclk(2);
    #0.001;
    if (ahb_irq !== expected)
      report_error($sformatf("ahb_irq %b %s, expected %b (CTRL %h)", ahb_irq, when, expected, ctrl_value));
  endtask

  // Waits for STEP_DONE, reads the step's counters and clears STEP_DONE
  task automatic finish_step(input int tokens, input int heads);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (!status[STEP_DONE])
        wait_hclk(16);
    end while (!status[STEP_DONE] && polls < 400);
    if (!status[STEP_DONE]) begin
      report_error($sformatf("STEP_DONE not set after the last output beat (STATUS %h)", status));
      return;
    end
    if (ctrl_value[0])
      check_irq(1'b1, "with STEP_DONE set");
    read_step_results();
    if (step_count_next >= 0)
      check_equal("STEP_COUNT", step_count, step_count_next);
    else
      $display("[%s] STEP_COUNT %0d at the first step end after a fabric reset", test_name, step_count);
    step_count_next = step_count + 1;
    check_equal("PERF_LOGITS", perf_logits, tokens * heads);
    if (perf_logit_cycles < heads * (tokens - 1) * SLOT_CYCLES || perf_logit_cycles > heads * (tokens * SLOT_CYCLES + 2))
      report_error($sformatf("PERF_LOGIT_CYCLES %0d outside %0d to %0d for N %0d H %0d", perf_logit_cycles,
                             heads * (tokens - 1) * SLOT_CYCLES, heads * (tokens * SLOT_CYCLES + 2), tokens, heads));
    if (perf_fill_wait > perf_head_cycles)
      report_error($sformatf("PERF_FILL_WAIT %0d above PERF_HEAD_CYCLES %0d", perf_fill_wait, perf_head_cycles));
    ahb_write(REG_STATUS, 32'h1 << STEP_DONE);
    if (ctrl_value[0])
      check_irq(1'b0, "after STEP_DONE was cleared");
  endtask

  // Checks that no further step starts on its own, which would be a replayed command
  task automatic check_engine_idle(input string after);
    logic [31:0] status;
    int accepted;
    accepted = stream_accepted;
    wait_clk(300);
    read_status(status);
    if (status[STEP_ACTIVE])
      report_error($sformatf("a step is running after %s although none was commanded", after));
    if (status[CMD_FULL])
      report_error($sformatf("STATUS.CMD_FULL set after %s", after));
    if (stream_accepted != accepted)
      report_error($sformatf("stream beats taken after %s with no step commanded", after));
  endtask

  // Step-time formulas of the specification (Step time). A head is bound by its W_UV and query fill,
  // by compute (logit pass, value lag and up-projection), or, above 256 tokens, by its page stream.
  // The step adds the one-time load of the resident pages and the tail of the last head.
  function automatic int head_formula(input int tokens);
    int compute;
    if (tokens > RESIDENT_TOKENS)
      return VECTOR_BEATS * tokens + HEAD_LOAD_BEATS;
    compute = SLOT_CYCLES * (tokens + VALUE_LAG) + UPPROJ_CYCLES;
    return (compute > HEAD_LOAD_BEATS) ? compute : HEAD_LOAD_BEATS;
  endfunction

  function automatic string regime_name(input int tokens);
    if (tokens > RESIDENT_TOKENS)
      return "streamed, 16N + 1040";
    if (SLOT_CYCLES * (tokens + VALUE_LAG) + UPPROJ_CYCLES > HEAD_LOAD_BEATS)
      return "resident compute, 4N + 4D + 300";
    return "resident fill, 1040";
  endfunction

  function automatic int step_formula(input int tokens, input int heads);
    int last_page;
    int tail;
    int compute;
    last_page = tokens - PAGE_TOKENS * ((tokens - 1) / PAGE_TOKENS);
    tail = SLOT_CYCLES * (last_page + VALUE_LAG) + UPPROJ_CYCLES;
    compute = SLOT_CYCLES * (tokens + VALUE_LAG) + UPPROJ_CYCLES;
    if (tokens > RESIDENT_TOKENS)
      return heads * head_formula(tokens) + tail;
    if (compute <= HEAD_LOAD_BEATS && heads > 1)
      return heads * HEAD_LOAD_BEATS + VECTOR_BEATS * tokens + UPPROJ_CYCLES;
    return HEAD_LOAD_BEATS + VECTOR_BEATS * tokens + tail + (heads - 1) * compute;
  endfunction

  function automatic bit within_tolerance(input real measured, input real formula);
    return measured >= formula * (1.0 - FORMULA_TOLERANCE) && measured <= formula * (1.0 + FORMULA_TOLERANCE);
  endfunction

  // Timing of one step from the port times of its command (or the previous step's end) and its beats
  task automatic judge_step_time(input int step, input real start_ns, input bit check_formula,
                                 output real step_cycles);
    real period_sum;
    real period_mean;
    int first;
    int first_interval;
    int tokens;
    int heads;
    tokens = step_tokens[step];
    heads = step_heads[step];
    first = expect_start[step];
    step_cycles = (beat_time_ns[first + HEAD_BEATS * heads - 1] - start_ns) / clk_period_ns;
    $display("[%s] step %0d (N %0d, H %0d), regime %s:", test_name, step, tokens, heads, regime_name(tokens));
    $display("[%s]   step %0.0f cycles at the ports, %0d by PERF_HEAD_CYCLES, formula %0d; head_cycles %0.1f, formula %0.1f",
             test_name, step_cycles, perf_head_cycles, step_formula(tokens, heads), step_cycles / heads,
             real'(step_formula(tokens, heads)) / heads);
    if (step_cycles < perf_head_cycles - 2 || step_cycles > perf_head_cycles + PERF_SLACK_CYCLES)
      report_error($sformatf("step %0d: %0.0f cycles at the ports against PERF_HEAD_CYCLES %0d", step, step_cycles,
                             perf_head_cycles));
    if (check_formula && !within_tolerance(step_cycles, step_formula(tokens, heads)))
      report_error($sformatf("step %0d: %0.0f cycles departs from the step formula %0d by more than %0.0f%%", step,
                             step_cycles, step_formula(tokens, heads), 100.0 * FORMULA_TOLERANCE));
    // Head 0 waits for the one-time page load, so the steady state starts at head 1. A two-head
    // step gives no steady interval when it is bound by fill.
    first_interval = (heads > 2) ? 2 : 1;
    if (heads > 2 || heads == 2 && head_formula(tokens) > HEAD_LOAD_BEATS) begin
      period_sum = 0.0;
      for (int head = first_interval; head < heads; head++)
        period_sum += beat_time_ns[first + HEAD_BEATS * head + HEAD_BEATS - 1] - beat_time_ns[first + HEAD_BEATS * head - 1];
      period_mean = period_sum / (heads - first_interval) / clk_period_ns;
      $display("[%s]   head period %0.1f cycles between last beats from head %0d on, formula %0d (tolerance %0.0f%%)",
               test_name, period_mean, first_interval - 1, head_formula(tokens), 100.0 * FORMULA_TOLERANCE);
      if (check_formula && !within_tolerance(period_mean, head_formula(tokens)))
        report_error($sformatf("step %0d: head period %0.1f departs from the formula %0d", step, period_mean,
                               head_formula(tokens)));
    end
    $display("[%s]   PERF_LOGITS %0d, PERF_LOGIT_CYCLES %0d, PERF_FILL_WAIT %0d, STEP_COUNT %0d", test_name, perf_logits,
             perf_logit_cycles, perf_fill_wait, step_count);
  endtask

  // Runs every step of the loaded case, each started by its command on an idle engine
  task automatic run_loaded_case(input bit check_formula);
    real start_ns;
    real cycles;
    for (int step = 0; step < case_steps; step++) begin
      stream_push(segment_start[step], segment_beats[step]);
      expect_push(expect_start[step], expect_beats[step]);
      push_command(case_step_command(step));
      start_ns = ahb_end_ns;
      wait_traffic_done($sformatf("case %s step %0d", case_name, step));
      finish_step(step_tokens[step], step_heads[step]);
      judge_step_time(step, start_ns, check_formula, cycles);
    end
  endtask

  task automatic check_registers_after_reset();
    logic [31:0] value;
    ahb_read(REG_ID, value);
    check_equal("ID", value, ENGINE_ID);
    ahb_read(REG_CONFIG, value);
    check_equal("CONFIG", value, {8'h0, 8'(CMD_FIFO_DEPTH), 8'(VALUE_LAG), 8'(LANES)});
    ahb_read(REG_CTRL, value);
    check_equal("CTRL after reset", value, 0);
    ahb_read(REG_STATUS, value);
    check_equal("STATUS after reset", value, 0);
    check_counters_zero("reset");
    ctrl_value = 32'h0;
  endtask

  // Both resets from power-up; the minimum length in the reset runs
  task automatic power_on_reset(input real length_ns);
    logic [31:0] status;
    int polls;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait (core_reset_edges >= core_reset_limit && fabric_reset_edges >= fabric_reset_limit);
    started = 1'b1;
    if ($realtime < length_ns)
      #(length_ns - $realtime);
    if ($urandom_range(1, 0)) begin
      #($urandom_range(3000, 0) * 0.001);
      rst_n = 1'b1;
      #($urandom_range(3000, 0) * 0.001);
      hresetn = 1'b1;
    end else begin
      #($urandom_range(3000, 0) * 0.001);
      hresetn = 1'b1;
      #($urandom_range(3000, 0) * 0.001);
      rst_n = 1'b1;
    end
    run_start_ns = $realtime;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[CORE_RESET] && polls < 50);
    if (status[CORE_RESET])
      report_error("STATUS.CORE_RESET still set after the power-on reset");
    check_registers_after_reset();
    step_count_next = 1;
  endtask

  // Resets driven at a random point and held for the given length
  // The release is moved off the rising edge of hclk, so an access driven with it is not raced by the edge
  task automatic core_reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    avoid_hclk_edge();
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input real length_ns);
    hresetn = 1'b0;
    #(length_ns);
    avoid_hclk_edge();
    hresetn = 1'b1;
  endtask

  task automatic avoid_hclk_edge();
    real phase;
    phase = $realtime - hclk_offset_ns;
    phase = phase - hclk_period_ns * $floor(phase / hclk_period_ns);
    if (phase < 0.010 || phase > hclk_period_ns - 0.010)
      #0.025;
  endtask

  function automatic real random_ns(input real low_ns, input real high_ns);
    return low_ns + (high_ns - low_ns) * $urandom_range(1000, 0) / 1000.0;
  endfunction

  // Tests

  task automatic test_workload();
    real start_ns [2];
    real cycles [2];
    real interval;
    logic [31:0] value;
    int heads_total;
    int logit_cycles_total;
    int logits_total;
    int fill_wait_total;
    load_case("workload");
    check_equal("workload steps", case_steps, 2);
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);

    // Both steps back to back, with the whole stream on offer and m_axis always ready
    stream_push(0, case_beats);
    expect_push(0, case_expected);
    push_command(case_step_command(0));
    start_ns[0] = ahb_end_ns;
    push_command(case_step_command(1));
    logit_cycles_total = 0;
    logits_total = 0;
    fill_wait_total = 0;
    heads_total = 0;
    for (int step = 0; step < 2; step++) begin
      while (!(expect_index >= expect_start[step] + expect_beats[step] && expect_job_head == expect_job_tail)) begin
        @(negedge core_clk);
        if (clk_cycle - (stream_last_cycle > output_last_cycle ? stream_last_cycle : output_last_cycle) > STALL_LIMIT_CYCLES) begin
          report_error($sformatf("workload step %0d: no progress", step));
          return;
        end
      end
      finish_step(step_tokens[step], step_heads[step]);
      if (step == 1)
        start_ns[1] = beat_time_ns[expect_start[1] - 1];
      judge_step_time(step, start_ns[step], 1'b1, cycles[step]);
      logit_cycles_total += perf_logit_cycles;
      logits_total += perf_logits;
      fill_wait_total += perf_fill_wait;
      heads_total += step_heads[step];
    end
    wait_traffic_done("workload");

    // Figures over both steps
    ahb_read(REG_CONFIG, value);
    interval = real'(logit_cycles_total) / real'(logits_total);
    $display("FIGURE logit_interval %0.3f", interval);
    $display("FIGURE lanes %0d", value[7:0]);
    $display("FIGURE head_cycles %0.1f", (cycles[0] + cycles[1]) / heads_total);
    $display("FIGURE fill_wait_cycles %0d", fill_wait_total);
    $display("FIGURE cycles %0.0f", (beat_time_ns[case_expected - 1] - start_ns[0]) / clk_period_ns);
    $display("FIGURE peak_start_ns %0.1f", beat_time_ns[expect_start[1] + HEAD_BEATS - 1]);
    $display("FIGURE peak_end_ns %0.1f", beat_time_ns[case_expected - 1]);
    $display("[%s] logit_interval * lanes = %0.2f (goal at most 64)", test_name, interval * value[7:0]);
    if (interval > SLOT_CYCLES)
      report_error($sformatf("logit interval %0.3f above the slot of %0d cycles", interval, SLOT_CYCLES));
  endtask

  task automatic test_single(input string name, input bit check_formula);
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    load_case(name);
    run_loaded_case(check_formula);
  endtask

  task automatic test_flat();
    write_ctrl(IRQ_DONE_EN);
    load_case("flat8");
    run_loaded_case(1'b0);
    load_case("flat448");
    run_loaded_case(1'b0);
    load_case("flatstream");
    run_loaded_case(1'b0);
  endtask

  // Register behaviour that no step shows
  task automatic check_register_access();
    logic [31:0] value;
    logic [31:0] unused;
    bit response;
    bit aborted;

    // Sizes other than a word get ERROR and change nothing
    ahb_transfer(1'b1, REG_CTRL, 32'h3, 3'd0, 1'b0, unused, response, aborted);
    if (!response)
      report_error("byte write to CTRL not answered with ERROR");
    ahb_transfer(1'b0, REG_ID, 32'h0, 3'd1, 1'b0, unused, response, aborted);
    if (!response)
      report_error("halfword read of ID not answered with ERROR");
    ahb_transfer(1'b1, REG_CMD, step_word(8, 1), 3'd0, 1'b0, unused, response, aborted);
    if (!response)
      report_error("byte write to CMD not answered with ERROR");
    ahb_read(REG_CTRL, value);
    check_equal("CTRL after refused byte write", value, 0);
    ahb_read(REG_STATUS, value);
    check_equal("STATUS after refused size accesses", value, 0);

    // Read-only registers ignore writes, other addresses read 0, CMD reads 0
    ahb_write(REG_ID, 32'h1234_5678);
    ahb_write(REG_CONFIG, 32'hFFFF_FFFF);
    ahb_write(REG_STEP_COUNT, 32'h5);
    ahb_write(REG_PERF_LOGITS, 32'h7);
    ahb_read(REG_ID, value);
    check_equal("ID after a write", value, ENGINE_ID);
    ahb_read(REG_CONFIG, value);
    check_equal("CONFIG after a write", value, {8'h0, 8'(CMD_FIFO_DEPTH), 8'(VALUE_LAG), 8'(LANES)});
    check_counters_zero("writes to read-only registers");
    ahb_write(12'h028, 32'hFFFF_FFFF);
    ahb_read(12'h028, value);
    check_equal("unmapped 0x028", value, 0);
    ahb_read(12'hFFC, value);
    check_equal("unmapped 0xFFC", value, 0);
    ahb_read(REG_CMD, value);
    check_equal("CMD read", value, 0);

    // CTRL keeps its two bits, and STATUS bits ignore writes of 0
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    ahb_read(REG_CTRL, value);
    check_equal("CTRL after writing ones", value, 3);
    ctrl_value = 32'h3;
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_read(REG_STATUS, value);
    check_equal("STATUS after writing ones", value, 0);
    check_irq(1'b0, "with no status bit set");
  endtask

  task automatic test_range();
    check_register_access();
    test_single("range", 1'b0);

    // STEP_DONE reaches ahb_irq only through IRQ_DONE_EN
    stream_push(segment_start[0], segment_beats[0]);
    expect_push(expect_start[0], expect_beats[0]);
    write_ctrl(IRQ_ERROR_EN);
    push_command(case_step_command(0));
    wait_traffic_done("range, second run");
    begin
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (!status[STEP_DONE] && polls < 100);
      if (!status[STEP_DONE])
        report_error("STEP_DONE not set after the second run of range");
      check_irq(1'b0, "with STEP_DONE set and IRQ_DONE_EN clear");
      write_ctrl(IRQ_DONE_EN);
      check_irq(1'b1, "once IRQ_DONE_EN is set with STEP_DONE pending");
      ahb_write(REG_STATUS, 32'h1 << STEP_DONE);
      check_irq(1'b0, "after STEP_DONE was cleared");
    end
    read_step_results();
    check_equal("STEP_COUNT after two runs", step_count, step_count_next);
    step_count_next = step_count + 1;

    // Accumulators on and beside FP8 rounding midpoints, each latent passed to its own output
    test_single("rounding", 1'b0);

    // Booth digit 2 of p' against accumulators with bit 7 set, each ending on a rounding edge
    test_single("booth", 1'b0);
  endtask

  task automatic test_backpressure();
    string name;
    name = (case_option == "") ? "workload" : case_option;
    load_case(name);
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    stream_gap_percent = $urandom_range(20, 5);
    output_ready_percent = $urandom_range(80, 40);

    // Long stalls when the first beat of these heads is offered, so the following heads queue behind them
    for (int head = 0; head < EXPECT_DEPTH / HEAD_BEATS; head++)
      long_stall_head[head] = 1'b0;
    long_stall_head[0] = 1'b1;
    if (case_expected / HEAD_BEATS > 2)
      long_stall_head[2] = 1'b1;
    if (case_expected / HEAD_BEATS > 5)
      long_stall_head[5] = 1'b1;
    stall_until_quiet = (case_steps == 1 && step_tokens[0] > RESIDENT_TOKENS);
    if (stall_until_quiet)
      $display("[%s] stream gaps %0d%%, m_axis ready %0d%%, long stalls until the stream is still for %0d cycles",
               test_name, stream_gap_percent, output_ready_percent, STREAM_QUIET_CYCLES);
    else
      $display("[%s] stream gaps %0d%%, m_axis ready %0d%%, long stalls of %0d cycles", test_name, stream_gap_percent,
               output_ready_percent, LONG_STALL_CYCLES);

    // All steps queued at once, with the whole stream on offer
    stream_push(0, case_beats);
    expect_push(0, case_expected);
    for (int step = 0; step < case_steps; step++)
      push_command(case_step_command(step));
    for (int step = 0; step < case_steps; step++) begin
      while (!(expect_index >= expect_start[step] + expect_beats[step] && expect_job_head == expect_job_tail)) begin
        @(negedge core_clk);
        if (clk_cycle - (stream_last_cycle > output_last_cycle ? stream_last_cycle : output_last_cycle) > STALL_LIMIT_CYCLES) begin
          report_error($sformatf("backpressure step %0d: no progress", step));
          return;
        end
      end
      finish_step(step_tokens[step], step_heads[step]);
      $display("[%s] step %0d done: PERF_HEAD_CYCLES %0d, PERF_FILL_WAIT %0d", test_name, step, perf_head_cycles,
               perf_fill_wait);
    end
    wait_traffic_done("backpressure");
    check_equal("long output stalls applied", long_stall_count,
                (case_expected / HEAD_BEATS > 5) + (case_expected / HEAD_BEATS > 2) + 1);

    // While head 0's output is held, head 1 waits for its up-projection. The stream must still run on
    // through head 2's query, W_UV and the pages that fit the two page buffers.
    if (stall_until_quiet && step_heads[0] > 2) begin
      int ahead;
      ahead = 2 * (HEAD_LOAD_BEATS + VECTOR_BEATS * step_tokens[0]) + HEAD_LOAD_BEATS
              + VECTOR_BEATS * ((step_tokens[0] < RESIDENT_TOKENS) ? step_tokens[0] : RESIDENT_TOKENS);
      if (long_stall_accepted[0] < ahead)
        report_error($sformatf("%0d stream beats taken while head 0's output was held, expected the stream to run to beat %0d",
                               long_stall_accepted[0], ahead));
    end
    check_engine_idle("the backpressure steps");
  endtask

  // A stream that breaks the packet order, then CLEAR and the small case
  task automatic test_orderbad();
    logic [31:0] status;
    int polls;
    load_case("orderbad");
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);

    // The bad stream is drained, with no output
    stream_push(0, case_beats);
    push_command(case_step_command(0));
    wait_traffic_done("orderbad stream");
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[ORDER_ERROR] && polls < 100);
    if (!status[ORDER_ERROR]) begin
      report_error($sformatf("ORDER_ERROR not set after the bad stream (STATUS %h)", status));
      return;
    end
    if (status[STEP_ACTIVE] || status[STEP_DONE])
      report_error($sformatf("STATUS %h after an order error, expected the step aborted and not done", status));
    check_irq(1'b1, "with ORDER_ERROR set");
    order_error_state = 1'b1;

    // Further beats are discarded, and a STEP before CLEAR is popped and discarded
    stream_push(0, 37);
    wait_traffic_done("beats in the order-error state");
    push_command(case_step_command(0));
    wait_clk(300);
    check_equal("output beats in the order-error state", beats_received, 0);
    read_status(status);
    if (status[STEP_ACTIVE])
      report_error("a STEP written in the order-error state started");
    order_error_state = 1'b0;
    push_command(clear_word());
    ahb_write(REG_STATUS, 32'h1 << ORDER_ERROR);
    check_irq(1'b0, "after ORDER_ERROR was cleared");

    // Then a good step, and an order error right behind another good step
    load_case("small");
    run_loaded_case(1'b0);
    small_tokens = step_tokens[0];
    order_error_behind_step();
    run_loaded_case(1'b0);
    check_engine_idle("the good step after CLEAR");
    read_status(status);
    check_equal("STATUS after the good step", status, 0);
  endtask

  // Reset tests, on the small case: one head or two

  int small_tokens;

  function automatic int small_beats(input int heads);
    return step_stream_beats(small_tokens, heads);
  endfunction

  task automatic small_start(input int heads);
    stream_push(0, small_beats(heads));
    expect_push(0, HEAD_BEATS * heads);
    push_command(step_word(small_tokens, heads));
  endtask

  task automatic small_finish(input int heads, input string what);
    wait_traffic_done(what);
    finish_step(small_tokens, heads);
  endtask

  // During a long core reset the fabric side serves registers and refuses commands
  task automatic reset_long_core();
    logic [31:0] value;
    logic [31:0] unused;
    bit response;
    bit aborted;
    $display("[%s] long core reset", test_name);
    stream_push(0, small_beats(1));
    rst_n = 1'b0;
    wait_hclk(10);
    ahb_read(REG_STATUS, value);
    if (!value[CORE_RESET])
      report_error($sformatf("STATUS.CORE_RESET clear during a core reset (STATUS %h)", value));
    if (value[STEP_ACTIVE])
      report_error("STATUS.STEP_ACTIVE set during a core reset");
    ahb_read(REG_ID, value);
    check_equal("ID during a core reset", value, ENGINE_ID);
    ahb_transfer(1'b1, REG_CMD, step_word(small_tokens, 1), 3'd2, 1'b0, unused, response, aborted);
    if (!response)
      report_error("command during a core reset not refused with ERROR");
    ahb_read(REG_STATUS, value);
    if (!value[CMD_REFUSED])
      report_error("STATUS.CMD_REFUSED clear after a command was refused in a core reset");
    check_irq(1'b1, "with CMD_REFUSED set");
    ahb_write(REG_STATUS, 32'h1 << CMD_REFUSED);
    check_irq(1'b0, "after CMD_REFUSED was cleared");
    wait_hclk(30);
    rst_n = 1'b1;
    step_count_next = 1;
    wait_hclk(30);
    ahb_read(REG_STATUS, value);
    check_equal("STATUS after the long core reset", value, 0);
    check_engine_idle("the long core reset");
    expect_push(0, HEAD_BEATS);
    push_command(step_word(small_tokens, 1));
    small_finish(1, "step after the long core reset");
  endtask

  // rst_n alone in mid-traffic at its minimum length, then a beat and a command in the first cycle after it
  task automatic reset_core_in_traffic();
    real delay_ns;
    delay_ns = random_ns(50.0, 2300.0) * clk_period_ns;
    $display("[%s] core reset %0.1f ns into a two-head step", test_name, delay_ns);
    small_start(2);
    #(delay_ns);
    fork
      core_reset_pulse(RESET_MIN_NS);
      begin
        wait (core_reset_edges >= core_reset_limit);
        stream_flush();
        expect_flush();
        stream_push(0, small_beats(1));
        expect_push(0, HEAD_BEATS);
      end
    join
    step_count_next = 1;
    push_command_after_reset(step_word(small_tokens, 1), 1'b1);
    check_counters_zero("a core reset");
    small_finish(1, "step after a core reset");
    check_engine_idle("the step after a core reset");
  endtask

  // The engine runs a step with its stream held back and the command FIFO full
  task automatic fill_command_fifo(output int accepted);
    logic [31:0] status;
    logic [31:0] unused;
    bit response;
    bit aborted;
    stream_allow = stream_accepted + $urandom_range(1100, 16);
    small_start(2);
    wait_clk(200);
    accepted = 0;
    response = 1'b0;
    while (!response && accepted < 8) begin
      if (accepted == CMD_FIFO_DEPTH) begin
        read_status(status);
        if (!status[CMD_FULL] && accepted == CMD_FIFO_DEPTH)
          $display("[%s] CMD_FULL clear after %0d queued commands", test_name, accepted);
      end
      ahb_transfer(1'b1, REG_CMD, step_word(small_tokens, 1), 3'd2, 1'b0, unused, response, aborted);
      if (!response)
        accepted++;
    end
    $display("[%s] %0d commands taken behind a running step before ERROR", test_name, accepted);
    if (accepted != CMD_FIFO_DEPTH && accepted != CMD_FIFO_DEPTH + 1)
      report_error($sformatf("%0d commands taken behind a running step, expected the FIFO depth %0d (or one more held by the core)",
                             accepted, CMD_FIFO_DEPTH));
    read_status(status);
    if (!status[CMD_FULL] || !status[CMD_REFUSED] || !status[STEP_ACTIVE])
      report_error($sformatf("STATUS %h with the FIFO full after a refused command, expected STEP_ACTIVE, CMD_REFUSED and CMD_FULL",
                             status));
    check_irq(1'b1, "with CMD_REFUSED set");
    ahb_write(REG_STATUS, 32'h1 << CMD_REFUSED);
    check_irq(1'b0, "after CMD_REFUSED was cleared");
  endtask

  // hresetn alone with commands in flight: the running step finishes, queued commands are gone,
  // and an access in the first cycle after the reset is held until the fabric side has left it
  task automatic reset_fabric_with_queue();
    logic [31:0] status;
    int accepted;
    int extra;
    $display("[%s] fabric reset with the command FIFO full", test_name);
    fill_command_fifo(accepted);
    wait_hclk($urandom_range(200, 0));
    #(random_ns(0.0, 2.0));
    fabric_reset_pulse(RESET_MIN_NS);
    push_command_after_reset(step_word(small_tokens, 1), 1'b1);
    ctrl_value = 32'h0;
    step_count_next = -1;
    wait_hclk(10);
    read_status(status);
    if (!status[STEP_ACTIVE] || status[CMD_FULL] || status[CMD_REFUSED])
      report_error($sformatf("STATUS %h after a fabric reset with a step running, expected STEP_ACTIVE only", status));
    check_counters_zero("a fabric reset");
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);

    // The step that was running goes on
    stream_allow = 32'h7FFF_FFFF;
    wait_traffic_done("step running through a fabric reset");
    finish_step(small_tokens, 2);

    // The command written after the reset runs, and one command held by the core, if it held one
    extra = 0;
    forever begin
      wait_hclk(40);
      read_status(status);
      if (!status[STEP_ACTIVE] || extra > accepted)
        break;
      stream_push(0, small_beats(1));
      expect_push(0, HEAD_BEATS);
      wait_traffic_done("step after a fabric reset");
      finish_step(small_tokens, 1);
      extra++;
    end
    check_equal("steps run after the fabric reset", extra, 1 + accepted - CMD_FIFO_DEPTH);
    check_engine_idle("the fabric reset with the FIFO full");
  endtask

  // rst_n alone with commands in flight: nothing from before the reset runs
  task automatic reset_core_with_queue();
    int accepted;
    $display("[%s] core reset with the command FIFO full", test_name);
    fill_command_fifo(accepted);
    wait_hclk($urandom_range(200, 0));
    #(random_ns(0.0, 2.0));
    fork
      core_reset_pulse(RESET_MIN_NS);
      begin
        wait (core_reset_edges >= core_reset_limit);
        stream_flush();
        expect_flush();
        stream_allow = 32'h7FFF_FFFF;
        stream_push(0, small_beats(1));
      end
    join
    step_count_next = 1;
    check_engine_idle("a core reset with the FIFO full");
    check_counters_zero("a core reset with the FIFO full");
    expect_push(0, HEAD_BEATS);
    push_command(step_word(small_tokens, 1));
    small_finish(1, "step after a core reset with the FIFO full");
    check_engine_idle("the step after a core reset with the FIFO full");
  endtask

  // Both resets together from a random point in traffic, with an access as each one ends
  task automatic reset_both_in_traffic();
    real delay_ns;
    real skew_ns;
    delay_ns = random_ns(50.0, 2300.0) * clk_period_ns;
    skew_ns = random_ns(-4.0, 4.0);
    $display("[%s] both resets %0.1f ns into a step, hresetn %0.3f ns after rst_n", test_name, delay_ns, skew_ns);
    small_start(2);
    #(delay_ns);
    fork
      begin
        if (skew_ns < 0.0)
          #(-skew_ns);
        core_reset_pulse(RESET_MIN_NS);
      end
      begin
        if (skew_ns > 0.0)
          #(skew_ns);
        fabric_reset_pulse(RESET_MIN_NS);
        ctrl_value = 32'h0;
        push_command_after_reset(step_word(small_tokens, 1), 1'b1);
      end
      begin
        wait (core_reset_edges >= core_reset_limit);
        stream_flush();
        expect_flush();
        stream_push(0, small_beats(1));
        expect_push(0, HEAD_BEATS);
      end
    join
    step_count_next = 1;
    check_counters_zero("both resets");
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    small_finish(1, "step after both resets");
    check_engine_idle("the step after both resets");
  endtask

  // rst_n alone while idle with the clock gates closed, then a command in the first cycle after it
  task automatic reset_core_idle();
    $display("[%s] core reset while idle", test_name);
    wait_clk($urandom_range(600, 300));
    #(random_ns(0.0, 2.0));
    core_reset_pulse(RESET_MIN_NS);
    step_count_next = 1;
    stream_push(0, small_beats(1));
    expect_push(0, HEAD_BEATS);
    push_command_after_reset(step_word(small_tokens, 1), 1'b1);
    small_finish(1, "step after an idle core reset");
    check_engine_idle("the step after an idle core reset");
  endtask

  // A reset in a given hclk cycle of a command's pointer update: the write, the crossing to clk,
  // the pop and the crossing back. The command runs at most once; if it was lost it is sent again.
  task automatic reset_in_pointer_update(input bit fabric, input int cycle);
    logic [31:0] status;
    logic [31:0] unused;
    bit response;
    bit aborted;
    int accepted_before;
    $display("[%s] %s reset in hclk cycle %0d of a command", test_name, fabric ? "fabric" : "core", cycle);
    stream_push(0, small_beats(1));
    accepted_before = stream_accepted;
    fork
      ahb_transfer(1'b1, REG_CMD, step_word(small_tokens, 1), 3'd2, 1'b0, unused, response, aborted);
      begin
        @(negedge bus_clk);
        repeat (cycle) @(negedge bus_clk);
        #(random_ns(0.0, hclk_period_ns - 0.01));
        if (fabric)
          fabric_reset_pulse(RESET_MIN_NS);
        else
          fork
            core_reset_pulse(RESET_MIN_NS);
            begin
              wait (core_reset_edges >= core_reset_limit);
              stream_flush();
              stream_push(0, small_beats(1));
            end
          join
      end
    join
    if (fabric) begin
      ctrl_value = 32'h0;
      step_count_next = -1;
    end else
      step_count_next = 1;
    wait_hclk(30);
    read_status(status);
    if (status[CORE_RESET])
      report_error("STATUS.CORE_RESET still set 30 cycles after the reset");
    if (status[CMD_REFUSED])
      ahb_write(REG_STATUS, 32'h1 << CMD_REFUSED);
    if (status[STEP_ACTIVE] && !fabric)
      report_error("a step runs after a core reset that should have ended it");
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    expect_push(0, HEAD_BEATS);
    if (status[STEP_ACTIVE]) begin
      $display("[%s]   the command was popped before the reset and runs", test_name);
    end else begin
      if (response)
        $display("[%s]   the command was refused, sent again", test_name);
      else if (aborted)
        $display("[%s]   the command was cut by the reset, sent again", test_name);
      else
        $display("[%s]   the command was taken and lost in the reset, sent again", test_name);
      if (stream_accepted != accepted_before && fabric)
        report_error("stream beats taken although no step is running");
      push_command(step_word(small_tokens, 1));
    end
    small_finish(1, "step after a reset in a pointer update");
    check_engine_idle("a reset in a pointer update");
  endtask

  task automatic test_resets();
    int first;
    load_case("small");
    small_tokens = step_tokens[0];
    check_equal("small case tokens within the resident range", small_tokens <= RESIDENT_TOKENS, 1);
    check_equal("small case heads", step_heads[0], 2);
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);

    small_start(2);
    small_finish(2, "first step");

    // Four passes over the resets, the pointer-update cycles shared out two of each reset per pass
    for (int pass = 0; pass < RESET_PASSES; pass++) begin
      // Each pass after the first draws a new phase of hclk against clk
      if (pass > 0) begin
        hclk_shift_ns = $urandom_range(1999, 1) * 0.001;
        wait (hclk_shift_ns == 0.0);
      end
      $display("[%s] pass %0d, hclk offset %.3f ns", test_name, pass, hclk_offset_ns);
      reset_core_in_traffic();
      reset_fabric_with_queue();
      reset_core_with_queue();
      reset_both_in_traffic();
      reset_core_idle();
      reset_long_core();
      first = 2 * ((seed - 1 + pass) % RESET_PASSES);
      for (int cycle = first; cycle < first + 2; cycle++) begin
        reset_in_pointer_update(1'b1, cycle);
        reset_in_pointer_update(1'b0, cycle);
      end
    end

    small_start(2);
    small_finish(2, "last step");
  endtask

  // A good step with a second STEP queued behind it whose stream starts with a W_UV beat where the
  // QUERY belongs. The order error comes a few cycles after the first step's end, while its STEP_DONE
  // is still on its way to the fabric side, and STATUS must show both events.
  task automatic order_error_behind_step();
    logic [31:0] status;
    int polls;
    $display("[%s] order error in the first beat of a step queued behind a good one", test_name);
    write_ctrl(IRQ_ERROR_EN);
    stream_push(0, small_beats(1));
    expect_push(0, HEAD_BEATS);
    stream_push(VECTOR_BEATS, 40);
    push_command(step_word(small_tokens, 1));
    push_command(step_word(small_tokens, 1));
    wait_traffic_done("a step followed by a step with a bad first beat");
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[ORDER_ERROR] && polls < 100);
    check_equal("STATUS after a step and an order error in the next (STEP_DONE, ORDER_ERROR and ERROR_STATE)", status,
                (32'h1 << STEP_DONE) | (32'h1 << ORDER_ERROR) | (32'h1 << ERROR_STATE));
    order_error_state = status[ORDER_ERROR];
    check_irq(1'b1, "with ORDER_ERROR set and IRQ_ERROR_EN");
    read_step_results();
    check_equal("STEP_COUNT of the step before the order error", step_count, step_count_next);
    check_equal("PERF_LOGITS of the step before the order error", perf_logits, small_tokens);
    step_count_next = step_count + 1;
    ahb_write(REG_STATUS, 32'h1 << ORDER_ERROR);
    check_irq(1'b0, "after ORDER_ERROR was cleared, with STEP_DONE set and IRQ_DONE_EN clear");
    read_status(status);
    check_equal("STATUS after ORDER_ERROR was cleared, before CLEAR", status, (32'h1 << STEP_DONE) | (32'h1 << ERROR_STATE));
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    check_irq(1'b1, "with STEP_DONE set once IRQ_DONE_EN is set");
    ahb_write(REG_STATUS, 32'h1 << STEP_DONE);
    check_irq(1'b0, "after STEP_DONE was cleared");
    order_error_state = 1'b0;
    push_command(clear_word());

    // Beats offered before the core pops CLEAR are discarded, so the next stream waits for it
    wait_hclk(20);
  endtask

  // Capture runs with scan_mode high and scan_en low on one test clock. The small case must run as in
  // function, and the port resets must act without synchronizer delay.

  // rst_n falls in the address phase of a STATUS read, whose data phase then follows the first edge of
  // the reset. It is held for 8 cycles, and its release is followed by back-to-back reads.
  task automatic capture_core_reset();
    logic [31:0] status;
    logic [31:0] unused;
    bit response;
    bit aborted;
    real release_ns;
    int edges;
    int first_clear;
    $display("[%s] core reset in a two-head step", test_name);
    small_start(2);
    wait_clk($urandom_range(1500, 100));
    rst_n = 1'b0;
    ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b1, status, response, aborted);
    check_equal("STATUS in the data phase after the first edge of a core reset in capture", status,
                32'h1 << CORE_RESET);
    ahb_transfer(1'b1, REG_CMD, step_word(small_tokens, 1), 3'd2, 1'b0, unused, response, aborted);
    if (!response)
      report_error("command in the second cycle of a core reset in capture not refused with ERROR");
    read_status(status);
    check_equal("STATUS after a refused command in a core reset in capture", status,
                (32'h1 << CORE_RESET) | (32'h1 << CMD_REFUSED));
    ahb_write(REG_STATUS, 32'h1 << CMD_REFUSED);
    stream_flush();
    expect_flush();
    wait_clk(8);
    rst_n = 1'b1;
    release_ns = $realtime;
    first_clear = -1;
    for (int read = 0; read < 8 && first_clear < 0; read++) begin
      ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, read == 0, status, response, aborted);
      edges = int'((ahb_end_ns - release_ns - clk_low_ns) / clk_period_ns);
      $display("[%s]   STATUS %h in the data phase after %0d edges from the release", test_name, status, edges);
      if (!status[CORE_RESET])
        first_clear = edges;
    end
    $display("[%s]   STATUS.CORE_RESET reads 0 after %0d edges from the release", test_name, first_clear);
    if (first_clear < 0 || first_clear > CAPTURE_RELEASE_EDGES)
      report_error($sformatf("STATUS.CORE_RESET still set %0d edges after the core reset was released in capture",
                             CAPTURE_RELEASE_EDGES));
    step_count_next = 1;
    check_counters_zero("a core reset in capture");
    check_engine_idle("a core reset in capture");
    small_start(1);
    small_finish(1, "step after a core reset in capture");
  endtask

  // hresetn falls with STEP_DONE and IRQ_DONE_EN set: ahb_irq is low after the first edge, and an
  // access in the first cycle after the release completes without wait states
  task automatic capture_fabric_reset();
    logic [31:0] status;
    bit response;
    bit aborted;
    int polls;
    $display("[%s] fabric reset with ahb_irq high", test_name);
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    small_start(1);
    wait_traffic_done("step before a fabric reset in capture");
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (!status[STEP_DONE] && polls < 100);
    check_irq(1'b1, "with STEP_DONE set before a fabric reset in capture");
    wait_hclk(1);
    hresetn = 1'b0;
    wait_hclk(1);
    #0.001;
    if (ahb_irq !== 1'b0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
      report_error($sformatf("AHB outputs one edge into a fabric reset in capture: irq %b hreadyout %b hresp %b hrdata %h, expected 0 1 0 0",
                             ahb_irq, ahb_hreadyout, ahb_hresp, ahb_hrdata));
    wait_hclk(8);
    hresetn = 1'b1;
    ahb_transfer(1'b0, REG_STATUS, 32'h0, 3'd2, 1'b1, status, response, aborted);
    check_equal("STATUS in the first access after a fabric reset in capture", status, 0);
    check_equal("wait states of the first access after a fabric reset in capture", ahb_data_waits, 0);
    ctrl_value = 32'h0;
    step_count_next = -1;
    check_counters_zero("a fabric reset in capture");
    check_irq(1'b0, "after a fabric reset in capture");
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
  endtask

  task automatic test_capture();
    load_case("small");
    small_tokens = step_tokens[0];
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    small_start(2);
    small_finish(2, "first step in capture");
    capture_core_reset();
    capture_fabric_reset();
    small_start(2);
    small_finish(2, "last step in capture");
    check_engine_idle("the steps in capture");
  endtask

  // Order-error recovery, scan shift and fill rate

  // Software stops its source: no new beat is offered, and a beat already on offer stays until taken
  task automatic stream_stop();
    int polls;
    stream_allow = stream_accepted + (s_axis_tvalid ? 1 : 0);
    polls = 0;
    while (s_axis_tvalid && polls < STALL_LIMIT_CYCLES) begin
      @(negedge core_clk);
      #0.002;
      polls++;
    end
    if (s_axis_tvalid)
      report_error("stream beat on offer not taken after the source was stopped");
    stream_flush();
    stream_allow = 32'h7FFF_FFFF;
  endtask

  task automatic poll_status(input int field, input bit value, input int reads, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[field] !== value && polls < reads);
  endtask

  task automatic wait_accepted(input int count, input string what);
    int polls;
    polls = 0;
    while (stream_accepted < count && polls < STALL_LIMIT_CYCLES) begin
      @(negedge core_clk);
      polls++;
    end
    if (stream_accepted < count)
      report_error($sformatf("%s: %0d stream beats taken, expected %0d", what, stream_accepted, count));
  endtask

  // Both resets at once, from any state, with the bench's queues emptied
  task automatic reset_both(input real length_ns);
    logic [31:0] status;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait (core_reset_edges >= core_reset_limit && fabric_reset_edges >= fabric_reset_limit);
    stream_flush();
    expect_flush();
    stream_allow = 32'h7FFF_FFFF;
    output_ready_percent = 100;
    order_error_state = 1'b0;
    #(length_ns);
    avoid_hclk_edge();
    rst_n = 1'b1;
    hresetn = 1'b1;
    poll_status(CORE_RESET, 1'b0, 50, status);
    if (status[CORE_RESET])
      report_error("STATUS.CORE_RESET still set 50 reads after both resets");
    check_registers_after_reset();
    step_count_next = 1;
  endtask

  // After CLEAR has been written, ERROR_STATE falls once the core has popped it; beats offered before
  // then would be dropped, so the next stream starts after that and a margin
  task automatic wait_clear_taken(input string what);
    logic [31:0] status;
    poll_status(ERROR_STATE, 1'b0, 50, status);
    if (status[ERROR_STATE])
      report_error($sformatf("%s: STATUS.ERROR_STATE still set 50 reads after CLEAR (STATUS %h)", what, status));
    wait_hclk(20);
  endtask

  // An order error while an output beat waits for m_axis_tready: the beat stays on the bus, unchanged,
  // until its handshake, and the aborted step sends nothing after it
  task automatic abort_hold();
    logic [31:0] status;
    logic [263:0] good_beat;
    logic [127:0] held_data;
    logic held_last;
    int bad_index;
    int base;
    int received;
    int polls;
    $display("[%s] order error while an output beat waits for m_axis_tready", test_name);
    load_case("small");
    small_tokens = step_tokens[0];
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);

    // Head 0 goes in whole with m_axis held, then a query beat of head 1 with an unknown kind
    bad_index = HEAD_LOAD_BEATS + VECTOR_BEATS * small_tokens;
    good_beat = stream_mem[bad_index];
    stream_mem[bad_index][263:260] = 4'h9;
    output_ready_percent = 0;
    base = stream_accepted;
    received = beats_received;
    stream_allow = base + bad_index;
    stream_push(0, small_beats(2));
    expect_push(0, 1);
    push_command(step_word(small_tokens, 2));
    polls = 0;
    while (m_axis_tvalid !== 1'b1 && polls < STALL_LIMIT_CYCLES) begin
      @(negedge core_clk);
      #0.002;
      polls++;
    end
    if (m_axis_tvalid !== 1'b1) begin
      report_error("head 0's first output beat never offered");
      stream_mem[bad_index] = good_beat;
      return;
    end
    held_data = m_axis_tdata;
    held_last = m_axis_tlast;
    stream_allow = base + bad_index + 1;
    wait_accepted(base + bad_index + 1, "bad beat behind head 0");
    poll_status(ORDER_ERROR, 1'b1, 100, status);
    if (!status[ORDER_ERROR])
      report_error($sformatf("ORDER_ERROR not set after a beat of kind 9 (STATUS %h)", status));
    order_error_state = 1'b1;

    // The beat stays offered for as long as m_axis_tready stays low
    wait_clk(300);
    #0.002;
    if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last)
      report_error($sformatf("300 cycles after the order error with m_axis_tready low: tvalid %b, tdata %h tlast %b, expected the held beat %h tlast %b",
                             m_axis_tvalid, m_axis_tdata, m_axis_tlast, held_data, held_last));
    stream_stop();
    stream_mem[bad_index] = good_beat;

    // Its handshake, and no beat after it
    output_ready_percent = 100;
    wait_clk(1000);
    check_equal("m_axis beats of the aborted step (head 0's held beat only)", beats_received - received, 1);
    if (!expect_idle())
      expect_flush();

    order_error_state = 1'b0;
    push_command(clear_word());
    ahb_write(REG_STATUS, 32'h1 << ORDER_ERROR);
    check_irq(1'b0, "after ORDER_ERROR was cleared");
    wait_clear_taken("abort with m_axis held");
    small_start(2);
    small_finish(2, "step after an abort with m_axis held");
    check_engine_idle("the step after an abort with m_axis held");
  endtask

  // Commands queued behind a step that an order error aborts are discarded, CLEAR included. Software
  // waits for ERROR_STATE, stops its source, and writes CLEAR and the step again. Part A has its bad
  // beat in head 0's W_UV slice with the source running on. In part B head 0's last page lacks tlast
  // and the source sends head 1 after a pause, before software looks at STATUS.
  task automatic recover_step(input int tokens, input int stream_first, input int load_first, input int page_first,
                              input int expect_first, input string what);
    logic [31:0] status;
    push_command(clear_word());
    push_command(step_word(tokens, 1));
    ahb_write(REG_STATUS, 32'h1 << ORDER_ERROR);
    poll_status(STEP_ACTIVE, 1'b1, 200, status);
    if (!status[STEP_ACTIVE]) begin
      report_error($sformatf("%s: the STEP written after CLEAR does not run (STATUS %h)", what, status));
      return;
    end
    if (stream_first >= 0)
      stream_push(stream_first, step_stream_beats(tokens, 1));
    else begin
      stream_push(load_first, HEAD_LOAD_BEATS);
      stream_push(page_first, VECTOR_BEATS * tokens);
    end
    expect_push(expect_first, HEAD_BEATS);
    wait_traffic_done(what);
    finish_step(tokens, 1);
    read_status(status);
    if (status[ORDER_ERROR])
      report_error($sformatf("%s: ORDER_ERROR raised again (STATUS %h)", what, status));
    if (status[ERROR_STATE])
      report_error($sformatf("%s: STATUS.ERROR_STATE set after the step (STATUS %h)", what, status));
    check_engine_idle(what);
  endtask

  task automatic abort_queue();
    logic [31:0] status;
    logic [263:0] good_beat;
    int tokens;
    int bad_index;
    int first_beats;
    int received;

    // Part A: N 64, H 2 with a CLEAR and a STEP of N 64, H 1 queued behind it; head 2's packets feed the second
    $display("[%s] order error in head 0's W_UV slice with CLEAR and a STEP queued", test_name);
    load_case("workload");
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    tokens = step_tokens[0];
    first_beats = step_stream_beats(tokens, 2);
    bad_index = VECTOR_BEATS + 512;
    good_beat = stream_mem[bad_index];
    stream_mem[bad_index][263:260] = 4'h9;
    push_command(step_word(tokens, 2));
    push_command(clear_word());
    push_command(step_word(tokens, 1));
    stream_push(0, first_beats);
    poll_status(ORDER_ERROR, 1'b1, 200, status);
    if (!status[ORDER_ERROR])
      report_error($sformatf("part A: ORDER_ERROR not set after a beat of kind 9 (STATUS %h)", status));
    stream_stop();
    stream_mem[bad_index] = good_beat;
    poll_status(ERROR_STATE, 1'b1, 20, status);
    if (!status[ERROR_STATE])
      report_error($sformatf("part A: STATUS.ERROR_STATE not set after an order error (STATUS %h)", status));
    recover_step(tokens, -1, first_beats, HEAD_LOAD_BEATS, 2 * HEAD_BEATS, "part A, the step written after CLEAR");

    // Part B: N 383, H 2 streamed, head 0's last beat without tlast, CLEAR and a STEP of N 383, H 1 queued;
    // head 2's packets feed the second step
    $display("[%s] head 0 ends without tlast, CLEAR and a STEP queued, head 1 sent after a pause", test_name);
    load_case("stream383");
    tokens = step_tokens[0];
    first_beats = step_stream_beats(tokens, 1);
    bad_index = first_beats - 1;
    good_beat = stream_mem[bad_index];
    stream_mem[bad_index][256] = 1'b0;
    received = beats_received;
    push_command(step_word(tokens, 2));
    push_command(clear_word());
    push_command(step_word(tokens, 1));
    stream_push(0, first_beats);
    wait_traffic_done("part B, head 0 of the aborted step");
    wait_clk(200);
    stream_push(first_beats, first_beats);
    wait_traffic_done("part B, head 1 of the aborted step");
    stream_mem[bad_index] = good_beat;
    poll_status(ORDER_ERROR, 1'b1, 20, status);
    if (!status[ORDER_ERROR])
      report_error($sformatf("part B: ORDER_ERROR not set after a page without tlast (STATUS %h)", status));
    poll_status(ERROR_STATE, 1'b1, 20, status);
    if (!status[ERROR_STATE])
      report_error($sformatf("part B: STATUS.ERROR_STATE not set after an order error (STATUS %h)", status));
    check_equal("part B: m_axis beats before the step written after CLEAR", beats_received - received, 0);
    recover_step(tokens, 2 * first_beats, 0, 0, 2 * HEAD_BEATS, "part B, the step written after CLEAR");
  endtask

  // A fabric reset alone leaves the core in its error state, and STATUS.ERROR_STATE shows it until
  // software writes CLEAR. The order error comes before the reset, or while hresetn is low.
  task automatic abort_reset_case(input bit during_reset);
    logic [31:0] status;
    logic [263:0] good_beat;
    int bad_index;
    int base;
    real length_ns;
    string what;
    what = during_reset ? "order error while hresetn is low" : "fabric reset after an order error";
    $display("[%s] %s", test_name, what);
    bad_index = $urandom_range(VECTOR_BEATS - 1, 1);
    good_beat = stream_mem[bad_index];
    stream_mem[bad_index][263:260] = 4'h9;
    length_ns = random_ns(16.0, 26.0);
    base = stream_accepted;
    stream_allow = base + bad_index;
    stream_push(0, small_beats(1));
    push_command(step_word(small_tokens, 1));
    wait_accepted(base + bad_index, what);
    if (during_reset) begin
      fork
        fabric_reset_pulse(length_ns);
        begin
          #(length_ns / 4.0);
          stream_allow = base + bad_index + 1;
        end
      join
    end else begin
      stream_allow = base + bad_index + 1;
      poll_status(ORDER_ERROR, 1'b1, 100, status);
      if (!status[ORDER_ERROR])
        report_error($sformatf("%s: ORDER_ERROR not set after a beat of kind 9 (STATUS %h)", what, status));
      wait_hclk($urandom_range(20, 0));
      #(random_ns(0.0, 2.0));
      fabric_reset_pulse(length_ns);
    end
    ctrl_value = 32'h0;
    step_count_next = -1;
    $display("[%s]   hresetn low for %0.1f ns, bad beat %0d", test_name, length_ns, bad_index);
    if (stream_accepted != base + bad_index + 1)
      report_error($sformatf("%s: %0d beats of the step taken, expected %0d", what, stream_accepted - base, bad_index + 1));
    stream_stop();
    stream_mem[bad_index] = good_beat;

    // STATUS shows the error state, and keeps showing it, until CLEAR
    poll_status(ERROR_STATE, 1'b1, 10, status);
    if (!status[ERROR_STATE])
      report_error($sformatf("%s: STATUS.ERROR_STATE not set after the fabric reset (STATUS %h)", what, status));
    wait_hclk(200);
    read_status(status);
    if (!status[ERROR_STATE] || status[STEP_ACTIVE])
      report_error($sformatf("%s: STATUS %h 200 cycles after the fabric reset, expected ERROR_STATE", what, status));
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    push_command(clear_word());
    wait_clear_taken(what);
    if (status[ORDER_ERROR])
      ahb_write(REG_STATUS, 32'h1 << ORDER_ERROR);
    small_start(1);
    small_finish(1, {"step after a ", what});
    check_engine_idle({"the step after a ", what});
  endtask

  task automatic abort_reset();
    load_case("small");
    small_tokens = step_tokens[0];
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    abort_reset_case(1'b0);
    abort_reset_case(1'b1);
  endtask

  // CLEAR, STEP B, CLEAR and STEP C written back to back in the error state. The first CLEAR ends the
  // error state and B runs. The second CLEAR is written before ERROR_STATE reads 0, so it still carries
  // the error state that the first one ended. B's head 0 ends without tlast, and its abort must discard
  // the second CLEAR and C, so the core stays in the error state and drops B's head 1 with ready high.
  task automatic abort_stale_clear();
    logic [31:0] status;
    logic [31:0] words [4];
    logic [31:0] wrong_status;
    int tokens;
    int head_beats;
    int second_head;
    int received;
    int status_reads;
    int wrong_reads;
    int ready_low;
    int ready_low_first;
    bit draining;

    // An order error in the first beat of a one-head step
    $display("[%s] stale CLEAR queued behind a STEP that an order error aborts", test_name);
    load_case("small");
    small_tokens = step_tokens[0];
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    stream_mem[0][263:260] = 4'hF;
    stream_push(0, small_beats(1));
    push_command(step_word(small_tokens, 1));
    poll_status(ORDER_ERROR, 1'b1, 100, status);
    if (!status[ORDER_ERROR])
      report_error($sformatf("ORDER_ERROR not set after a first beat of kind 15 (STATUS %h)", status));
    stream_stop();
    poll_status(ERROR_STATE, 1'b1, 20, status);
    check_equal("STATUS after an order error in the first beat (ORDER_ERROR and ERROR_STATE)", status,
                (32'h1 << ORDER_ERROR) | (32'h1 << ERROR_STATE));
    ahb_write(REG_STATUS, 32'h1 << ORDER_ERROR);
    check_irq(1'b0, "after ORDER_ERROR was cleared");

    // B and C stream 274 tokens, so their last page holds 18. Their beats come from the 383-token case,
    // whose heads have the same packets up to a longer last page. B's head 0 stops after 274 tokens,
    // where that case has no tlast, and head 1 gets its tlast there.
    load_case("stream383");
    tokens = 274;
    head_beats = step_stream_beats(tokens, 1);
    second_head = step_stream_beats(step_tokens[0], 1);
    check_equal("tlast of B's last beat of head 0, taken from the 383-token case", stream_mem[head_beats - 1][256], 0);
    stream_mem[second_head + head_beats - 1][256] = 1'b1;

    // CLEAR's data phase ends at edge E and the second CLEAR's at E + 2, before ERROR_STATE can fall.
    // We write without idle cycles, because with one between writes, as push_command leaves, the second
    // CLEAR ends at E + 4 and may already carry the error state's end.
    words[0] = clear_word();
    words[1] = step_word(tokens, 2);
    words[2] = clear_word();
    words[3] = step_word(tokens, 1);
    push_commands_back_to_back(words);
    $display("[%s]   %h %h %h %h written in four consecutive hclk cycles", test_name, words[0], words[1], words[2],
             words[3]);
    poll_status(STEP_ACTIVE, 1'b1, 50, status);
    check_equal("STATUS once B runs after the first CLEAR (STEP_ACTIVE)", status, 32'h1 << STEP_ACTIVE);

    // B's head 0 back to back, its last beat without tlast
    received = beats_received;
    stream_push(0, head_beats);
    wait_traffic_done("B's head 0, its last page without tlast");

    // Head 1 after a pause. The core stays in the error state and drops it, ready high.
    draining = 1'b1;
    status_reads = 0;
    wrong_reads = 0;
    wrong_status = 32'h0;
    ready_low = 0;
    ready_low_first = 0;
    fork
      begin
        wait_clk(200);
        stream_push(second_head, head_beats);
        wait_traffic_done("B's head 1 in the error state");
        draining = 1'b0;
      end
      while (draining) begin
        @(negedge core_clk);
        #0.002;
        if (s_axis_tready !== 1'b1) begin
          if (ready_low == 0)
            ready_low_first = clk_cycle;
          ready_low++;
        end
      end
      begin
        poll_status(ERROR_STATE, 1'b1, 10, status);
        if (!status[ERROR_STATE])
          report_error($sformatf("STATUS.ERROR_STATE not set after B's abort (STATUS %h)", status));
        while (draining) begin
          read_status(status);
          status_reads++;
          if (!status[ERROR_STATE] || status[STEP_ACTIVE]) begin
            if (wrong_reads == 0)
              wrong_status = status;
            wrong_reads++;
          end
        end
      end
    join
    $display("[%s]   B's head 1 offered, %0d STATUS reads meanwhile", test_name, status_reads);
    if (wrong_reads > 0)
      report_error($sformatf("%0d of %0d STATUS reads while B's head 1 was offered show the error state ended or a step running, the first %h",
                             wrong_reads, status_reads, wrong_status));
    if (ready_low > 0)
      report_error($sformatf("s_axis_tready low in %0d cycles after B's abort, the first at clk cycle %0d",
                             ready_low, ready_low_first));
    read_status(status);
    check_equal("STATUS after B's head 1 (ORDER_ERROR and ERROR_STATE)", status,
                (32'h1 << ORDER_ERROR) | (32'h1 << ERROR_STATE));

    // A step run on head 1 would send its outputs within about 1,000 cycles of the last beat
    wait_clk(2000);
    check_equal("m_axis beats after B's abort", beats_received - received, 0);

    // A CLEAR written in B's error state ends it, and a short step runs on its own data
    ahb_write(REG_STATUS, 32'h1 << ORDER_ERROR);
    check_irq(1'b0, "after ORDER_ERROR was cleared");
    read_status(status);
    check_equal("STATUS before the CLEAR of B's error state (ERROR_STATE)", status, 32'h1 << ERROR_STATE);
    push_command(clear_word());
    wait_clear_taken("CLEAR after B's abort");
    read_status(status);
    check_equal("STATUS after the CLEAR of B's error state", status, 0);
    load_case("small");
    small_start(2);
    small_finish(2, "step after the stale CLEAR");
    check_engine_idle("the step after the stale CLEAR");
  endtask

  task automatic test_abort();
    abort_hold();
    reset_both(RESET_MIN_NS * 2.0);
    abort_queue();
    reset_both(RESET_MIN_NS * 2.0);
    abort_reset();
    reset_both(RESET_MIN_NS * 2.0);
    abort_stale_clear();
  endtask

  // Scan shift during a step: clk and hclk stop low, the four test clocks shift for 100 cycles with every
  // other input held, and the return to function applies both resets
  task automatic shift_cycles(input int cycles);
    real quarter_ns;
    quarter_ns = SCAN_PERIOD_NS / 4.0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk0 = 1'b1;
      scan_clk2 = 1'b0;
      #(quarter_ns);
      scan_clk1 = 1'b1;
      scan_clk3 = 1'b0;
      #(quarter_ns);
      scan_clk2 = 1'b1;
      scan_clk0 = 1'b0;
      #(quarter_ns);
      scan_clk3 = 1'b1;
      scan_clk1 = 1'b0;
      #(quarter_ns);
    end
    scan_clk2 = 1'b0;
    #(quarter_ns);
    scan_clk3 = 1'b0;
  endtask

  task automatic test_scan_shift();
    logic [31:0] status;
    int ready_percent;
    int tokens;
    int base;
    int delay;
    load_case("workload");
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    tokens = step_tokens[1];
    base = stream_accepted;
    stream_push(segment_start[1], step_stream_beats(tokens, 2));
    expect_push(expect_start[1], 2 * HEAD_BEATS);
    push_command(step_word(tokens, 2));
    wait_accepted(base + HEAD_LOAD_BEATS + 40 * VECTOR_BEATS, "head 0's load and 40 tokens of page 0");
    delay = $urandom_range(1900, 1400);
    wait_clk(delay);
    read_status(status);
    if (!status[STEP_ACTIVE])
      report_error($sformatf("the step is not running before the shift (STATUS %h)", status));
    $display("[%s] shift %0d cycles after head 0's load and 40 tokens, %0d stream beats taken", test_name, delay,
             stream_accepted - base);

    // Functional clocks stopped low, then shift
    functional_clocks_held = 1'b1;
    #(2.0 * hclk_period_ns);
    if (clk !== 1'b0 || hclk !== 1'b0)
      report_error("clk or hclk not stopped low");
    #(SCAN_PERIOD_NS);
    scan_mode = 1'b1;
    #(SCAN_PERIOD_NS);
    scan_en = 1'b1;
    #(SCAN_PERIOD_NS);
    shift_cycles(100);
    #(SCAN_PERIOD_NS);
    scan_en = 1'b0;
    #(SCAN_PERIOD_NS);
    scan_mode = 1'b0;
    #(SCAN_PERIOD_NS);

    // Return to function: both resets from before the clocks start, since the state is arbitrary.
    // Shift leaves m_axis_tvalid at any value until the reset reaches it (the interface, Resets),
    // so the sink takes nothing until the reset is over.
    ready_percent = output_ready_percent;
    output_ready_percent = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    stream_job_head = stream_job_tail;
    stream_left = 0;
    s_axis_tvalid = 1'b0;
    stream_ready_seen = 1'b0;
    expect_job_head = expect_job_tail;
    expect_left = 0;
    output_valid_seen = 1'b0;
    m_axis_tready = 1'b0;
    functional_clocks_held = 1'b0;
    reset_both(RESET_MIN_NS * 2.0);
    output_ready_percent = ready_percent;

    // The step again, from its command
    stream_push(segment_start[1], step_stream_beats(tokens, 2));
    expect_push(expect_start[1], 2 * HEAD_BEATS);
    push_command(step_word(tokens, 2));
    wait_traffic_done("step after the return from scan shift");
    finish_step(tokens, 2);
    check_engine_idle("the step after the return from scan shift");
  endtask

  // Streamed steps with the fill offered back to back and m_axis always ready. At the fill port a head's
  // pages take their 16N beats in as many cycles, with no page beat after the first held for a buffer,
  // and head 0 takes 16N + 1,040.
  task automatic fill_rate_case(input string name);
    int tokens;
    int heads;
    int head_beats;
    int first;
    int pages_first;
    int last;
    int held;
    int hold;
    int longest;
    int longest_index;
    load_case(name);
    tokens = step_tokens[0];
    heads = step_heads[0];
    head_beats = HEAD_LOAD_BEATS + VECTOR_BEATS * tokens;
    check_equal({"case ", name, " streamed"}, tokens > RESIDENT_TOKENS, 1);
    stream_gap_percent = 0;
    output_ready_percent = 100;
    run_loaded_case(1'b0);
    for (int head = 0; head < heads; head++) begin
      first = head * head_beats;
      pages_first = first + HEAD_LOAD_BEATS;
      last = first + head_beats - 1;

      // Head 0 from its third beat, since the edge buffer takes two beats before the step starts
      if (head == 0) begin
        held = (fill_cycle[last] - fill_cycle[2]) - (last - 2);
        $display("[%s]   head 0: %0d beats in %0d cycles at the fill port (16N + 1040 = %0d)", test_name, head_beats,
                 head_beats + held, head_beats);
        if (held > FILL_RATE_SLACK_CYCLES)
          report_error($sformatf("case %s head 0: %0d cycles at the fill port, more than 16N + 1040 = %0d by %0d (allowed %0d)",
                                 name, head_beats + held, head_beats, held, FILL_RATE_SLACK_CYCLES));
      end else
        $display("[%s]   head %0d: first page beat taken %0d cycles after its W_UV slice", test_name, head,
                 fill_cycle[pages_first] - fill_cycle[pages_first - 1]);

      // The page stream
      held = (fill_cycle[last] - fill_cycle[pages_first]) - (last - pages_first);
      longest = 0;
      longest_index = pages_first;
      for (int index = pages_first + 1; index <= last; index++) begin
        hold = fill_cycle[index] - fill_cycle[index - 1] - 1;
        if (hold > longest) begin
          longest = hold;
          longest_index = index;
        end
      end
      $display("[%s]   head %0d: %0d page beats in %0d cycles, longest hold %0d cycles at page %0d", test_name, head,
               last - pages_first + 1, last - pages_first + 1 + held, longest,
               (longest_index - pages_first) / (VECTOR_BEATS * PAGE_TOKENS));
      if (held > FILL_RATE_SLACK_CYCLES)
        report_error($sformatf("case %s head %0d: %0d page beats in %0d cycles at the fill port, %0d more (allowed %0d)",
                               name, head, last - pages_first + 1, last - pages_first + 1 + held, held,
                               FILL_RATE_SLACK_CYCLES));
      if (longest > PAGE_HOLD_LIMIT_CYCLES)
        report_error($sformatf("case %s head %0d: s_axis_tready held beat %0d of page %0d back for %0d cycles",
                               name, head, (longest_index - pages_first) % (VECTOR_BEATS * PAGE_TOKENS),
                               (longest_index - pages_first) / (VECTOR_BEATS * PAGE_TOKENS), longest));
    end
  endtask

  task automatic test_fill_rate();
    write_ctrl(IRQ_DONE_EN | IRQ_ERROR_EN);
    fill_rate_case("stream383");
    fill_rate_case("flatstream");
  endtask

  // Run

  initial begin : main
    error_count = 0;
    mismatch_count = 0;
    clk_cycle = 0;
    hclk_cycle = 0;
    started = 1'b0;
    clocks_run = 1'b0;
    functional_clocks_held = 1'b0;
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    stream_job_head = 0;
    stream_job_tail = 0;
    stream_index = 0;
    stream_left = 0;
    stream_accepted = 0;
    stream_allow = 32'h7FFF_FFFF;
    stream_gap_percent = 0;
    stream_last_cycle = 0;
    stream_flush_request = 1'b0;
    stream_ready_seen = 1'b0;
    order_error_state = 1'b0;
    expect_job_head = 0;
    expect_job_tail = 0;
    expect_index = 0;
    expect_left = 0;
    expect_job_base = 0;
    beats_received = 0;
    output_last_cycle = 0;
    expect_flush_request = 1'b0;
    output_valid_seen = 1'b0;
    output_data_seen = 128'h0;
    output_last_seen = 1'b0;
    output_reset_seen = 1'b1;
    output_ready_percent = 100;
    output_stall_until = 0;
    long_stall_count = 0;
    stall_until_quiet = 1'b0;
    long_stall_start = 0;
    for (int head = 0; head < EXPECT_DEPTH / HEAD_BEATS; head++) begin
      long_stall_head[head] = 1'b0;
      long_stall_done[head] = 1'b0;
      long_stall_accepted[head] = 0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++)
      beat_time_ns[i] = 0.0;
    ahb_busy = 1'b0;
    ahb_end_ns = 0.0;
    ahb_data_waits = 0;
    ctrl_value = 32'h0;
    step_count_next = 1;
    run_start_ns = 0.0;

    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'h0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 256'h0;
    s_axis_tuser = 4'h0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_option))
      case_option = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    if (!$value$plusargs("hclk_ns=%f", hclk_period_ns))
      hclk_period_ns = 2.0;
    void'($urandom(seed));

    // Capture mode from power-up
    capture_mode = (test_name == "capture");
    core_reset_limit = CORE_RESET_EDGES;
    fabric_reset_limit = FABRIC_RESET_EDGES;
    if (capture_mode) begin
      if (!$value$plusargs("scan_ns=%f", clk_period_ns))
        clk_period_ns = SCAN_PERIOD_NS;
      hclk_period_ns = clk_period_ns;
      core_reset_limit = CORE_RESET_EDGES - SYNC_EDGES;
      fabric_reset_limit = FABRIC_RESET_EDGES - SYNC_EDGES;
      scan_mode = 1'b1;
    end
    clk_high_ns = $floor(clk_period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    hclk_offset_ns = capture_mode ? clk_low_ns : $urandom_range(1999, 0) * 0.001;
    case (test_name)
      "workload": watchdog_ns = 60000.0;
      "stream384": watchdog_ns = 80000.0;
      "flat": watchdog_ns = 70000.0;
      "range": watchdog_ns = 40000.0;
      "backpressure": watchdog_ns = 120000.0;
      "resets": watchdog_ns = 400000.0;
      "orderbad": watchdog_ns = 40000.0;
      "capture": watchdog_ns = 25000.0 * clk_period_ns;
      "abort": watchdog_ns = 100000.0;
      "abort_hold", "abort_queue", "abort_reset", "abort_stale_clear": watchdog_ns = 50000.0;
      "scan_shift": watchdog_ns = 40000.0;
      "fill_rate": watchdog_ns = 60000.0;
      "case": watchdog_ns = 200000.0;
      default: watchdog_ns = 10000.0;
    endcase
    if (capture_mode)
      $display("[%s] seed %0d, scan_mode 1, scan_en 0, scan_clk0 to 3 as one clock of %0.3f ns, clk and hclk parked high",
               test_name, seed, clk_period_ns);
    else
      $display("[%s] seed %0d, clk %0.3f ns, hclk %0.3f ns at offset %0.3f ns", test_name, seed, clk_period_ns,
               hclk_period_ns, hclk_offset_ns);
    clocks_run = 1'b1;

    power_on_reset(test_name == "resets" ? RESET_MIN_NS : 40.0);
    output_ready_percent = 100;

    case (test_name)
      "workload": test_workload();
      "stream384": begin
        test_single("stream384", 1'b1);
        test_single("stream383", 1'b1);
      end
      "flat": test_flat();
      "range": test_range();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "orderbad": test_orderbad();
      "capture": test_capture();
      "abort": test_abort();
      "abort_hold": abort_hold();
      "abort_queue": abort_queue();
      "abort_reset": abort_reset();
      "abort_stale_clear": abort_stale_clear();
      "scan_shift": test_scan_shift();
      "fill_rate": test_fill_rate();
      "case": test_single(case_option, 1'b0);
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    wait_traffic_done("end of run");
    wait_clk(100);
    // Idle window for power: the last 80 cycles, after the root clock gates have closed
    if (test_name == "workload") begin
      $display("FIGURE idle_start_ns %0.1f", $realtime - 80 * clk_period_ns);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
    end
    if (!expect_idle())
      report_error("expected output beats still missing at the end");
    if (test_name != "workload")
      $display("FIGURE cycles %0.0f", ($realtime - run_start_ns) / clk_period_ns);
    $display("[%s] %0d output beats checked, %0d stream beats sent, %0.1f ns", test_name, beats_received,
             stream_accepted, $realtime);
    if (mismatch_count > 0)
      $display("[%s] %0d output beats differ from the vectors", test_name, mismatch_count);
    if (error_count == 0 && mismatch_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
