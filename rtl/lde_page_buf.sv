// Latent pages, W_UV slices and their fill writer.
// A fill beat waits in a two-entry buffer and becomes two row writes in its target SRAM.
// Reads come from the dot port (logit pass or up-projection) and the value port, and each
// SRAM's read data is registered beside the macro before the muxes. Fill only targets idle
// buffers, so a write that meets a read on one SRAM is a protocol error: the write wins.
module lde_page_buf
  import lde_pkg::*;
#(
  parameter int DOT_TAG_WIDTH = 3,
  parameter int VALUE_TAG_WIDTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       flush,

  input  logic                       fill_valid,
  input  logic [2:0]                 fill_target,
  input  logic [7:0]                 fill_addr,
  input  logic [255:0]               fill_data,

  output logic                       query_write_valid,
  output logic                       query_write_half,
  output logic                       query_write_position,
  output logic [255:0]               query_write_data,

  input  logic                       dot_read_valid,
  input  logic [2:0]                 dot_read_sram,
  input  logic [7:0]                 dot_read_row,
  input  logic [DOT_TAG_WIDTH-1:0]   dot_read_tag,
  output logic                       dot_row_valid,
  output logic [127:0]               dot_row,
  output logic [DOT_TAG_WIDTH-1:0]   dot_row_tag,

  input  logic                       value_read_valid,
  input  logic [1:0]                 value_read_sram,
  input  logic [7:0]                 value_read_row,
  input  logic [VALUE_TAG_WIDTH-1:0] value_read_tag,
  output logic                       value_row_valid,
  output logic [127:0]               value_row,
  output logic [VALUE_TAG_WIDTH-1:0] value_row_tag,

  output logic                       protocol_error
);

  // SRAM k: page buffer b, SRAM s at k = 2b + s; W_UV slice w at k = 4 + w
  localparam int SRAMS = 6;
  localparam int BEATS = 2;

  logic [255:0] beat_data [BEATS];
  logic [2:0]   beat_target [BEATS];
  logic [7:0]   beat_addr [BEATS];
  logic         beat_write_pointer;
  logic         beat_read_pointer;
  logic [1:0]   beat_count;
  logic         beat_second;
  logic         beat_full;
  logic         beat_accept;
  logic         beat_pop;

  logic         head_valid;
  logic [2:0]   head_target;
  logic [7:0]   head_addr;
  logic [255:0] head_data;
  logic         head_query;
  logic         head_wuv;
  logic         head_page;
  logic         head_invalid;

  logic             row_write;
  logic [2:0]       row_write_sram;
  logic [SRAMS-1:0] row_write_select;
  logic [7:0]       row_write_row;
  logic [SRAMS-1:0] write_select;
  logic [7:0]       write_row;
  logic [127:0]     write_data;

  logic [SRAMS-1:0] dot_hit;
  logic [SRAMS-1:0] value_hit;
  logic [SRAMS-1:0] dot_request;
  logic [SRAMS-1:0] value_request;
  logic [SRAMS-1:0] dot_access;
  logic [SRAMS-1:0] value_access;
  logic [SRAMS-1:0] dot_select;
  logic [SRAMS-1:0] value_select;
  logic [7:0]       read_row [SRAMS];
  logic [127:0]     sram_rdata [SRAMS];
  logic [127:0]     read_data [SRAMS];

  logic [DOT_TAG_WIDTH-1:0]   dot_tag_request;
  logic [DOT_TAG_WIDTH-1:0]   dot_tag_access;
  logic [DOT_TAG_WIDTH-1:0]   dot_tag_select;
  logic [VALUE_TAG_WIDTH-1:0] value_tag_request;
  logic [VALUE_TAG_WIDTH-1:0] value_tag_access;
  logic [VALUE_TAG_WIDTH-1:0] value_tag_select;
  logic [127:0]               dot_row_next;
  logic [127:0]               value_row_next;

  logic collision;
  logic error_event;

  // Fill beat buffer
  assign beat_full = beat_count == 2'd2;
  assign beat_accept = fill_valid && !beat_full;

  // A free entry takes the fill port on every cycle of its gated clock, and only the beat that
  // is accepted moves the write pointer, so what a free entry holds is never read. The gate's
  // enable comes from this unit's registers alone: fill_valid arrives late in the cycle from the
  // engine, too late for a clock gate clocked ahead of its registers.
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic beat_open;
    logic beat_clk;

    assign beat_open = !beat_full && beat_write_pointer == 1'(beat);

    lde_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_open),
      .test_enable (scan_en),
      .gclk        (beat_clk)
    );

    logic [255:0] data;
    logic [2:0]   target;
    logic [7:0]   addr;

    always_ff @(posedge beat_clk) begin
      data <= fill_data;
      target <= fill_target;
      addr <= fill_addr;
    end

    assign beat_data[beat] = data;
    assign beat_target[beat] = target;
    assign beat_addr[beat] = addr;
  end

  assign head_valid = beat_count != 2'd0;
  assign head_target = beat_target[beat_read_pointer];
  assign head_addr = beat_addr[beat_read_pointer];
  assign head_data = beat_data[beat_read_pointer];
  assign head_page = head_target == FILL_PAGE0 || head_target == FILL_PAGE1;
  assign head_wuv = head_target == FILL_WUV0 || head_target == FILL_WUV1;
  assign head_query = head_target == FILL_QUERY0 || head_target == FILL_QUERY1;
  assign head_invalid = !(head_page || head_wuv || head_query);

  // Page and W_UV beats take two cycles, query and invalid beats one
  assign row_write = head_valid && (head_page || head_wuv);
  assign beat_pop = head_valid && (beat_second || head_query || head_invalid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write_pointer <= 1'b0;
      beat_read_pointer <= 1'b0;
      beat_count <= 2'd0;
      beat_second <= 1'b0;
    end else if (beat_accept || head_valid) begin
      beat_write_pointer <= beat_write_pointer ^ beat_accept;
      beat_read_pointer <= beat_read_pointer ^ beat_pop;
      beat_count <= beat_count + 2'(beat_accept) - 2'(beat_pop);
      beat_second <= beat_second ^ row_write;
    end
  end

  // Query beats go straight to the query buffer
  assign query_write_valid = head_valid && head_query;
  assign query_write_half = head_target[0];
  assign query_write_position = head_addr[0];
  assign query_write_data = head_data;

  // Row write: page address {u, h} gives SRAM u[0] and row {u[6:1], h, second};
  // W_UV address {i, h} gives row {i, h, second}
  always_comb begin
    if (head_wuv) begin
      row_write_sram = {2'b10, head_target[0]};
      row_write_row = {head_addr[6:0], beat_second};
    end else begin
      row_write_sram = {1'b0, head_target[0], head_addr[1]};
      row_write_row = {head_addr[7:2], head_addr[0], beat_second};
    end
  end

  always_comb begin
    row_write_select = '0;
    row_write_select[row_write_sram] = row_write;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_select <= '0;
    else
      write_select <= row_write_select;
  end

  always_ff @(posedge clk) begin
    if (row_write) begin
      write_row <= row_write_row;
      write_data <= beat_second ? head_data[255:128] : head_data[127:0];
    end
  end

  // Read requests
  always_comb begin
    for (int k = 0; k < SRAMS; k++) begin
      dot_hit[k] = dot_read_valid && dot_read_sram == 3'(k);
      value_hit[k] = value_read_valid && {1'b0, value_read_sram} == 3'(k);
    end
  end

  // Read pipeline: request (SRAM pins), access (macro output), select (read_data valid)
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      dot_request <= '0;
      value_request <= '0;
      dot_access <= '0;
      value_access <= '0;
      dot_select <= '0;
      value_select <= '0;
    end else begin
      dot_request <= dot_hit;
      value_request <= value_hit;
      dot_access <= dot_request;
      value_access <= value_request;
      dot_select <= dot_access;
      value_select <= value_access;
    end
  end

  always_ff @(posedge clk) begin
    if (dot_read_valid)
      dot_tag_request <= dot_read_tag;
    if (|dot_request)
      dot_tag_access <= dot_tag_request;
    if (|dot_access)
      dot_tag_select <= dot_tag_access;
  end

  always_ff @(posedge clk) begin
    if (value_read_valid)
      value_tag_request <= value_read_tag;
    if (|value_request)
      value_tag_access <= value_tag_request;
    if (|value_access)
      value_tag_select <= value_tag_access;
  end

  // Macros and their read registers
  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    logic       access;
    logic       chip_enable;
    logic [7:0] address;

    always_ff @(posedge clk) begin
      if (dot_hit[k] || value_hit[k])
        read_row[k] <= dot_hit[k] ? dot_read_row : value_read_row;
    end

    // Fill has priority on the pins
    assign chip_enable = write_select[k] || dot_request[k] || value_request[k];
    assign address = write_select[k] ? write_row : read_row[k];

    lde_sram_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (chip_enable),
      .we      (write_select[k]),
      .addr    (address),
      .wdata   (write_data),
      .rdata   (sram_rdata[k])
    );

    // The macro output is unknown after a cycle without access, so it is captured only after a read
    always_ff @(posedge clk) begin
      if (!rst_n)
        access <= 1'b0;
      else
        access <= dot_request[k] || value_request[k];
    end

    always_ff @(posedge clk) begin
      if (access)
        read_data[k] <= sram_rdata[k];
    end
  end

  // Output muxes
  always_comb begin
    dot_row_next = '0;
    value_row_next = '0;
    for (int k = 0; k < SRAMS; k++) begin
      dot_row_next = dot_row_next | ({128{dot_select[k]}} & read_data[k]);
      value_row_next = value_row_next | ({128{value_select[k]}} & read_data[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      dot_row_valid <= 1'b0;
      value_row_valid <= 1'b0;
    end else begin
      dot_row_valid <= |dot_select;
      value_row_valid <= |value_select;
    end
  end

  always_ff @(posedge clk) begin
    if (|dot_select) begin
      dot_row <= dot_row_next;
      dot_row_tag <= dot_tag_select;
    end
  end

  always_ff @(posedge clk) begin
    if (|value_select) begin
      value_row <= value_row_next;
      value_row_tag <= value_tag_select;
    end
  end

  // Protocol errors: two requests on one SRAM, fill overflow, unknown fill target
  assign collision = |((dot_request | value_request) & write_select) || |(dot_request & value_request);
  assign error_event = collision || (fill_valid && beat_full) || (head_valid && head_invalid);

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      protocol_error <= 1'b0;
    else if (error_event)
      protocol_error <= 1'b1;
  end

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

  always_ff @(posedge clk) begin
    if (rst_n && checks_on && !scan_en)
      assert (!collision) else $error("lde_page_buf: two requests on one SRAM in one cycle");
  end
`endif

endmodule
