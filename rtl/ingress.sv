// Point port of the fusion engine. Each accepted pt_ beat is registered, parsed into an item and queued for the
// normalizer; a CONFIG first has its voxel size turned into inv = floor(65536 / size) by a restoring divider,
// one quotient bit per cycle, while pt_ready is held low. Every accepted packet of a known type takes a place in the
// point ring at once, so nothing behind the port waits for one. pt_ready comes from a flop and is decided one beat
// ahead: it falls while the ring is full, and while a FRAME_END could not be taken it only rises for a beat that is
// already on the port and is not a FRAME_END.
module ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         ports_open,
  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [127:0] pt_data,
  input  logic         frames_full,
  output logic         frame_end_accepted,
  input  logic [3:0][9:0] passed,
  output logic         item_valid,
  input  logic         item_ready,
  output logic [77:0]  item_data
);

  localparam logic [3:0] TYPE_POINT = 4'd1;
  localparam logic [3:0] TYPE_FRAME_START = 4'd2;
  localparam logic [3:0] TYPE_CONFIG = 4'd3;
  localparam logic [3:0] TYPE_FRAME_END = 4'd4;

  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_FRAME_END = 2'd2;
  localparam logic [1:0] KIND_FRAME_START = 2'd3;

  localparam int DEPTH = 4;

  logic         accept;
  logic [3:0]   offered_type;
  logic         beat_valid;
  logic [3:0]   beat_type;
  logic [75:0]  beat_payload;
  logic         push;
  logic [77:0]  push_data;
  logic         pop;
  logic [77:0]  queue [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         divide_busy;
  logic         divide_last;
  logic [4:0]   divide_step;
  logic         divide_first;
  logic [9:0]   divisor;
  logic [10:0]  trial;
  logic [9:0]   remainder;
  logic [15:0]  quotient;
  logic [8:0]   config_band;
  logic [5:0]   config_cap;
  logic [1:0]   holdoff;
  logic         frame_end_blocked;
  logic         frame_end_ok;
  logic         room;
  logic         config_hold;
  logic         ready_next;
  logic         known_type;
  logic         reserve;
  logic         beat_reserve;
  logic [9:0]   reserved;
  logic [3:0]   place_free;
  logic [3:0]   place_free_after;
  logic         ring_room;
  logic         divide_load;
  logic         beat_clk;
  logic         config_clk;
  logic         divide_clk;

  assign accept = pt_valid && pt_ready;
  assign offered_type = pt_data[127:124];

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_reserve <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_reserve <= reserve;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_type <= offered_type;
    beat_payload <= pt_data[75:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_end_accepted <= 1'b0;
    end else begin
      frame_end_accepted <= accept && (offered_type == TYPE_FRAME_END);
    end
  end

  // voxel size to inverse
  assign divide_load = beat_valid && (beat_type == TYPE_CONFIG);
  assign divide_last = divide_busy && (divide_step == 5'd0);
  assign trial = {remainder, divide_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
    end else if (divide_load) begin
      divide_busy <= 1'b1;
    end else if (divide_last) begin
      divide_busy <= 1'b0;
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (divide_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_load || divide_busy),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge config_clk) begin
    divisor <= (beat_payload[9:0] == 10'd0) ? 10'd1 : beat_payload[9:0];
    config_band <= beat_payload[24:16];
    config_cap <= beat_payload[37:32];
  end

  always_ff @(posedge divide_clk) begin
    if (divide_load) begin
      divide_step <= 5'd16;
      divide_first <= 1'b1;
      remainder <= 10'd0;
    end else begin
      divide_step <= divide_step - 5'd1;
      divide_first <= 1'b0;
      if (trial >= {1'b0, divisor}) begin
        remainder <= 10'(trial - {1'b0, divisor});
        quotient <= {quotient[14:0], 1'b1};
      end else begin
        remainder <= trial[9:0];
        quotient <= {quotient[14:0], 1'b0};
      end
    end
  end

  // parse into items
  always_comb begin
    push = 1'b0;
    push_data = {KIND_POINT, beat_payload};
    if (divide_last) begin
      push = 1'b1;
      push_data = {KIND_CONFIG, 22'd0, config_cap, 7'd0, config_band, 15'd0, quotient, trial >= {1'b0, divisor}};
    end else if (beat_valid) begin
      case (beat_type)
        TYPE_POINT: begin
          push = 1'b1;
          push_data = {KIND_POINT, 16'd0, beat_payload[59:0]};
        end
        TYPE_FRAME_START: begin
          push = 1'b1;
          push_data = {KIND_FRAME_START, beat_payload};
        end
        TYPE_FRAME_END: begin
          push = 1'b1;
          push_data = {KIND_FRAME_END, beat_payload[75:60], 60'd0};
        end
        default: begin
          push = 1'b0;
        end
      endcase
    end
  end

  // item queue
  assign pop = item_valid && item_ready;
  assign item_valid = (count != 3'd0);
  assign item_data = queue[read_pointer];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_queue
    logic entry_clk;
    logic [77:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign queue[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // frame end admission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 2'd0;
    end else if (accept && (offered_type == TYPE_FRAME_END)) begin
      holdoff <= 2'd3;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  // A FRAME_END is counted by event_merge a few cycles after it is accepted, so the holdoff keeps a second
  // FRAME_END out until frames_full has seen the first.
  assign frame_end_blocked = frames_full || (holdoff != 2'd0) || (accept && (offered_type == TYPE_FRAME_END));

  always_comb begin
    if (pt_valid && !pt_ready) begin
      frame_end_ok = !(frame_end_blocked && (offered_type == TYPE_FRAME_END));
    end else begin
      frame_end_ok = !frame_end_blocked;
    end
  end

  // ring places
  // A place is taken at acceptance and freed once all four slices have passed it, so the ring has one free for the
  // next beat while the newest taken place lies less than 512 ahead of every slice's position.
  assign known_type = (offered_type == TYPE_POINT) || (offered_type == TYPE_FRAME_START) || (offered_type == TYPE_CONFIG) || (offered_type == TYPE_FRAME_END);
  assign reserve = accept && known_type;

  // The count advances from the port register, one cycle behind acceptance, to keep the input port out of its
  // adder. The place of the beat in that register is added back below, so pt_ready sees the same count as before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (beat_reserve) begin
      reserved <= reserved + 10'd1;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_place
    logic [9:0] in_use;
    logic       below_512;
    logic       below_511;
    logic       below_510;

    assign in_use = reserved - passed[slice];
    assign below_512 = !in_use[9];
    assign below_511 = below_512 && (in_use[8:0] != 9'h1ff);
    assign below_510 = below_512 && (in_use[8:1] != 8'hff);
    assign place_free[slice] = beat_reserve ? below_511 : below_512;
    assign place_free_after[slice] = beat_reserve ? below_510 : below_511;
  end

  assign ring_room = reserve ? (place_free_after == 4'b1111) : (place_free == 4'b1111);

  // The beat in the port register and a CONFIG in the divider each still owe the queue a push, so both count
  // against its room.
  assign room = (count + 3'(beat_valid || divide_busy) + 3'(accept)) <= 3'(DEPTH - 1);
  assign config_hold = (accept && (offered_type == TYPE_CONFIG)) || (beat_valid && (beat_type == TYPE_CONFIG)) || (divide_busy && !divide_last);
  assign ready_next = rst_n && ports_open && room && !config_hold && frame_end_ok && ring_room;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pt_ready <= 1'b0;
    end else begin
      pt_ready <= ready_next;
    end
  end

endmodule
