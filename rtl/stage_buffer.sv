// Point ring of 512 records in two sram_256x128, with place p in macro p % 2 at address p / 2, written in place
// order by the lanes. Each slice searches from its own position through the slice sets, which sit in flops, up to
// eight places a cycle, skips the places that hold nothing for it and asks for the read of the next one that does.
// Lane writes always have their macro, and the reads share what is left, round robin per macro. A slice has passed
// a place once it has skipped it or been granted its read, and the place is free again once all four have.
module stage_buffer #(
  parameter int HELD = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            lane_write,
  input  logic [3:0][127:0]     lane_record,
  input  logic [3:0][3:0]       lane_slices,
  output logic [3:0][9:0]       passed,
  output logic [3:0]            record_valid,
  output logic [3:0]            record_macro,
  output logic [1:0][127:0]     read_data,
  input  logic [3:0]            record_release
);

  localparam int PLACES = 512;
  localparam int HELD_BITS = $clog2(HELD + 1);

  // Positions carry one bit above the place number, so a full ring and an empty one differ.
  logic [9:0]             written;
  logic [9:0]             written_next;
  logic                   write;
  logic [3:0]             write_slices;
  logic [3:0][PLACES-1:0] member;

  // per slice search and request
  logic [3:0][9:0]        search;
  logic [3:0]             request_valid;
  logic [3:0][9:0]        request_place;
  logic [3:0]             request_macro;
  logic [3:0][7:0]        request_address;
  logic [3:0][HELD_BITS-1:0] held;
  logic [3:0]             grant;
  logic [3:0]             issue;

  // macro ports
  logic [1:0]             macro_write;
  logic [1:0]             ce;
  logic [1:0][7:0]        address;
  logic [1:0][127:0]      wdata;
  logic [1:0][1:0]        turn;
  logic [1:0][3:0]        port_grant;

  // lane writes, in place order
  assign write = lane_write != 4'd0;
  assign macro_write[0] = lane_write[0] || lane_write[2];
  assign macro_write[1] = lane_write[1] || lane_write[3];
  assign wdata[0] = lane_write[2] ? lane_record[2] : lane_record[0];
  assign wdata[1] = lane_write[3] ? lane_record[3] : lane_record[1];

  always_comb begin
    write_slices = 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_write[lane]) begin
        write_slices = lane_slices[lane];
      end
    end
  end

  assign written_next = written + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else if (write) begin
      written <= written_next;
    end
  end

  // slice sets
  for (genvar place = 0; place < PLACES; place++) begin : g_set
    logic set_clk;
    logic [3:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (written[8:0] == 9'(place))),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      stored <= write_slices;
    end

    for (genvar slice = 0; slice < 4; slice++) begin : g_bit
      assign member[slice][place] = stored[slice];
    end
  end

  // search and request, one per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [6:0] group;
    logic [6:0] group_next;
    logic [2:0] first;
    logic [7:0] members;
    logic [7:0] from_search;
    logic [7:0] below_written;
    logic [7:0] candidates;
    logic       found;
    logic       same_group;
    logic [9:0] found_place;
    logic [9:0] after_found;
    logic       slot_free;
    logic [9:0] search_next;

    assign group = search[slice][9:3];
    assign group_next = group + 7'd1;
    assign same_group = (written[9:3] == group);
    assign from_search = 8'hff << search[slice][2:0];

    // The place being written joins the search in its write cycle, taking its slice set from the lane, so a slice
    // that waits at the write position can be granted the read in the next cycle.
    always_comb begin
      members = member[slice][8 * search[slice][8:3] +: 8];
      below_written = 8'hff;
      if (same_group) begin
        below_written = ~(8'hff << written[2:0]);
        if (write) begin
          members[written[2:0]] = write_slices[slice];
          below_written[written[2:0]] = 1'b1;
        end
      end
    end

    assign candidates = members & from_search & below_written;
    assign found = candidates != 8'd0;

    always_comb begin
      first = 3'd0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (candidates[bit_index]) begin
          first = 3'(bit_index);
        end
      end
    end

    assign found_place = {group, first};
    assign after_found = (first == 3'd7) ? {group_next, 3'd0} : {group, first + 3'd1};
    assign slot_free = !request_valid[slice] || grant[slice];
    assign issue[slice] = found && slot_free && (held[slice] != HELD_BITS'(HELD));

    // Without a candidate the search moves to the next group, or up to the write position inside its group. A
    // candidate that cannot be asked for yet still brings the search up to it, so the places before it free early.
    always_comb begin
      if (issue[slice]) begin
        search_next = after_found;
      end else if (found) begin
        search_next = found_place;
      end else if (same_group) begin
        search_next = write ? written_next : written;
      end else begin
        search_next = {group_next, 3'd0};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        search[slice] <= '0;
        request_valid[slice] <= 1'b0;
        held[slice] <= '0;
      end else begin
        search[slice] <= search_next;
        request_valid[slice] <= issue[slice] || !slot_free;
        held[slice] <= held[slice] + HELD_BITS'(issue[slice]) - HELD_BITS'(record_release[slice]);
      end
    end

    always_ff @(posedge clk) begin
      if (issue[slice]) begin
        request_place[slice] <= found_place;
      end
    end

    assign passed[slice] = request_valid[slice] ? request_place[slice] : search[slice];
    assign request_macro[slice] = request_place[slice][0];
    assign request_address[slice] = request_place[slice][8:1];
  end

  // read grants, round robin among the slices that ask a macro
  for (genvar macro = 0; macro < 2; macro++) begin : g_port
    logic [3:0] asking;
    logic [1:0] winner;
    logic       any;

    always_comb begin
      for (int slice = 0; slice < 4; slice++) begin
        asking[slice] = request_valid[slice] && (request_macro[slice] == 1'(macro));
      end
    end

    always_comb begin
      winner = turn[macro];
      any = 1'b0;
      for (int step = 3; step >= 0; step--) begin
        if (asking[2'(turn[macro] + 2'(step))]) begin
          winner = 2'(turn[macro] + 2'(step));
          any = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn[macro] <= 2'd0;
      end else if (any && !macro_write[macro]) begin
        turn[macro] <= winner + 2'd1;
      end
    end

    for (genvar slice = 0; slice < 4; slice++) begin : g_grant
      assign port_grant[macro][slice] = any && !macro_write[macro] && (winner == 2'(slice));
    end

    assign ce[macro] = macro_write[macro] || any;
    assign address[macro] = macro_write[macro] ? written[8:1] : request_address[winner];

    sram_256x128 u_ring (
      .clk   (clk),
      .ce    (ce[macro]),
      .we    (macro_write[macro]),
      .addr  (address[macro]),
      .wdata (wdata[macro]),
      .rdata (read_data[macro])
    );
  end

  // Read data is on the macro output the cycle after the grant.
  assign grant = port_grant[0] | port_grant[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 4'd0;
    end else begin
      record_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (grant[slice]) begin
        record_macro[slice] <= request_macro[slice];
      end
    end
  end

endmodule
