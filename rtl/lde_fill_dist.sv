// Fill stream distributor.
// Beats from s_axis land in a skid buffer at the die edge, whose ready is a register. We walk the
// packet order of the current step (query, W_UV, pages) and check every beat's kind and tlast against
// it. A packet starts only when the sequencer reports its target buffer free, and each beat then goes
// out on the shared fill bus to one shard, through a register at the west end and one at the centre.
// Once the step's last packet is in, ready falls and any beat already taken waits here for the next
// step. A beat out of order stops the step: every beat is dropped, with ready high, until the
// sequencer ends the drain on CLEAR.
module lde_fill_dist
  import lde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [3:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         step_run,
  input  logic         step_drain,
  input  logic [13:0]  step_last_token,
  input  logic [7:0]   step_last_head,
  input  logic [5:0]   buffer_free,

  output logic         claim_valid,
  output logic [2:0]   claim_target,
  output logic         loaded_valid,
  output logic [2:0]   loaded_target,
  output logic         order_error,

  output logic [7:0]   fill_valid,
  output logic [2:0]   fill_target,
  output logic [7:0]   fill_addr,
  output logic [255:0] fill_data
);

  // Sequencer inputs, registered at the west end
  logic        run;
  logic        drain;
  logic [13:0] last_token;
  logic [7:0]  last_head;
  logic [5:0]  free;

  // Skid buffer
  logic         main_valid;
  logic [255:0] main_data;
  logic [3:0]   main_user;
  logic         main_last;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [3:0]   skid_user;
  logic         skid_last;

  // Packet order position
  logic [7:0]  head;
  logic [3:0]  kind;
  logic [6:0]  page;
  // Page buffer of the next page; the pages take the two buffers in turn across the step's heads
  logic        page_buffer;
  logic [10:0] beat;
  logic        done;
  logic        error;

  // West register stage
  logic         west_valid;
  logic [2:0]   west_shard;
  logic [2:0]   west_target;
  logic [7:0]   west_addr;
  logic [255:0] west_data;
  logic         west_end;

  // Centre register stage and loaded events. The event trails the packet's last beat on the bus by
  // three cycles, so a command started on it reaches the shards six cycles after that beat, once the
  // beat's row writes are done.
  logic         centre_end;
  logic         event_valid;
  logic [2:0]   event_target;

  // Step shape
  logic        streamed;
  logic [6:0]  last_page;
  logic [10:0] last_beat;
  logic [2:0]  target;
  logic        packet_start;
  logic        packet_end;
  logic        final_packet;

  // Beat decisions
  logic discard;
  logic mismatch;
  logic check;
  logic error_now;
  logic take;
  logic main_free;
  logic accept;
  logic main_valid_next;
  logic skid_valid_next;
  logic error_next;
  logic done_next;
  logic stream_open;

  // Contexts above two pages are streamed for every head
  assign streamed = last_token[13:8] != 6'd0;
  assign last_page = last_token[13:7];

  // Packet shape and target
  always_comb begin
    last_beat = 11'd15;
    target = FILL_QUERY0 | {2'b00, head[0]};
    if (kind == KIND_WUV) begin
      last_beat = 11'd1023;
      target = FILL_WUV0 | {2'b00, head[0]};
    end
    if (kind == KIND_PAGE) begin
      last_beat = 11'h7FF;
      target = FILL_PAGE0 | {2'b00, page_buffer};
      if (page == last_page) begin
        last_beat = {last_token[6:0], 4'hF};
      end
    end
  end

  // Order check and issue; packet_start and packet_end are kept in registers to shorten the path to take
  assign discard = error | drain;
  assign check = main_valid & run & !done & !discard;
  assign mismatch = (main_user != kind) | (main_last != packet_end);
  assign error_now = check & mismatch;
  assign take = check & !mismatch & (!packet_start | free[target]);

  // Skid buffer moves
  assign accept = s_axis_tvalid & s_axis_tready;
  assign main_free = !main_valid | take;
  assign error_next = (error | error_now) & (run | drain);

  always_comb begin
    main_valid_next = main_valid;
    skid_valid_next = skid_valid;
    if (main_free) begin
      main_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
    if (discard | error_now) begin
      main_valid_next = 1'b0;
      skid_valid_next = 1'b0;
    end
  end

  // Last packet of the step: the last page of the last head, or its W_UV when the pages went with head 0
  always_comb begin
    final_packet = 1'b0;
    if (head == last_head) begin
      if (kind == KIND_PAGE) begin
        final_packet = page == last_page;
      end
      if (kind == KIND_WUV) begin
        final_packet = !streamed & (head != 8'd0);
      end
    end
  end

  assign done_next = run & (done | (take & packet_end & final_packet));
  assign stream_open = (step_run & !done_next) | step_drain | error_next;

  // Control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      drain <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
      error <= 1'b0;
      order_error <= 1'b0;
      claim_valid <= 1'b0;
      west_valid <= 1'b0;
      fill_valid <= 8'd0;
      centre_end <= 1'b0;
      event_valid <= 1'b0;
      loaded_valid <= 1'b0;
    end else begin
      run <= step_run;
      drain <= step_drain;
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      s_axis_tready <= !skid_valid_next & stream_open;
      error <= error_next;
      order_error <= error_now;
      claim_valid <= take & packet_start;
      west_valid <= take;
      fill_valid <= {7'd0, west_valid} << west_shard;
      centre_end <= west_valid & west_end;
      event_valid <= centre_end;
      loaded_valid <= event_valid;
    end

    // Step shape, static during a step
    last_token <= step_last_token;
    last_head <= step_last_head;
    free <= buffer_free;

    // Beat storage; main reloads whenever it is free, and main_valid says whether the load was a beat
    if (main_free & skid_valid) begin
      main_data <= skid_data;
      main_user <= skid_user;
      main_last <= skid_last;
    end else if (main_free) begin
      main_data <= s_axis_tdata;
      main_user <= s_axis_tuser;
      main_last <= s_axis_tlast;
    end

    // The skid register follows the stream while empty and keeps the beat that main could not take
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_user <= s_axis_tuser;
      skid_last <= s_axis_tlast;
    end

    // Fill bus stages; the west stage follows main and counts only when west_valid is set
    claim_target <= target;
    west_shard <= beat[2:0];
    west_target <= target;
    west_addr <= beat[10:3];
    west_data <= main_data;
    west_end <= packet_end;
    if (west_valid) begin
      fill_target <= west_target;
      fill_addr <= west_addr;
      fill_data <= west_data;
    end
    if (centre_end) begin
      event_target <= fill_target;
    end
    if (event_valid) begin
      loaded_target <= event_target;
    end
  end

  // Packet order: per head QUERY, WUV, then the pages (every head when streamed, head 0 otherwise)
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      head <= 8'd0;
      kind <= KIND_QUERY;
      page <= 7'd0;
      page_buffer <= 1'b0;
      beat <= 11'd0;
      packet_start <= 1'b1;
      packet_end <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= done_next;
      if (take) begin
        beat <= beat + 11'd1;
        packet_start <= packet_end;
        packet_end <= (beat + 11'd1) == last_beat;
        if (packet_end) begin
          beat <= 11'd0;
          packet_end <= 1'b0;
          page_buffer <= page_buffer ^ (kind == KIND_PAGE);
          if (kind == KIND_QUERY) begin
            kind <= KIND_WUV;
          end else if ((kind == KIND_WUV) & (streamed | (head == 8'd0))) begin
            kind <= KIND_PAGE;
            page <= 7'd0;
          end else if ((kind == KIND_PAGE) & (page != last_page)) begin
            page <= page + 7'd1;
          end else begin
            kind <= KIND_QUERY;
            head <= head + 8'd1;
          end
        end
      end
    end
  end

endmodule
