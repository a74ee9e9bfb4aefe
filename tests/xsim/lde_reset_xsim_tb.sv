`timescale 1ps / 100fs

// Four-state reset simulation of lde_engine from an all-X start
module lde_reset_xsim_tb;
  import lde_pkg::*;

  localparam realtime CLK_PERIOD = 943.0;
  localparam realtime HCLK_PERIOD = 2000.0;
  localparam realtime HCLK_OFFSET = 317.0;
  localparam realtime DRIVE_DELAY = 250.0;

  // The state stays X until the resets are asserted, off both clock grids
  localparam int RESET_START_PS = 20123;
  localparam int RESET_MIN_PS = 16000;

  // Every control output must be known at every sampling edge from this one on, counted in its
  // own clock from the later reset release (edge 1 is the first edge after it). The minimum reset
  // length already covers the synchronizers and the shard pipeline, so the reset values are in
  // place when the ports release.
  localparam int KNOWN_FROM_EDGE = 1;

  localparam int IDLE_CLK_CYCLES = 64;

  // The root gates close once the reset has passed the synchronizer, the shard pipeline and the
  // cycle after it, and no step runs, so no gated clock may rise from this clk edge after the release on
  localparam int STILL_FROM_EDGE = 7;
  localparam int TAIL_HCLK_CYCLES = 16;
  localparam int AHB_TIMEOUT_CYCLES = 32;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h00C;

  // Watched signals: port outputs and, per shard, busy and ring_out_valid
  localparam int CLK_WATCH = 4 + 2 * SHARDS;
  localparam int HCLK_WATCH = 3;
  localparam int UNITS = 3;

  // Engine ports
  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [3:0]   s_axis_tuser;
  logic         s_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         scan_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_clk0;
  logic         scan_clk1;
  logic         scan_clk2;
  logic         scan_clk3;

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

  // The engine is the only slave, so the bus HREADY is its own
  assign ahb_hready = ahb_hreadyout;

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Run options
  int reset_ps;
  int reset_start_ps;
  bit gates_closed;
  bit no_gates_open;
  bit gate_held_open;

  initial begin
    if (!$value$plusargs("reset_ps=%d", reset_ps)) begin
      reset_ps = RESET_MIN_PS;
    end
    if (!$value$plusargs("reset_start_ps=%d", reset_start_ps)) begin
      reset_start_ps = RESET_START_PS;
    end
    gates_closed = $test$plusargs("gates_closed");
    no_gates_open = $test$plusargs("no_gates_open");
    gate_held_open = $test$plusargs("gate_held_open");
  end

  // Faults for seeing the check fail: every root gate held closed, the gates left to the
  // sequencer's enables alone, without the reset override, or shard 5's root gate held open
  initial begin
    #1;
    if (gates_closed) begin
      force dut.u_clock_ctrl.shard_enable = '0;
      force dut.u_clock_ctrl.unit_enable = '0;
    end
    if (no_gates_open) begin
      force dut.gates_open = 1'b0;
    end
    if (gate_held_open) begin
      force dut.u_clock_ctrl.shard_enable[5] = 1'b1;
    end
  end

  // Sampling edges, counted from the start
  int clk_edges;
  int hclk_edges;
  int clk_release_edge;
  int hclk_release_edge;
  bit released;

  logic [CLK_WATCH-1:0] clk_known;
  logic [CLK_WATCH-1:0] clk_idle;
  logic [HCLK_WATCH-1:0] hclk_known;
  logic [HCLK_WATCH-1:0] hclk_idle;

  string clk_names [CLK_WATCH];
  string hclk_names [HCLK_WATCH];
  string unit_names [UNITS];

  // Known and idle tests
  assign clk_known[0] = (^s_axis_tready !== 1'bx);
  assign clk_known[1] = (^m_axis_tvalid !== 1'bx);
  assign clk_known[2] = (^m_axis_tlast !== 1'bx);
  assign clk_known[3] = (^scan_out !== 1'bx);
  assign clk_idle[0] = (s_axis_tready === 1'b0);
  assign clk_idle[1] = (m_axis_tvalid === 1'b0);
  assign clk_idle[2] = (m_axis_tlast === 1'b0);
  assign clk_idle[3] = (scan_out === 8'd0);

  for (genvar shard = 0; shard < SHARDS; shard++) begin : g_shard_watch
    assign clk_known[4 + shard] = (^dut.shard_busy[shard] !== 1'bx);
    assign clk_known[4 + SHARDS + shard] = (^dut.ring_valid[shard] !== 1'bx);
    assign clk_idle[4 + shard] = (dut.shard_busy[shard] === 1'b0);
    assign clk_idle[4 + SHARDS + shard] = (dut.ring_valid[shard] === 1'b0);
  end

  assign hclk_known[0] = (^ahb_hreadyout !== 1'bx);
  assign hclk_known[1] = (^ahb_hresp !== 1'bx);
  assign hclk_known[2] = (^ahb_irq !== 1'bx);
  assign hclk_idle[0] = (ahb_hreadyout === 1'b1);
  assign hclk_idle[1] = (ahb_hresp === 1'b0);
  assign hclk_idle[2] = (ahb_irq === 1'b0);

  initial begin
    clk_names[0] = "s_axis_tready";
    clk_names[1] = "m_axis_tvalid";
    clk_names[2] = "m_axis_tlast";
    clk_names[3] = "scan_out";
    for (int shard = 0; shard < SHARDS; shard++) begin
      clk_names[4 + shard] = $sformatf("u_shard%0d.busy", shard);
      clk_names[4 + SHARDS + shard] = $sformatf("u_shard%0d.ring_out_valid", shard);
    end
    hclk_names[0] = "ahb_hreadyout";
    hclk_names[1] = "ahb_hresp";
    hclk_names[2] = "ahb_irq";
    unit_names[0] = "u_fill_dist";
    unit_names[1] = "u_softmax";
    unit_names[2] = "u_out";
  end

  // Last unknown sample and first wrong idle value of each signal, as edge numbers (0 for none)
  int clk_last_unknown [CLK_WATCH];
  int clk_first_wrong [CLK_WATCH];
  int hclk_last_unknown [HCLK_WATCH];
  int hclk_first_wrong [HCLK_WATCH];

  // Samples are taken at the clock edge, before the edge's own updates
  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    for (int index = 0; index < CLK_WATCH; index++) begin
      if (!clk_known[index]) begin
        clk_last_unknown[index] = clk_edges;
      end
      if (released && clk_edges - clk_release_edge >= KNOWN_FROM_EDGE && !clk_idle[index] &&
          clk_first_wrong[index] == 0) begin
        clk_first_wrong[index] = clk_edges;
      end
    end
  end

  always @(posedge hclk) begin
    hclk_edges = hclk_edges + 1;
    for (int index = 0; index < HCLK_WATCH; index++) begin
      if (!hclk_known[index]) begin
        hclk_last_unknown[index] = hclk_edges;
      end
      if (released && hclk_edges - hclk_release_edge >= KNOWN_FROM_EDGE && !hclk_idle[index] &&
          hclk_first_wrong[index] == 0) begin
        hclk_first_wrong[index] = hclk_edges;
      end
    end
  end

  // Reset edges that pass each root gate: a clean rising edge of the gated clock while the
  // destination's reset is low
  int shard_reset_edges [SHARDS];
  int unit_reset_edges [UNITS];

  // Gated clock edges while the engine is idle, from STILL_FROM_EDGE after the release
  bit still;
  int shard_idle_edges [SHARDS];
  int unit_idle_edges [UNITS];

  always @(posedge clk) begin
    if (released && clk_edges - clk_release_edge >= STILL_FROM_EDGE) begin
      still <= 1'b1;
    end
  end

  for (genvar shard = 0; shard < SHARDS; shard++) begin : g_shard_edges
    logic previous;

    always @(dut.shard_clk[shard]) begin
      if (previous === 1'b0 && dut.shard_clk[shard] === 1'b1 && dut.shard_rst_n[shard] === 1'b0) begin
        shard_reset_edges[shard] = shard_reset_edges[shard] + 1;
      end
      if (previous === 1'b0 && dut.shard_clk[shard] !== 1'b0 && still) begin
        shard_idle_edges[shard] = shard_idle_edges[shard] + 1;
      end
      previous = dut.shard_clk[shard];
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit_edges
    logic previous;

    always @(dut.unit_clk[unit]) begin
      if (previous === 1'b0 && dut.unit_clk[unit] === 1'b1 && dut.core_rst_n === 1'b0) begin
        unit_reset_edges[unit] = unit_reset_edges[unit] + 1;
      end
      if (previous === 1'b0 && dut.unit_clk[unit] !== 1'b0 && still) begin
        unit_idle_edges[unit] = unit_idle_edges[unit] + 1;
      end
      previous = dut.unit_clk[unit];
    end
  end

  // AHB reads
  logic [31:0] id_data;
  logic [31:0] status_data;
  logic id_resp;
  logic status_resp;
  int ahb_timeouts;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h000;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = 32'd0;
  endtask

  task automatic ahb_address(input logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
  endtask

  // Waits for the edge that ends the current phase
  task automatic ahb_wait_ready();
    int cycles;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles = cycles + 1;
    end while (ahb_hreadyout !== 1'b1 && cycles < AHB_TIMEOUT_CYCLES);
    if (ahb_hreadyout !== 1'b1) begin
      ahb_timeouts = ahb_timeouts + 1;
    end
  endtask

  // Report
  int failures;

  // Edge from which a signal stayed known, counted from the later release
  function automatic string known_text(input int last_unknown, input int last_edge, input int release_edge);
    if (last_unknown == last_edge) begin
      return "still unknown";
    end
    if (last_unknown == 0) begin
      return "always";
    end
    return $sformatf("%0d", last_unknown + 1 - release_edge);
  endfunction

  task automatic report();
    int known_from;

    $display("XSIM reset_start_ps=%0d reset_ps=%0d gates_closed=%0d no_gates_open=%0d gate_held_open=%0d",
             reset_start_ps, reset_ps, gates_closed, no_gates_open, gate_held_open);
    $display("XSIM release at %0.3f ns, clk edge %0d, hclk edge %0d", (reset_start_ps + reset_ps) / 1000.0,
             clk_release_edge, hclk_release_edge);
    $display("XSIM required: known from edge %0d after the later release in each signal's clock", KNOWN_FROM_EDGE);

    for (int index = 0; index < CLK_WATCH; index++) begin
      known_from = clk_last_unknown[index] + 1 - clk_release_edge;
      $display("XSIM known %-26s clk edge %13s   %s", clk_names[index],
               known_text(clk_last_unknown[index], clk_edges, clk_release_edge),
               (known_from <= KNOWN_FROM_EDGE) ? "ok" : "LATE");
      if (known_from > KNOWN_FROM_EDGE) begin
        failures = failures + 1;
      end else if (clk_first_wrong[index] != 0) begin
        $display("XSIM value %-26s not idle at clk edge %0d", clk_names[index],
                 clk_first_wrong[index] - clk_release_edge);
        failures = failures + 1;
      end
    end

    for (int index = 0; index < HCLK_WATCH; index++) begin
      known_from = hclk_last_unknown[index] + 1 - hclk_release_edge;
      $display("XSIM known %-26s hclk edge %12s   %s", hclk_names[index],
               known_text(hclk_last_unknown[index], hclk_edges, hclk_release_edge),
               (known_from <= KNOWN_FROM_EDGE) ? "ok" : "LATE");
      if (known_from > KNOWN_FROM_EDGE) begin
        failures = failures + 1;
      end else if (hclk_first_wrong[index] != 0) begin
        $display("XSIM value %-26s not idle at hclk edge %0d", hclk_names[index],
                 hclk_first_wrong[index] - hclk_release_edge);
        failures = failures + 1;
      end
    end

    for (int shard = 0; shard < SHARDS; shard++) begin
      $display("XSIM reset  u_shard%0d  rst_n low on %0d gated clock edges   %s", shard, shard_reset_edges[shard],
               (shard_reset_edges[shard] > 0) ? "ok" : "NONE");
      if (shard_reset_edges[shard] == 0) begin
        failures = failures + 1;
      end
    end

    for (int unit = 0; unit < UNITS; unit++) begin
      $display("XSIM reset  %-11s core_rst_n low on %0d gated clock edges   %s", unit_names[unit],
               unit_reset_edges[unit], (unit_reset_edges[unit] > 0) ? "ok" : "NONE");
      if (unit_reset_edges[unit] == 0) begin
        failures = failures + 1;
      end
    end

    for (int shard = 0; shard < SHARDS; shard++) begin
      $display("XSIM idle   u_shard%0d  %0d gated clock edges from clk edge %0d after the release   %s", shard,
               shard_idle_edges[shard], STILL_FROM_EDGE, (shard_idle_edges[shard] == 0) ? "ok" : "TOGGLES");
      if (shard_idle_edges[shard] != 0) begin
        failures = failures + 1;
      end
    end

    for (int unit = 0; unit < UNITS; unit++) begin
      $display("XSIM idle   %-11s %0d gated clock edges from clk edge %0d after the release   %s", unit_names[unit],
               unit_idle_edges[unit], STILL_FROM_EDGE, (unit_idle_edges[unit] == 0) ? "ok" : "TOGGLES");
      if (unit_idle_edges[unit] != 0) begin
        failures = failures + 1;
      end
    end

    $display("XSIM read   ID     = %h hresp %b   %s", id_data, id_resp,
             (id_data === ENGINE_ID && id_resp === 1'b0) ? "ok" : "WRONG");
    if (id_data !== ENGINE_ID || id_resp !== 1'b0) begin
      failures = failures + 1;
    end

    // After reset no step is active, no flag is set and the core is out of reset
    $display("XSIM read   STATUS = %h hresp %b   %s", status_data, status_resp,
             (status_data === 32'd0 && status_resp === 1'b0) ? "ok" : "WRONG");
    if (status_data !== 32'd0 || status_resp !== 1'b0) begin
      failures = failures + 1;
    end

    if (ahb_timeouts != 0) begin
      $display("XSIM read   %0d AHB phases timed out with HREADYOUT low", ahb_timeouts);
      failures = failures + 1;
    end

    if (failures == 0) begin
      $display("XSIM RESULT PASS");
    end else begin
      $display("XSIM RESULT FAIL (%0d)", failures);
    end
  endtask

  // Sequence
  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    scan_clk0 = 1'b0;
    scan_clk1 = 1'b0;
    scan_clk2 = 1'b0;
    scan_clk3 = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 4'd0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ahb_idle();

    // One reset of both domains together, then release together
    #(reset_start_ps);
    $display("XSIM root gate enables before the reset: shards %b, units %b, gates_open %b",
             dut.u_clock_ctrl.shard_enable, dut.u_clock_ctrl.unit_enable, dut.gates_open);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(reset_ps);
    rst_n = 1'b1;
    hresetn = 1'b1;
    clk_release_edge = clk_edges;
    hclk_release_edge = hclk_edges;
    released = 1'b1;

    // Assertion messages before this line come from the X state ahead of the reset
    $display("XSIM released");

    repeat (IDLE_CLK_CYCLES) @(posedge clk);

    // ID then STATUS, pipelined
    @(posedge hclk);
    #(DRIVE_DELAY);
    ahb_address(REG_ID);
    ahb_wait_ready();
    #(DRIVE_DELAY);
    ahb_address(REG_STATUS);
    ahb_wait_ready();
    id_data = ahb_hrdata;
    id_resp = ahb_hresp;
    #(DRIVE_DELAY);
    ahb_idle();
    ahb_wait_ready();
    status_data = ahb_hrdata;
    status_resp = ahb_hresp;

    repeat (TAIL_HCLK_CYCLES) @(posedge hclk);
    report();
    $finish;
  end

endmodule
