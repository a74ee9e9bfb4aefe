// AHB-Lite register slave in hclk, with the command FIFO's push port.
// The address phase is registered and the data phase answers from those registers, so reads and writes
// complete without wait states. A non-word access, or a CMD write while the core is in reset or the FIFO is
// full, gets the two-cycle ERROR response. The address phase is captured even while the slave's own
// synchronized reset is active, and its data phase then waits with HREADYOUT low until that reset releases.
module lde_ahb_regs
  import lde_pkg::*;
(
  input  logic hclk,
  input  logic hresetn,
  input  logic hclk_rst_n,
  input  logic fifo_rst_n_hclk,
  input  logic core_in_reset,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  // Every access is taken as a single word, so only HTRANS[1] is decoded, and protection is not checked
  input  logic [1:0] ahb_htrans,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic ahb_irq,

  // Command FIFO write side
  output logic cmd_push,
  output logic [31:0] cmd_push_word,
  input  logic cmd_full,

  // Status from the core
  input  logic status_step_active,
  input  logic status_step_done,
  input  logic status_order_error,
  input  logic status_error_state,
  input  logic [31:0] snap_step_count,
  input  logic [31:0] snap_perf_logits,
  input  logic [31:0] snap_perf_logit_cycles,
  input  logic [31:0] snap_perf_fill_wait,
  input  logic [31:0] snap_perf_head_cycles
);

  // Word addresses
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONFIG = 10'h001;
  localparam logic [9:0] REG_CTRL = 10'h002;
  localparam logic [9:0] REG_STATUS = 10'h003;
  localparam logic [9:0] REG_CMD = 10'h004;
  localparam logic [9:0] REG_STEP_COUNT = 10'h005;
  localparam logic [9:0] REG_PERF_LOGITS = 10'h006;
  localparam logic [9:0] REG_PERF_LOGIT_CYCLES = 10'h007;
  localparam logic [9:0] REG_PERF_FILL_WAIT = 10'h008;
  localparam logic [9:0] REG_PERF_HEAD_CYCLES = 10'h009;

  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(CMD_FIFO_DEPTH), 8'(VALUE_LAG), 8'(LANES)};

  logic data_phase;
  logic data_phase_write;
  logic data_phase_word;
  logic [9:0] data_phase_address;
  logic address_phase;

  logic error_second;
  logic irq_done_enable;
  logic irq_error_enable;
  logic step_done_flag;
  logic order_error_flag;
  logic cmd_refused_flag;

  logic waiting;
  logic access;
  logic cmd_access;
  logic cmd_refused;
  logic error_first;
  logic write_done;
  logic read_done;
  logic ctrl_write;
  logic status_write;
  logic [31:0] status_value;
  logic [31:0] read_value;

  // Address phase
  assign address_phase = ahb_hsel & ahb_htrans[1];

  // This register is cleared by the port reset and not by hclk_rst_n, so that an access started
  // right after hresetn rises is held, not lost, while the synchronizer still holds the slave in reset.
  // At that release the master is idle, so the clear and the capture agree.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= address_phase;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready & address_phase) begin
      data_phase_write <= ahb_hwrite;
      data_phase_word <= (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
      data_phase_address <= ahb_haddr[11:2];
    end
  end

  // Data phase
  assign waiting = data_phase & ~hclk_rst_n;
  assign access = data_phase & hclk_rst_n & ~error_second;
  assign cmd_access = access & data_phase_write & data_phase_word & (data_phase_address == REG_CMD);
  assign cmd_refused = cmd_access & (~fifo_rst_n_hclk | cmd_full);
  assign error_first = access & (~data_phase_word | cmd_refused);
  assign write_done = access & data_phase_write & data_phase_word & ~cmd_refused;
  assign read_done = access & ~data_phase_write & data_phase_word;

  assign ahb_hreadyout = ~(waiting | error_first);
  assign ahb_hresp = error_first | error_second;

  assign ctrl_write = write_done & (data_phase_address == REG_CTRL);
  assign status_write = write_done & (data_phase_address == REG_STATUS);
  assign cmd_push = write_done & (data_phase_address == REG_CMD);
  assign cmd_push_word = ahb_hwdata;

  // Registers; an event in the cycle of its W1C write stays set
  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      error_second <= 1'b0;
      irq_done_enable <= 1'b0;
      irq_error_enable <= 1'b0;
      step_done_flag <= 1'b0;
      order_error_flag <= 1'b0;
      cmd_refused_flag <= 1'b0;
      ahb_irq <= 1'b0;
    end else begin
      error_second <= error_first;
      if (ctrl_write) begin
        irq_done_enable <= ahb_hwdata[0];
        irq_error_enable <= ahb_hwdata[1];
      end
      step_done_flag <= status_step_done | (step_done_flag & ~(status_write & ahb_hwdata[1]));
      order_error_flag <= status_order_error | (order_error_flag & ~(status_write & ahb_hwdata[2]));
      cmd_refused_flag <= cmd_refused | (cmd_refused_flag & ~(status_write & ahb_hwdata[3]));
      ahb_irq <= (step_done_flag & irq_done_enable) | ((order_error_flag | cmd_refused_flag) & irq_error_enable);
    end
  end

  // Read data
  assign status_value = {25'd0, status_error_state, cmd_full, core_in_reset, cmd_refused_flag, order_error_flag,
                         step_done_flag, status_step_active};

  always_comb begin
    case (data_phase_address)
      REG_ID: read_value = ENGINE_ID;
      REG_CONFIG: read_value = CONFIG_VALUE;
      REG_CTRL: read_value = {30'd0, irq_error_enable, irq_done_enable};
      REG_STATUS: read_value = status_value;
      REG_STEP_COUNT: read_value = snap_step_count;
      REG_PERF_LOGITS: read_value = snap_perf_logits;
      REG_PERF_LOGIT_CYCLES: read_value = snap_perf_logit_cycles;
      REG_PERF_FILL_WAIT: read_value = snap_perf_fill_wait;
      REG_PERF_HEAD_CYCLES: read_value = snap_perf_head_cycles;
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_done ? read_value : 32'd0;

endmodule
