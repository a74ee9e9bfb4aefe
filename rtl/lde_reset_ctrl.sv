// Reset synchronizers, the core reset pipeline and the root clock gate override.
// Each port reset is synchronized in its own clock and applied synchronously, because the kit's scan flops have
// no asynchronous reset. The core reset reaches the shards and the top's core units through three registers, and
// gates_open holds every root gate open until one cycle after the last of them releases. The command FIFO and status
// crossing are held in reset while either port reset is active, each side judging that through synchronizers.
module lde_reset_ctrl
  import lde_pkg::*;
(
  input  logic clk_core,
  input  logic hclk_int,
  input  logic rst_n,
  input  logic hresetn,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic hclk_rst_n,
  output logic fifo_rst_n_clk,
  output logic fifo_rst_n_hclk,
  output logic core_in_reset_hclk,
  output logic [SHARDS-1:0] shard_rst_n,
  output logic gates_open
);

  logic core_sync;
  logic core_release;
  logic fabric_sync_clk;
  logic fabric_release_clk;
  logic fabric_sync;
  logic core_port_sync_hclk;
  logic core_port_release_hclk;
  logic core_done_sync_hclk;
  logic core_done_release_hclk;

  logic pipe_stage1;
  logic pipe_stage2;
  logic pipe_stage3;
  logic gates_open_q;
  logic core_in_reset_q;

  // Core reset in clk
  lde_sync u_core_sync (
    .clk(clk_core),
    .d(rst_n),
    .q(core_sync)
  );

  assign core_release = scan_mode ? rst_n : core_sync;

  // Pipeline to the shards and the top's core units; the last stage is at the spine centre and reaches
  // every shard in one cycle, as the command broadcast does. The top's core units release with the shards,
  // so nothing is sent to a shard still in reset.
  always_ff @(posedge clk_core) begin
    pipe_stage1 <= core_release;
    pipe_stage2 <= pipe_stage1;
    pipe_stage3 <= pipe_stage2;
  end

  assign shard_rst_n = {SHARDS{pipe_stage3}};
  assign core_rst_n = pipe_stage3;

  // A gated register resets only on an edge that passes its gate, so the gates stay open
  // through the last reset edge and the first edge after it.
  always_ff @(posedge clk_core) begin
    gates_open_q <= ~(core_release & pipe_stage1 & pipe_stage2 & pipe_stage3);
  end

  assign gates_open = gates_open_q;

  // Fabric reset seen in clk
  lde_sync u_fabric_sync_clk (
    .clk(clk_core),
    .d(hresetn),
    .q(fabric_sync_clk)
  );

  assign fabric_release_clk = scan_mode ? hresetn : fabric_sync_clk;

  // The FIFO read side must be in reset before the write side's cleared pointer can reach it,
  // so it takes hresetn straight from the port synchronizer rather than from hclk_rst_n.
  assign fifo_rst_n_clk = pipe_stage3 & fabric_release_clk;

  // Fabric reset in hclk
  lde_sync u_fabric_sync (
    .clk(hclk_int),
    .d(hresetn),
    .q(fabric_sync)
  );

  assign hclk_rst_n = scan_mode ? hresetn : fabric_sync;

  // Core reset seen in hclk: entered from the port, left only after the core pipeline has released
  lde_sync u_core_port_sync_hclk (
    .clk(hclk_int),
    .d(rst_n),
    .q(core_port_sync_hclk)
  );

  lde_sync u_core_done_sync_hclk (
    .clk(hclk_int),
    .d(pipe_stage3),
    .q(core_done_sync_hclk)
  );

  assign core_port_release_hclk = scan_mode ? rst_n : core_port_sync_hclk;
  assign core_done_release_hclk = scan_mode ? pipe_stage3 : core_done_sync_hclk;

  always_ff @(posedge hclk_int) begin
    core_in_reset_q <= ~(core_port_release_hclk & core_done_release_hclk);
  end

  assign core_in_reset_hclk = core_in_reset_q;
  assign fifo_rst_n_hclk = hclk_rst_n & ~core_in_reset_q;

endmodule
