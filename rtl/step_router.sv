// One step expander per slice. Records read from the ring for the slice wait in a short queue, and the head is
// decoded into the current record (each step's offset from the start voxel and the dominant axis's share of its
// distance) in the cycle in which the current one sends its last step, so records follow each other without a lost
// cycle. The expander sends the record's steps for its slice in march order, one a cycle while it holds a credit,
// and rebuilds each step's key, offset and distance just ahead of the link flop. Each link starts with eight credits
// and may spend a credit in the cycle in which it arrives.
module step_router #(
  parameter int QUEUE = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [3:0]           record_valid,
  input  logic [3:0]           record_macro,
  input  logic [1:0][127:0]    read_data,
  output logic [3:0]           record_release,
  output logic [3:0]           step_valid,
  output logic [3:0][59:0]     step_data,
  input  logic [3:0]           step_credit
);

  localparam int CREDITS = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE);
  localparam logic [1:0] KIND_UPDATE = 2'd0;

  // Queue entries keep the kind and the 100 low bits of a record, the rest being zero.
  localparam int ENTRY_BITS = 102;

  // lowest set bit, one-hot
  function automatic logic [7:0] lowest_bit(input logic [7:0] steps);
    lowest_bit = steps & (8'd0 - steps);
  endfunction

  for (genvar slice = 0; slice < 4; slice++) begin : g_expander
    // record queue
    logic [ENTRY_BITS-1:0] entry [QUEUE];
    logic [ENTRY_BITS-1:0] incoming;
    logic [QUEUE_BITS-1:0] queue_write;
    logic [QUEUE_BITS-1:0] queue_read;
    logic [QUEUE_BITS:0]   queue_count;
    logic                  queue_pop;

    // head decode
    logic [ENTRY_BITS-1:0] head;
    logic [1:0]            head_kind;
    logic [2:0][15:0]      head_voxel;
    logic [6:0][1:0]       head_move;
    logic [2:0]            head_negative;
    logic [1:0]            head_dominant;
    logic [7:0]            head_surface;
    logic [8:0]            head_band;
    logic [7:0][1:0]       head_slice;
    logic [7:0]            head_steps;
    logic [7:1][2:0][3:0]  head_offset;
    logic [7:1][3:0]       head_along;

    // current record
    logic                  current_valid;
    logic                  current_control;
    logic [1:0]            current_kind;
    logic [2:0][15:0]      current_voxel;
    logic [7:1][2:0][3:0]  current_offset;
    logic [7:1][3:0]       current_along;
    logic [2:0]            current_dominant;
    logic                  current_top;
    logic                  current_bottom;
    logic [12:0]           head_along_group;
    logic [7:0]            current_surface;
    logic [8:0]            current_band;
    logic [7:0]            remaining;
    logic [7:0]            select;
    logic                  final_step;
    logic                  current_clk;
    logic [7:0]            head_first;
    logic [2:0][3:0]       first_offset;
    logic [3:0]            first_along;
    logic [2:0][3:0]       rest_offset;
    logic [3:0]            rest_along;

    // step build and link
    logic [2:0][3:0]       step_offset;
    logic [3:0]            step_along;
    logic [2:0][15:0]      step_voxel;
    logic [2:0][4:0]       step_low;
    logic [2:0]            wrapped;
    logic                  step_toward;
    logic signed [10:0]    near_distance;
    logic [9:0]            distance;
    logic [38:0]           step_key;
    logic [8:0]            step_place;
    logic [59:0]           send_data;
    logic                  send;
    logic                  finish;
    logic                  credit_in;
    logic [3:0]            credits;
    logic                  can_send;
    logic                  link_clk;
    logic [59:0]           launched;
    logic [7:0]            rest;
    logic [7:0]            rest_lowest;

    // queue
    always_comb begin
      if (record_macro[slice]) begin
        incoming = {read_data[1][127:126], read_data[1][99:0]};
      end else begin
        incoming = {read_data[0][127:126], read_data[0][99:0]};
      end
    end

    for (genvar slot = 0; slot < QUEUE; slot++) begin : g_slot
      logic entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (record_valid[slice] && (queue_write == QUEUE_BITS'(slot))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end

      assign entry[slot] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write <= '0;
        queue_read <= '0;
        queue_count <= '0;
      end else begin
        if (record_valid[slice]) begin
          queue_write <= (queue_write == QUEUE_BITS'(QUEUE - 1)) ? '0 : queue_write + 1'b1;
        end
        if (queue_pop) begin
          queue_read <= (queue_read == QUEUE_BITS'(QUEUE - 1)) ? '0 : queue_read + 1'b1;
        end
        queue_count <= queue_count + (QUEUE_BITS + 1)'(record_valid[slice]) - (QUEUE_BITS + 1)'(queue_pop);
      end
    end

    // head fields
    assign head = entry[queue_read];
    assign head_kind = head[101:100];
    assign {head_slice, head_band, head_surface, head_dominant, head_negative, head_move, head_voxel} = head[99:0];

    always_comb begin
      if (head_kind != KIND_UPDATE) begin
        head_steps = 8'd1;
      end else begin
        for (int step = 0; step < 8; step++) begin
          head_steps[step] = (head_slice[step] == 2'(slice));
        end
      end
    end

    // Offsets of steps 1 to 7 from the start voxel. Moves 0 to 3 lead toward the sensor (-sg) and moves 4 to 6 away
    // from it (+sg). The distance of a step is c + 128 * m, where m counts the dominant axis's moves toward the
    // sensor and is negative behind the surface.
    for (genvar step = 1; step < 8; step++) begin : g_step
      logic [2:0][2:0] axis_moves;
      logic [2:0]      along_moves;

      for (genvar axis = 0; axis < 3; axis++) begin : g_axis_moves
        always_comb begin
          axis_moves[axis] = 3'd0;
          for (int move = 0; move < 7; move++) begin
            if ((move < step) && ((step <= 4) || (move >= 4)) && (head_move[move] == 2'(axis))) begin
              axis_moves[axis] = axis_moves[axis] + 3'd1;
            end
          end
        end

        assign head_offset[step][axis] = ((step <= 4) == head_negative[axis]) ? {1'b0, axis_moves[axis]} : (4'd0 - {1'b0, axis_moves[axis]});
      end

      assign along_moves = axis_moves[head_dominant];
      assign head_along[step] = (step <= 4) ? {1'b0, along_moves} : (4'd0 - {1'b0, along_moves});
    end

    // current record
    assign head_along_group = (head_dominant == 2'd2) ? head_voxel[2][15:3] : (head_dominant == 2'd1) ? head_voxel[1][15:3] : head_voxel[0][15:3];
    assign queue_pop = (queue_count != '0) && (!current_valid || finish);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        current_valid <= 1'b0;
      end else if (queue_pop) begin
        current_valid <= 1'b1;
      end else if (finish) begin
        current_valid <= 1'b0;
      end
    end

    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (queue_pop),
      .test_enable (scan_en),
      .gated_clk   (current_clk)
    );

    always_ff @(posedge current_clk) begin
      current_control <= (head_kind != KIND_UPDATE);
      current_kind <= head_kind;
      current_voxel <= head_voxel;
      current_offset <= head_offset;
      current_along <= head_along;
      current_dominant <= 3'b001 << head_dominant;
      current_top <= (head_along_group == 13'h0fff);
      current_bottom <= (head_along_group == 13'h1000);
      current_surface <= head_surface;
      current_band <= head_band;
    end

    // The step to send is held one-hot, with a flag for the last one of the record. Its offset and dominant move
    // count are picked into flops along with it, so the launch cycle only adds and clamps.
    assign rest = remaining & ~select;
    assign rest_lowest = lowest_bit(rest);
    assign head_first = lowest_bit(head_steps);

    always_comb begin
      first_offset = '0;
      first_along = '0;
      rest_offset = '0;
      rest_along = '0;
      for (int step = 1; step < 8; step++) begin
        if (head_first[step]) begin
          first_offset = first_offset | head_offset[step];
          first_along = first_along | head_along[step];
        end
        if (rest_lowest[step]) begin
          rest_offset = rest_offset | current_offset[step];
          rest_along = rest_along | current_along[step];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (queue_pop) begin
        remaining <= head_steps;
        select <= head_first;
        final_step <= (head_steps & ~head_first) == 8'd0;
        step_offset <= first_offset;
        step_along <= first_along;
      end else if (send) begin
        remaining <= rest;
        select <= rest_lowest;
        final_step <= (rest & ~rest_lowest) == 8'd0;
        step_offset <= rest_offset;
        step_along <= rest_along;
      end
    end

    // step build

    // An offset of at most 7 can only wrap the dominant coordinate from its top or bottom group of eight, so the
    // wrap is found from flags set at decode and the carry of the low three bits, not from the full adder.
    for (genvar axis = 0; axis < 3; axis++) begin : g_axis
      assign step_voxel[axis] = current_voxel[axis] + {{12{step_offset[axis][3]}}, step_offset[axis]};
      assign step_low[axis] = {2'd0, current_voxel[axis][2:0]} + {step_offset[axis][3], step_offset[axis]};
      assign wrapped[axis] = current_dominant[axis] && ((current_top && (step_low[axis][4:3] == 2'b01)) || (current_bottom && step_low[axis][4]));
    end

    assign step_key = {step_voxel[2][15:3], step_voxel[1][15:3], step_voxel[0][15:3]};
    assign step_place = {step_voxel[2][2:0], step_voxel[1][2:0], step_voxel[0][2:0]};
    assign step_toward = (select[4:1] != 4'd0);

    // c + 128 * m, clamped to the band. A dominant coordinate that wrapped past 16 bits gives -band toward the sensor
    // and +band behind the surface, as the reference model does.
    assign near_distance = {step_along - {3'd0, current_surface[7]}, current_surface[6:0]};

    always_comb begin
      if (wrapped != 3'b000) begin
        distance = step_toward ? (10'd0 - {1'b0, current_band}) : {1'b0, current_band};
      end else if (near_distance > $signed({2'd0, current_band})) begin
        distance = {1'b0, current_band};
      end else if (near_distance < -$signed({2'd0, current_band})) begin
        distance = 10'd0 - {1'b0, current_band};
      end else begin
        distance = near_distance[9:0];
      end
    end

    always_comb begin
      if (current_control) begin
        send_data = {current_kind, 42'd0, current_voxel[0]};
      end else begin
        send_data = {KIND_UPDATE, step_key, step_place, distance};
      end
    end

    // credits and link flops
    assign can_send = (credits != 4'd0) || credit_in;
    assign send = current_valid && can_send;
    assign finish = send && final_step;
    assign record_release[slice] = finish;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step_valid[slice] <= 1'b0;
        credit_in <= 1'b0;
        credits <= 4'(CREDITS);
      end else begin
        step_valid[slice] <= send;
        credit_in <= step_credit[slice];
        credits <= credits + 4'(credit_in) - 4'(send);
      end
    end

    clock_gate u_link_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      launched <= send_data;
    end

    assign step_data[slice] = launched;
  end

endmodule
