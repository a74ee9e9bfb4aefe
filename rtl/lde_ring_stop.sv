// Ring stop: adds the oldest own partial to each ring sum that passes through.
// A hop is two cycles, the input register and then the saturating add into the output register.
// With ring_first set the shard starts each sum from its own partial and ignores ring_in.
// A sum that arrives while no own partial is waiting goes on unchanged and sets protocol_error.
module lde_ring_stop
  import lde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        ring_first,

  input  logic        own_valid,
  input  logic [31:0] own_data,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  output logic        pending,
  output logic        protocol_error
);

  localparam int DEPTH = 8;

  logic        arrive_valid;
  logic [31:0] arrive_data;
  logic        upstream_enable;

  logic [31:0]      own_entry [DEPTH];
  logic [DEPTH-1:0] own_occupied;
  logic [DEPTH-1:0] own_write;
  logic             own_empty;
  logic             own_full;
  logic             own_push;
  logic             own_pop;

  logic        take;
  logic [32:0] wide_sum;
  logic [31:0] sum;
  logic        error_event;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      arrive_valid <= 1'b0;
    else
      arrive_valid <= ring_in_valid && !ring_first && !flush;
  end

  // Loaded on every cycle: the output register takes a sum with it only after arrive_valid.
  // An enable from ring_in_valid would become a clock gate whose enable comes straight from the
  // port, and such a gate is clocked ahead of its registers.
  always_ff @(posedge clk) begin
    arrive_data <= ring_in_data;
  end

  // The first shard adds nothing from upstream; a register keeps the port off the sum and pop paths
  always_ff @(posedge clk) begin
    if (!rst_n)
      upstream_enable <= 1'b0;
    else
      upstream_enable <= !ring_first;
  end

  // Own partials: a shift register with its head in entry 0, so no read mux precedes the add.
  // own_occupied is a thermometer code of the entries in use, and only those entries shift.
  assign own_empty = !own_occupied[0];
  assign own_full = own_occupied[DEPTH-1];
  assign take = upstream_enable ? arrive_valid : !own_empty;
  assign own_pop = take && !own_empty;
  assign own_push = own_valid && (!own_full || own_pop);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (own_pop)
        own_write[i] = own_push && own_occupied[i] && (i == DEPTH - 1 || !own_occupied[(i + 1) % DEPTH]);
      else
        own_write[i] = own_push && !own_occupied[i] && (i == 0 || own_occupied[(i + DEPTH - 1) % DEPTH]);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_own
    always_ff @(posedge clk) begin
      if (own_write[i])
        own_entry[i] <= own_data;
      else if (own_pop && i < DEPTH - 1 && own_occupied[(i + 1) % DEPTH])
        own_entry[i] <= own_entry[(i + 1) % DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      own_occupied <= '0;
    else if (own_push && !own_pop)
      own_occupied <= {own_occupied[DEPTH-2:0], 1'b1};
    else if (own_pop && !own_push)
      own_occupied <= {1'b0, own_occupied[DEPTH-1:1]};
  end

  assign pending = !own_empty;

  // Saturating add. Both operands come straight from registers; the first shard and a missing
  // own partial are selected after the adder, where their selects are off the carry path.
  assign wide_sum = {arrive_data[31], arrive_data} + {own_entry[0][31], own_entry[0]};

  always_comb begin
    if (!upstream_enable)
      sum = own_entry[0];
    else if (own_empty)
      sum = arrive_data;
    else if (wide_sum[32] == wide_sum[31])
      sum = wide_sum[31:0];
    else if (wide_sum[32])
      sum = 32'h8000_0000;
    else
      sum = 32'h7FFF_FFFF;
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= take && !flush;
  end

  always_ff @(posedge clk) begin
    if (take)
      ring_out_data <= sum;
  end

  // Missing own partial or FIFO overflow
  assign error_event = (arrive_valid && own_empty) || (own_valid && !own_push);

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      protocol_error <= 1'b0;
    else if (error_event)
      protocol_error <= 1'b1;
  end

endmodule
