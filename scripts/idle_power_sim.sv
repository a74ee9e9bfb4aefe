// Activity dump and SRAM model for the gate-level power simulation of the engine testbench
/* verilator tracing_off */

// Dumps from +dump_from_ns to +dump_to_ns, or to the end of the run
module power_dump;
  string file_name;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", file_name) && $value$plusargs("dump_from_ns=%f", from_ns)) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars;
      $display("power_dump: %s from %0.1f ns", file_name, $realtime);
      if ($value$plusargs("dump_to_ns=%f", to_ns)) begin
        #(to_ns - from_ns);
        $display("power_dump: %s to %0.1f ns", file_name, $realtime);
        $finish;
      end
    end
  end
endmodule

bind lde_engine_tb power_dump u_power_dump ();

// The kit's model ORs each write into the old word and drives X while ce_in is low. Here a write
// replaces the word, and the output holds its last read, as a macro's output latch does.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  logic [127:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end
endmodule
