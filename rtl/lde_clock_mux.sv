// Static clock select on kit cells, clk_out = select ? clk1 : clk0
module lde_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no 2:1 mux cell, so the clock passes an AND-OR cell and the inverter sits on the static select
  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y(clk_out)
  );

endmodule
