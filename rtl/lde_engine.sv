// Thrift-LDE engine: eight shard partitions on the spine logic.
// The spine holds the AHB-Lite registers and the command crossing, the fill distributor, the
// sequencer, the softmax and the output unit, with the clock and reset control. Commands and
// probability words leave one broadcast register each at the spine centre for all eight shards, and
// the ring runs from shard 0 to shard 7 and back into the spine through one register.
module lde_engine
  import lde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // AHB-Lite
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // Fill and query stream
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  // Output stream
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3
);

  // Clocks and resets; phase 3 ends the scan chains and needs no lockup latch
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        clk_phase;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              clk_core;
  logic [SHARDS-1:0] shard_clk;
  logic [2:0]        unit_clk;
  logic              hclk_int;
  logic [SHARDS-1:0] shard_clk_en;
  logic [2:0]        unit_clk_en;
  logic              core_rst_n;
  logic              hclk_rst_n;
  logic              fifo_rst_n_clk;
  logic              fifo_rst_n_hclk;
  logic              core_in_reset_hclk;
  logic [SHARDS-1:0] shard_rst_n;
  logic              gates_open;

  // Register block and command crossing
  logic        cmd_push;
  logic [31:0] cmd_push_word;
  logic        cmd_full;
  logic        status_step_active;
  logic        status_step_done;
  logic        status_order_error;
  logic        status_error_state;
  logic [31:0] snap_step_count;
  logic [31:0] snap_perf_logits;
  logic [31:0] snap_perf_logit_cycles;
  logic [31:0] snap_perf_fill_wait;
  logic [31:0] snap_perf_head_cycles;
  logic        cmd_valid;
  logic [31:0] cmd_word;
  logic [1:0]  cmd_tag;
  logic        cmd_pop;
  logic        step_active;
  logic        step_done;
  logic        order_error;
  logic [1:0]  error_count;
  logic [31:0] step_count;
  logic [31:0] perf_logits;
  logic [31:0] perf_logit_cycles;
  logic [31:0] perf_fill_wait;
  logic [31:0] perf_head_cycles;

  // Fill distributor and sequencer
  logic         fill_run;
  logic         fill_drain;
  logic [13:0]  fill_last_token;
  logic [7:0]   fill_last_head;
  logic [5:0]   buffer_free;
  logic         claim_valid;
  logic [2:0]   claim_target;
  logic         loaded_valid;
  logic [2:0]   loaded_target;
  logic         fill_order_error;
  logic [7:0]   fill_valid;
  logic [2:0]   fill_target;
  logic [7:0]   fill_addr;
  logic [255:0] fill_data;

  // Shard commands, probabilities and the ring
  logic              seq_cmd_valid;
  logic [3:0]        seq_cmd_op;
  logic [15:0]       seq_cmd_arg;
  logic              abort;
  logic              bcast_cmd_valid;
  logic [3:0]        bcast_cmd_op;
  logic [15:0]       bcast_cmd_arg;
  // The top bits of the command fields are constant 0 (lde_seq) and have no register here either
  logic [2:0]        bcast_cmd_op_q;
  logic [14:0]       bcast_cmd_arg_q;
  assign bcast_cmd_op = {1'b0, bcast_cmd_op_q};
  assign bcast_cmd_arg = {1'b0, bcast_cmd_arg_q};
  logic              softmax_head_start;
  logic              softmax_logit_valid;
  logic [31:0]       softmax_logit;
  logic              prob_valid;
  logic [15:0]       prob_p;
  logic [15:0]       prob_r;
  logic              bcast_prob_valid;
  logic [15:0]       bcast_prob_p;
  logic [15:0]       bcast_prob_r;
  logic              ring_valid [SHARDS];
  logic [31:0]       ring_data [SHARDS];
  logic              spine_ring_valid;
  logic [31:0]       spine_ring_data;
  logic [SHARDS-1:0] shard_busy;

  // Output unit
  logic        out_flush;
  logic        out_sum_valid;
  logic [31:0] out_sum;
  logic        out_empty;
  logic        out_head_sent;

  // Scan chains
  logic [7:0] shard_scan_out [SHARDS];
  logic [7:0] lockup_out [3];

  lde_clock_ctrl u_clock_ctrl (
    .clk(clk),
    .hclk(hclk),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .shard_clk_en(shard_clk_en),
    .unit_clk_en(unit_clk_en),
    .gates_open(gates_open),
    .clk_phase(clk_phase),
    .clk_core(clk_core),
    .shard_clk(shard_clk),
    .unit_clk(unit_clk),
    .hclk_int(hclk_int)
  );

  lde_reset_ctrl u_reset_ctrl (
    .clk_core(clk_core),
    .hclk_int(hclk_int),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .scan_mode(scan_mode),
    .core_rst_n(core_rst_n),
    .hclk_rst_n(hclk_rst_n),
    .fifo_rst_n_clk(fifo_rst_n_clk),
    .fifo_rst_n_hclk(fifo_rst_n_hclk),
    .core_in_reset_hclk(core_in_reset_hclk),
    .shard_rst_n(shard_rst_n),
    .gates_open(gates_open)
  );

  // Fabric side
  lde_ahb_regs u_ahb_regs (
    .hclk(hclk_int),
    .hresetn(hresetn),
    .hclk_rst_n(hclk_rst_n),
    .fifo_rst_n_hclk(fifo_rst_n_hclk),
    .core_in_reset(core_in_reset_hclk),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_htrans(ahb_htrans),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .cmd_push(cmd_push),
    .cmd_push_word(cmd_push_word),
    .cmd_full(cmd_full),
    .status_step_active(status_step_active),
    .status_step_done(status_step_done),
    .status_order_error(status_order_error),
    .status_error_state(status_error_state),
    .snap_step_count(snap_step_count),
    .snap_perf_logits(snap_perf_logits),
    .snap_perf_logit_cycles(snap_perf_logit_cycles),
    .snap_perf_fill_wait(snap_perf_fill_wait),
    .snap_perf_head_cycles(snap_perf_head_cycles)
  );

  lde_cdc u_cdc (
    .hclk(hclk_int),
    .fifo_rst_n_hclk(fifo_rst_n_hclk),
    .cmd_push(cmd_push),
    .cmd_push_word(cmd_push_word),
    .cmd_full(cmd_full),
    .status_step_active(status_step_active),
    .status_step_done(status_step_done),
    .status_order_error(status_order_error),
    .status_error_state(status_error_state),
    .snap_step_count(snap_step_count),
    .snap_perf_logits(snap_perf_logits),
    .snap_perf_logit_cycles(snap_perf_logit_cycles),
    .snap_perf_fill_wait(snap_perf_fill_wait),
    .snap_perf_head_cycles(snap_perf_head_cycles),
    .clk(clk_core),
    .fifo_rst_n_clk(fifo_rst_n_clk),
    .cmd_valid(cmd_valid),
    .cmd_word(cmd_word),
    .cmd_tag(cmd_tag),
    .cmd_pop(cmd_pop),
    .step_active(step_active),
    .step_done(step_done),
    .order_error(order_error),
    .error_count(error_count),
    .step_count(step_count),
    .perf_logits(perf_logits),
    .perf_logit_cycles(perf_logit_cycles),
    .perf_fill_wait(perf_fill_wait),
    .perf_head_cycles(perf_head_cycles)
  );

  // Spine, west end: stream input and the fill bus
  lde_fill_dist u_fill_dist (
    .clk(unit_clk[0]),
    .rst_n(core_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .step_run(fill_run),
    .step_drain(fill_drain),
    .step_last_token(fill_last_token),
    .step_last_head(fill_last_head),
    .buffer_free(buffer_free),
    .claim_valid(claim_valid),
    .claim_target(claim_target),
    .loaded_valid(loaded_valid),
    .loaded_target(loaded_target),
    .order_error(fill_order_error),
    .fill_valid(fill_valid),
    .fill_target(fill_target),
    .fill_addr(fill_addr),
    .fill_data(fill_data)
  );

  // Spine centre: sequencer, softmax and the broadcast registers
  lde_seq u_seq (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_word(cmd_word),
    .cmd_tag(cmd_tag),
    .cmd_pop(cmd_pop),
    .step_active(step_active),
    .step_done(step_done),
    .order_error(order_error),
    .error_count(error_count),
    .step_count(step_count),
    .perf_logits(perf_logits),
    .perf_logit_cycles(perf_logit_cycles),
    .perf_fill_wait(perf_fill_wait),
    .perf_head_cycles(perf_head_cycles),
    .fill_run(fill_run),
    .fill_drain(fill_drain),
    .fill_last_token(fill_last_token),
    .fill_last_head(fill_last_head),
    .buffer_free(buffer_free),
    .claim_valid(claim_valid),
    .claim_target(claim_target),
    .loaded_valid(loaded_valid),
    .loaded_target(loaded_target),
    .fill_order_error(fill_order_error),
    .shard_cmd_valid(seq_cmd_valid),
    .shard_cmd_op(seq_cmd_op),
    .shard_cmd_arg(seq_cmd_arg),
    .shard_busy(shard_busy),
    .ring_valid(spine_ring_valid),
    .ring_data(spine_ring_data),
    .prob_seen(bcast_prob_valid),
    .softmax_head_start(softmax_head_start),
    .softmax_logit_valid(softmax_logit_valid),
    .softmax_logit(softmax_logit),
    .out_flush(out_flush),
    .out_sum_valid(out_sum_valid),
    .out_sum(out_sum),
    .out_empty(out_empty),
    .out_head_sent(out_head_sent),
    .shard_clk_en(shard_clk_en),
    .unit_clk_en(unit_clk_en)
  );

  lde_softmax u_softmax (
    .clk(unit_clk[1]),
    .rst_n(core_rst_n),
    .head_start(softmax_head_start),
    .logit_valid(softmax_logit_valid),
    .logit(softmax_logit),
    .prob_valid(prob_valid),
    .prob_p(prob_p),
    .prob_r(prob_r)
  );

  // Broadcast registers. A probability word still leaving the softmax in the cycle of an abort is
  // dropped here, so that no shard queues it after the ABORT has emptied its weight FIFO.
  assign abort = seq_cmd_valid & (seq_cmd_op == CMD_ABORT);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bcast_cmd_valid <= 1'b0;
    end else begin
      bcast_cmd_valid <= seq_cmd_valid;
    end
    if (seq_cmd_valid) begin
      bcast_cmd_op_q <= seq_cmd_op[2:0];
      bcast_cmd_arg_q <= seq_cmd_arg[14:0];
    end
  end

  always_ff @(posedge unit_clk[1]) begin
    if (!core_rst_n) begin
      bcast_prob_valid <= 1'b0;
    end else begin
      bcast_prob_valid <= prob_valid & !abort;
    end
    if (prob_valid) begin
      bcast_prob_p <= prob_p;
      bcast_prob_r <= prob_r;
    end
  end

  // Ring end: shard 7 back into the spine
  always_ff @(posedge unit_clk[1]) begin
    if (!core_rst_n) begin
      spine_ring_valid <= 1'b0;
    end else begin
      spine_ring_valid <= ring_valid[SHARDS-1];
    end
    if (ring_valid[SHARDS-1]) begin
      spine_ring_data <= ring_data[SHARDS-1];
    end
  end

  // Spine, east end: output stream
  lde_out u_out (
    .clk(unit_clk[2]),
    .rst_n(core_rst_n),
    .flush(out_flush),
    .sum_valid(out_sum_valid),
    .sum(out_sum),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .empty(out_empty),
    .head_sent(out_head_sent)
  );

  // Shards in ring order; scan chain j runs 0, 4, latch, 1, 5, latch, 2, 6, latch, 3, 7
  lde_shard u_shard0 (
    .clk(shard_clk[0]),
    .rst_n(shard_rst_n[0]),
    .ring_first(1'b1),
    .fill_valid(fill_valid[0]),
    .fill_target(fill_target),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(bcast_cmd_valid),
    .cmd_op(bcast_cmd_op),
    .cmd_arg(bcast_cmd_arg),
    .prob_valid(bcast_prob_valid),
    .prob_p(bcast_prob_p),
    .prob_r(bcast_prob_r),
    .ring_in_valid(1'b0),
    .ring_in_data(32'd0),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data(ring_data[0]),
    .busy(shard_busy[0]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(shard_scan_out[0])
  );

  lde_shard u_shard1 (
    .clk(shard_clk[1]),
    .rst_n(shard_rst_n[1]),
    .ring_first(1'b0),
    .fill_valid(fill_valid[1]),
    .fill_target(fill_target),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(bcast_cmd_valid),
    .cmd_op(bcast_cmd_op),
    .cmd_arg(bcast_cmd_arg),
    .prob_valid(bcast_prob_valid),
    .prob_p(bcast_prob_p),
    .prob_r(bcast_prob_r),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .busy(shard_busy[1]),
    .scan_en(scan_en),
    .scan_in(lockup_out[0]),
    .scan_out(shard_scan_out[1])
  );

  lde_shard u_shard2 (
    .clk(shard_clk[2]),
    .rst_n(shard_rst_n[2]),
    .ring_first(1'b0),
    .fill_valid(fill_valid[2]),
    .fill_target(fill_target),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(bcast_cmd_valid),
    .cmd_op(bcast_cmd_op),
    .cmd_arg(bcast_cmd_arg),
    .prob_valid(bcast_prob_valid),
    .prob_p(bcast_prob_p),
    .prob_r(bcast_prob_r),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .busy(shard_busy[2]),
    .scan_en(scan_en),
    .scan_in(lockup_out[1]),
    .scan_out(shard_scan_out[2])
  );

  lde_shard u_shard3 (
    .clk(shard_clk[3]),
    .rst_n(shard_rst_n[3]),
    .ring_first(1'b0),
    .fill_valid(fill_valid[3]),
    .fill_target(fill_target),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(bcast_cmd_valid),
    .cmd_op(bcast_cmd_op),
    .cmd_arg(bcast_cmd_arg),
    .prob_valid(bcast_prob_valid),
    .prob_p(bcast_prob_p),
    .prob_r(bcast_prob_r),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .busy(shard_busy[3]),
    .scan_en(scan_en),
    .scan_in(lockup_out[2]),
    .scan_out(shard_scan_out[3])
  );

  lde_shard u_shard4 (
    .clk(shard_clk[4]),
    .rst_n(shard_rst_n[4]),
    .ring_first(1'b0),
    .fill_valid(fill_valid[4]),
    .fill_target(fill_target),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(bcast_cmd_valid),
    .cmd_op(bcast_cmd_op),
    .cmd_arg(bcast_cmd_arg),
    .prob_valid(bcast_prob_valid),
    .prob_p(bcast_prob_p),
    .prob_r(bcast_prob_r),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .busy(shard_busy[4]),
    .scan_en(scan_en),
    .scan_in(shard_scan_out[0]),
    .scan_out(shard_scan_out[4])
  );

  lde_shard u_shard5 (
    .clk(shard_clk[5]),
    .rst_n(shard_rst_n[5]),
    .ring_first(1'b0),
    .fill_valid(fill_valid[5]),
    .fill_target(fill_target),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(bcast_cmd_valid),
    .cmd_op(bcast_cmd_op),
    .cmd_arg(bcast_cmd_arg),
    .prob_valid(bcast_prob_valid),
    .prob_p(bcast_prob_p),
    .prob_r(bcast_prob_r),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data(ring_data[5]),
    .busy(shard_busy[5]),
    .scan_en(scan_en),
    .scan_in(shard_scan_out[1]),
    .scan_out(shard_scan_out[5])
  );

  lde_shard u_shard6 (
    .clk(shard_clk[6]),
    .rst_n(shard_rst_n[6]),
    .ring_first(1'b0),
    .fill_valid(fill_valid[6]),
    .fill_target(fill_target),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(bcast_cmd_valid),
    .cmd_op(bcast_cmd_op),
    .cmd_arg(bcast_cmd_arg),
    .prob_valid(bcast_prob_valid),
    .prob_p(bcast_prob_p),
    .prob_r(bcast_prob_r),
    .ring_in_valid(ring_valid[5]),
    .ring_in_data(ring_data[5]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data(ring_data[6]),
    .busy(shard_busy[6]),
    .scan_en(scan_en),
    .scan_in(shard_scan_out[2]),
    .scan_out(shard_scan_out[6])
  );

  lde_shard u_shard7 (
    .clk(shard_clk[7]),
    .rst_n(shard_rst_n[7]),
    .ring_first(1'b0),
    .fill_valid(fill_valid[7]),
    .fill_target(fill_target),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(bcast_cmd_valid),
    .cmd_op(bcast_cmd_op),
    .cmd_arg(bcast_cmd_arg),
    .prob_valid(bcast_prob_valid),
    .prob_p(bcast_prob_p),
    .prob_r(bcast_prob_r),
    .ring_in_valid(ring_valid[6]),
    .ring_in_data(ring_data[6]),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data(ring_data[7]),
    .busy(shard_busy[7]),
    .scan_en(scan_en),
    .scan_in(shard_scan_out[3]),
    .scan_out(shard_scan_out[7])
  );

  // Lockup latches where a chain leaves phase 0, 1 and 2, each clocked by the launching phase
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    lde_lockup_latch u_lockup0 (
      .clk(clk_phase[0]),
      .d(shard_scan_out[4][chain]),
      .q(lockup_out[0][chain])
    );

    lde_lockup_latch u_lockup1 (
      .clk(clk_phase[1]),
      .d(shard_scan_out[5][chain]),
      .q(lockup_out[1][chain])
    );

    lde_lockup_latch u_lockup2 (
      .clk(clk_phase[2]),
      .d(shard_scan_out[6][chain]),
      .q(lockup_out[2][chain])
    );
  end

  assign scan_out = shard_scan_out[7];

endmodule
