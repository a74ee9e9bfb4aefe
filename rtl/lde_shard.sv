// One shard of the engine: a 64-dimension slice of the latents, queries and W_UV rows.
// The control unit turns broadcast commands into page reads for the dot array and the value
// array, and the ring stop adds this shard's partials to the sums passing from shard to shard.
module lde_shard
  import lde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_first,

  input  logic         fill_valid,
  input  logic [2:0]   fill_target,
  input  logic [7:0]   fill_addr,
  input  logic [255:0] fill_data,

  input  logic         cmd_valid,
  input  logic [3:0]   cmd_op,
  // Slot numbers above 255 select no other row, so only the low byte is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cmd_arg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         prob_valid,
  input  logic [15:0]  prob_p,
  input  logic [15:0]  prob_r,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  output logic         busy,

  // Scan chains are stitched after synthesis
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Lane count check
  if (LANES == 8 || LANES == 16) begin : g_lanes_ok
  end else begin : g_lanes_bad
    $error("lde_shard: LANES must be 8 or 16, not %0d", LANES);
  end

  logic         pair_valid;
  logic [15:0]  pair_p;
  logic [15:0]  pair_r;

  logic         flush;
  logic         ring_pending;

  logic         query_write_valid;
  logic         query_write_half;
  logic         query_write_position;
  logic [255:0] query_write_data;
  logic         query_select_valid;
  logic         query_select_half;
  logic [511:0] query;

  logic         dot_read_valid;
  logic [2:0]   dot_read_sram;
  logic [7:0]   dot_read_row;
  logic [2:0]   dot_read_tag;
  logic         dot_row_valid;
  logic [127:0] dot_row;
  logic [2:0]   dot_row_tag;
  logic         value_read_valid;
  logic [1:0]   value_read_sram;
  logic [7:0]   value_read_row;
  logic [1:0]   value_read_tag;
  logic         value_row_valid;
  logic [127:0] value_row;
  logic [1:0]   value_row_tag;

  logic                      dot_valid;
  logic                      dot_first;
  logic                      dot_last;
  logic                      dot_output_mode;
  logic [LANES*8-1:0]        dot_a;
  logic [LANES*8-1:0]        dot_b;
  logic                      dot_result_valid;
  logic [31:0]               dot_result;

  logic                      update_valid;
  logic [$clog2(GROUPS)-1:0] update_group;
  logic                      update_last;
  logic [LANES*8-1:0]        update_latent;
  logic                      requant_req;
  logic                      requant_done;
  logic [511:0]              cq;
  logic                      pair_available;

  logic page_error;
  logic pair_error;
  logic ring_error;

  assign scan_out = '0;

  // Probability broadcast input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= prob_valid;
  end

  // The pair registers load on every cycle and are read only with pair_valid. With prob_valid
  // as their enable, synthesis gave them a clock gate whose enable came straight from the port,
  // and that gate is clocked ahead of its registers.
  always_ff @(posedge clk) begin
    pair_p <= prob_p;
    pair_r <= prob_r;
  end

  lde_shard_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_arg            (cmd_arg[7:0]),
    .query_select_valid (query_select_valid),
    .query_select_half  (query_select_half),
    .query              (query),
    .dot_read_valid     (dot_read_valid),
    .dot_read_sram      (dot_read_sram),
    .dot_read_row       (dot_read_row),
    .dot_read_tag       (dot_read_tag),
    .dot_row_valid      (dot_row_valid),
    .dot_row            (dot_row),
    .dot_row_tag        (dot_row_tag),
    .value_read_valid   (value_read_valid),
    .value_read_sram    (value_read_sram),
    .value_read_row     (value_read_row),
    .value_read_tag     (value_read_tag),
    .value_row_valid    (value_row_valid),
    .value_row          (value_row),
    .value_row_tag      (value_row_tag),
    .dot_valid          (dot_valid),
    .dot_first          (dot_first),
    .dot_last           (dot_last),
    .dot_output_mode    (dot_output_mode),
    .dot_a              (dot_a),
    .dot_b              (dot_b),
    .dot_result_valid   (dot_result_valid),
    .update_valid       (update_valid),
    .update_group       (update_group),
    .update_last        (update_last),
    .update_latent      (update_latent),
    .pair_available     (pair_available),
    .requant_req        (requant_req),
    .requant_done       (requant_done),
    .cq                 (cq),
    .flush              (flush),
    .ring_pending       (ring_pending),
    .busy               (busy)
  );

  lde_page_buf u_page_buf (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .flush                (flush),
    .fill_valid           (fill_valid),
    .fill_target          (fill_target),
    .fill_addr            (fill_addr),
    .fill_data            (fill_data),
    .query_write_valid    (query_write_valid),
    .query_write_half     (query_write_half),
    .query_write_position (query_write_position),
    .query_write_data     (query_write_data),
    .dot_read_valid       (dot_read_valid),
    .dot_read_sram        (dot_read_sram),
    .dot_read_row         (dot_read_row),
    .dot_read_tag         (dot_read_tag),
    .dot_row_valid        (dot_row_valid),
    .dot_row              (dot_row),
    .dot_row_tag          (dot_row_tag),
    .value_read_valid     (value_read_valid),
    .value_read_sram      (value_read_sram),
    .value_read_row       (value_read_row),
    .value_read_tag       (value_read_tag),
    .value_row_valid      (value_row_valid),
    .value_row            (value_row),
    .value_row_tag        (value_row_tag),
    .protocol_error       (page_error)
  );

  lde_query_buf u_query_buf (
    .clk            (clk),
    .rst_n          (rst_n),
    .write_valid    (query_write_valid),
    .write_half     (query_write_half),
    .write_position (query_write_position),
    .write_data     (query_write_data),
    .select_valid   (query_select_valid),
    .select_half    (query_select_half),
    .query          (query)
  );

  lde_dot_array u_dot_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (dot_valid),
    .in_first       (dot_first),
    .in_last        (dot_last),
    .in_output_mode (dot_output_mode),
    .in_a           (dot_a),
    .in_b           (dot_b),
    .flush          (flush),
    .out_valid      (dot_result_valid),
    .out_sum        (dot_result)
  );

  lde_value_array u_value_array (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .prob_valid     (pair_valid),
    .prob_p         (pair_p),
    .prob_r         (pair_r),
    .upd_valid      (update_valid),
    .upd_group      (update_group),
    .upd_last       (update_last),
    .upd_latent     (update_latent),
    .requant_req    (requant_req),
    .requant_done   (requant_done),
    .cq             (cq),
    .pair_available (pair_available),
    .pair_error     (pair_error)
  );

  lde_ring_stop u_ring_stop (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush          (flush),
    .ring_first     (ring_first),
    .own_valid      (dot_result_valid),
    .own_data       (dot_result),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pending        (ring_pending),
    .protocol_error (ring_error)
  );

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

  // Protocol errors have no shard port, so they stop simulation here
  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !scan_en)
      assert (!(page_error || pair_error || ring_error)) else $error("lde_shard: protocol error (page %0d, pair %0d, ring %0d)", page_error, pair_error, ring_error);
  end
`endif

endmodule
