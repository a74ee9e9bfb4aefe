// Phase clock muxes, the hclk test mux and the root clock gates
module lde_clock_ctrl
  import lde_pkg::*;
(
  input  logic clk,
  input  logic hclk,
  input  logic scan_clk0,
  input  logic scan_clk1,
  input  logic scan_clk2,
  input  logic scan_clk3,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [SHARDS-1:0] shard_clk_en,
  input  logic [2:0] unit_clk_en,
  input  logic gates_open,
  output logic [3:0] clk_phase,
  output logic clk_core,
  output logic [SHARDS-1:0] shard_clk,
  output logic [2:0] unit_clk,
  output logic hclk_int
);

  localparam int PHASES = 4;

  logic [PHASES-1:0] scan_clk;
  logic [SHARDS-1:0] shard_enable;
  logic [2:0] unit_enable;

  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  // Phase clocks
  for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
    lde_clock_mux u_mux (
      .clk0(clk),
      .clk1(scan_clk[phase]),
      .select(scan_mode),
      .clk_out(clk_phase[phase])
    );
  end

  assign clk_core = clk_phase[0];

  // Fabric clock, on phase 0 in test
  lde_clock_mux u_hclk_mux (
    .clk0(hclk),
    .clk1(scan_clk0),
    .select(scan_mode),
    .clk_out(hclk_int)
  );

  // Shard root gates, shards k and k+4 on phase k
  assign shard_enable = shard_clk_en | {SHARDS{gates_open}};

  for (genvar shard = 0; shard < SHARDS; shard++) begin : g_shard
    lde_clock_gate u_gate (
      .clk(clk_phase[shard % PHASES]),
      .enable(shard_enable[shard]),
      .test_enable(scan_en),
      .gclk(shard_clk[shard])
    );
  end

  // Top unit root gates: fill distribution, softmax, output
  assign unit_enable = unit_clk_en | {3{gates_open}};

  for (genvar unit = 0; unit < 3; unit++) begin : g_unit
    lde_clock_gate u_gate (
      .clk(clk_phase[0]),
      .enable(unit_enable[unit]),
      .test_enable(scan_en),
      .gclk(unit_clk[unit])
    );
  end

endmodule
