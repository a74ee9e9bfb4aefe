// Absorbed-query slice: two halves, one in use by the logit pass and one loading from fill
module lde_query_buf
  import lde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic         write_half,
  input  logic         write_position,
  input  logic [255:0] write_data,

  input  logic         select_valid,
  input  logic         select_half,

  output logic [511:0] query
);

  logic [511:0] slice [2];
  logic         active_half;

  // Half in use
  always_ff @(posedge clk) begin
    if (!rst_n)
      active_half <= 1'b0;
    else if (select_valid)
      active_half <= select_half;
  end

  // Fill writes, one beat of 32 values each
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar position = 0; position < 2; position++) begin : g_position
      always_ff @(posedge clk) begin
        if (write_valid && write_half == 1'(half) && write_position == 1'(position))
          slice[half][256*position +: 256] <= write_data;
      end
    end
  end

  assign query = slice[active_half];

endmodule
