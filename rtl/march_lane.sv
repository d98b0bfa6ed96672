// One march lane. The walk stage runs the backward walk (four steps toward the sensor) and the forward walk (three
// steps behind the surface) interleaved on one comparator set and one adder: in each cycle one walk picks its axis
// with the smallest T while the other adds D to the T it picked before, so both finish seven cycles after a load.
// The emit stage meanwhile sends the previous point's eight steps, one per cycle, each with its slice and a flag on
// the last step of the point for that slice, and reports once per point the exact set of slices that it reaches.
// A step carries its block key as one bit per axis above the point's lowest block key, which the lane holds for its
// current and its previous point, because the eight voxels span at most two blocks on every axis.
module march_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         idle,
  input  logic         load,
  input  logic [338:0] ray_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_slice,
  output logic         out_end,
  output logic [21:0]  out_data,
  output logic [38:0]  point_key,
  output logic [38:0]  previous_key,
  output logic         mask_valid,
  output logic [3:0]   mask,
  input  logic         mask_ready
);

  // ray fields
  logic [8:0]        ray_band;
  logic [1:0]        ray_first;
  logic [2:0]        ray_active;
  logic [2:0]        ray_negative;
  logic [1:0]        ray_dominant;
  logic [7:0]        ray_surface;
  logic [2:0][23:0]  ray_product;
  logic [2:0][31:0]  ray_front;
  logic [2:0][31:0]  ray_back;
  logic [2:0][15:0]  ray_voxel;

  // walk stage
  logic              walk_busy;
  logic [2:0]        walk_cycle;
  logic [2:0][33:0]  back_t;
  logic [2:0][33:0]  front_t;
  logic [2:0][23:0]  product;
  logic [2:0][15:0]  voxel;
  logic [7:0]        surface;
  logic [1:0]        dominant;
  logic [2:0]        negative;
  logic [2:0]        active;
  logic [8:0]        band;
  logic [1:0]        back_select;
  logic [1:0]        front_select;
  logic [3:0][1:0]   back_choice;
  logic [2:0][1:0]   front_choice;
  logic [2:0][3:0]   back_offset;
  logic [2:0][3:0]   front_offset;
  logic [3:0][1:0]   back_slice;
  logic [2:0][1:0]   front_slice;

  logic              odd_cycle;
  logic              walking;
  logic [1:0]        walk_index;
  logic [1:0]        nearest;
  logic [2:0][33:0]  compare_t;
  logic [1:0]        add_select;
  logic [33:0]       add_base;
  logic [33:0]       add_sum;
  logic [3:0][1:0]   back_choice_next;
  logic [2:0][1:0]   front_choice_next;
  logic [2:0][3:0]   back_offset_next;
  logic [2:0][3:0]   front_offset_next;
  logic [3:0][1:0]   back_slice_next;
  logic [2:0][1:0]   front_slice_next;
  logic [2:0][3:0]   moved_offset;
  logic [1:0]        moved_slice;
  logic [1:0]        surface_slice;
  logic              walk_done;
  logic [2:0]        below;
  logic [2:0][12:0]  lowest_block;
  logic              transfer;
  logic [2:0]        back_write;
  logic [2:0]        front_write;
  logic              ray_clk;

  // emit stage
  logic              emit_busy;
  logic              emit_first;
  logic [2:0]        emit_index;
  logic [2:0][2:0]   emit_low;
  logic [2:0]        emit_below;
  logic [2:0][12:0]  emit_block;
  logic [2:0][12:0]  emit_previous_block;
  logic [7:0]        emit_surface;
  logic [1:0]        emit_dominant;
  logic [2:0]        emit_negative;
  logic [8:0]        emit_band;
  logic [3:0][1:0]   emit_back_choice;
  logic [2:0][1:0]   emit_front_choice;
  logic [7:0][1:0]   emit_slice;
  logic [2:0][3:0]   emit_offset;
  logic              emit_go;
  logic              emit_free;
  logic              point_clk;
  logic [7:0]        last_of_slice;
  logic [2:0][4:0]   step_low;
  logic [2:0]        step_above;
  logic [3:0]        toward;
  logic signed [10:0] half_distance;
  logic [9:0]        distance;
  logic [1:0]        next_choice;
  logic              next_forward;
  logic [2:0][3:0]   offset_next;

  function automatic logic [1:0] slice_of(input logic [1:0] kx, input logic [1:0] ky, input logic [1:0] kz);
    slice_of = kx ^ (2'd0 - ky) ^ (2'd0 - kz);
  endfunction

  // lowest T among the active axes, x before y before z on a tie
  function automatic logic [1:0] lowest(input logic [2:0] act, input logic [2:0][33:0] t);
    logic pick_x;
    logic pick_y;
    pick_x = act[0] && (!act[1] || (t[0] <= t[1])) && (!act[2] || (t[0] <= t[2]));
    pick_y = act[1] && !pick_x && (!act[2] || (t[1] <= t[2]));
    lowest = pick_x ? 2'd0 : (pick_y ? 2'd1 : 2'd2);
  endfunction

  assign {ray_band, ray_first, ray_active, ray_negative, ray_dominant, ray_surface, ray_product, ray_front, ray_back, ray_voxel} = ray_data;

  // walk control
  assign idle = !walk_busy;
  assign walking = walk_busy && (walk_cycle != 3'd7);
  assign odd_cycle = walk_cycle[0];
  assign walk_index = walk_cycle[2:1];
  assign walk_done = walk_busy && (walk_cycle[2:1] == 2'd3);
  assign transfer = walk_done && emit_free && mask_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_cycle <= 3'd0;
    end else if (load) begin
      walk_busy <= 1'b1;
      walk_cycle <= 3'd0;
    end else if (transfer) begin
      walk_busy <= 1'b0;
    end else if (walking) begin
      walk_cycle <= walk_cycle + 3'd1;
    end
  end

  // One comparator set and one adder serve both walks: the backward walk adds in even cycles and compares in odd
  // ones, the forward walk the other way round. The backward walk's first pick comes with the ray.
  assign compare_t = odd_cycle ? back_t : front_t;
  assign nearest = lowest(active, compare_t);
  assign add_select = odd_cycle ? front_select : back_select;
  assign add_base = odd_cycle ? front_t[add_select] : back_t[add_select];
  assign add_sum = add_base + {2'd0, product[add_select], 8'd0};

  always_comb begin
    moved_offset = odd_cycle ? front_offset : back_offset;
    for (int axis = 0; axis < 3; axis++) begin
      if (add_select == 2'(axis)) begin
        if (negative[axis] != odd_cycle) begin
          moved_offset[axis] = moved_offset[axis] + 4'd1;
        end else begin
          moved_offset[axis] = moved_offset[axis] - 4'd1;
        end
      end
    end
  end

  always_comb begin
    logic [4:0] low_x;
    logic [4:0] low_y;
    logic [4:0] low_z;
    low_x = voxel[0][4:0] + 5'($signed(moved_offset[0]));
    low_y = voxel[1][4:0] + 5'($signed(moved_offset[1]));
    low_z = voxel[2][4:0] + 5'($signed(moved_offset[2]));
    moved_slice = slice_of(low_x[4:3], low_y[4:3], low_z[4:3]);
  end

  always_comb begin
    back_choice_next = back_choice;
    front_choice_next = front_choice;
    back_offset_next = back_offset;
    front_offset_next = front_offset;
    back_slice_next = back_slice;
    front_slice_next = front_slice;
    if (walking) begin
      if (odd_cycle) begin
        front_choice_next[walk_index] = add_select;
        front_offset_next = moved_offset;
        front_slice_next[walk_index] = moved_slice;
      end else begin
        back_choice_next[walk_index] = add_select;
        back_offset_next = moved_offset;
        back_slice_next[walk_index] = moved_slice;
      end
    end
  end

  // lowest block of the point on each axis
  for (genvar axis = 0; axis < 3; axis++) begin : g_lowest
    logic [4:0] back_low;
    logic [4:0] front_low;

    assign back_low = {2'd0, voxel[axis][2:0]} + 5'($signed(back_offset_next[axis]));
    assign front_low = {2'd0, voxel[axis][2:0]} + 5'($signed(front_offset_next[axis]));
    assign below[axis] = back_low[4] || front_low[4];
    assign lowest_block[axis] = voxel[axis][15:3] - 13'(below[axis]);
  end

  // The last add of each walk is not written, because its T is never compared again, so T fits 34 bits.
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      back_write[axis] = load || (walking && !odd_cycle && (walk_index != 2'd3) && (add_select == 2'(axis)));
      front_write[axis] = load || (walking && odd_cycle && (walk_index != 2'd2) && (add_select == 2'(axis)));
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_walk
    logic back_clk;
    logic front_clk;

    clock_gate u_back_gate (
      .clk         (clk),
      .enable      (back_write[axis]),
      .test_enable (scan_en),
      .gated_clk   (back_clk)
    );

    clock_gate u_front_gate (
      .clk         (clk),
      .enable      (front_write[axis]),
      .test_enable (scan_en),
      .gated_clk   (front_clk)
    );

    logic [33:0] back_stored;
    logic [33:0] front_stored;

    always_ff @(posedge back_clk) begin
      back_stored <= load ? {2'd0, ray_back[axis]} : add_sum;
    end

    always_ff @(posedge front_clk) begin
      front_stored <= load ? {2'd0, ray_front[axis]} : add_sum;
    end

    assign back_t[axis] = back_stored;
    assign front_t[axis] = front_stored;
  end

  clock_gate u_ray_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    product <= ray_product;
    voxel <= ray_voxel;
    surface <= ray_surface;
    dominant <= ray_dominant;
    negative <= ray_negative;
    active <= ray_active;
    band <= ray_band;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      back_select <= ray_first;
      back_offset <= '0;
      front_offset <= '0;
    end else begin
      back_offset <= back_offset_next;
      front_offset <= front_offset_next;
      if (walking && odd_cycle) begin
        back_select <= nearest;
      end
      if (walking && !odd_cycle) begin
        front_select <= nearest;
      end
    end
  end

  always_ff @(posedge clk) begin
    back_choice <= back_choice_next;
    front_choice <= front_choice_next;
    back_slice <= back_slice_next;
    front_slice <= front_slice_next;
  end

  // emit control
  assign emit_go = emit_busy && out_ready;
  assign emit_free = !emit_busy || ((emit_index == 3'd7) && emit_go);
  assign surface_slice = slice_of(voxel[0][4:3], voxel[1][4:3], voxel[2][4:3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_busy <= 1'b0;
      emit_first <= 1'b0;
      emit_index <= 3'd0;
    end else begin
      emit_first <= transfer;
      if (transfer) begin
        emit_busy <= 1'b1;
        emit_index <= 3'd0;
      end else if (emit_go) begin
        emit_index <= emit_index + 3'd1;
        if (emit_index == 3'd7) begin
          emit_busy <= 1'b0;
        end
      end
    end
  end

  clock_gate u_point_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk) begin
    emit_low <= {voxel[2][2:0], voxel[1][2:0], voxel[0][2:0]};
    emit_below <= below;
    emit_block <= lowest_block;
    emit_previous_block <= emit_block;
    emit_surface <= surface;
    emit_dominant <= dominant;
    emit_negative <= negative;
    emit_band <= band;
    emit_back_choice <= back_choice_next;
    emit_front_choice <= front_choice_next;
    emit_slice <= {front_slice_next, back_slice_next, surface_slice};
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      emit_offset <= '0;
    end else if (emit_go) begin
      emit_offset <= offset_next;
    end
  end

  // slices reached and the last step for each
  always_comb begin
    mask = 4'd0;
    for (int step = 0; step < 8; step++) begin
      mask[emit_slice[step]] = 1'b1;
      last_of_slice[step] = 1'b1;
      for (int later = 0; later < 8; later++) begin
        if ((later > step) && (emit_slice[later] == emit_slice[step])) begin
          last_of_slice[step] = 1'b0;
        end
      end
    end
  end

  assign mask_valid = emit_first;

  // displacement of the next step
  always_comb begin
    next_forward = (emit_index >= 3'd4);
    if (emit_index < 3'd4) begin
      next_choice = emit_back_choice[emit_index[1:0]];
    end else begin
      next_choice = emit_front_choice[2'(emit_index - 3'd4)];
    end
    offset_next = (emit_index == 3'd4) ? '0 : emit_offset;
    for (int axis = 0; axis < 3; axis++) begin
      if (next_choice == 2'(axis)) begin
        if (emit_negative[axis] != next_forward) begin
          offset_next[axis] = offset_next[axis] + 4'd1;
        end else begin
          offset_next[axis] = offset_next[axis] - 4'd1;
        end
      end
    end
  end

  // step fields
  for (genvar axis = 0; axis < 3; axis++) begin : g_step
    assign step_low[axis] = {2'd0, emit_low[axis]} + 5'($signed(emit_offset[axis]));
    assign step_above[axis] = emit_below[axis] ? !step_low[axis][4] : (step_low[axis][4:3] == 2'b01);
  end

  // The distance along the dominant axis k is e0 / 2 - 128 * (u_k - v_k) * sg_k, where u_k - v_k is the offset.
  assign toward = emit_negative[emit_dominant] ? (4'd0 - emit_offset[emit_dominant]) : emit_offset[emit_dominant];
  assign half_distance = $signed({{3{emit_surface[7]}}, emit_surface}) - $signed({toward, 7'd0});

  always_comb begin
    if (half_distance > $signed({2'd0, emit_band})) begin
      distance = {1'b0, emit_band};
    end else if (half_distance < -$signed({2'd0, emit_band})) begin
      distance = 10'd0 - {1'b0, emit_band};
    end else begin
      distance = half_distance[9:0];
    end
  end

  // step offered to the router
  assign out_valid = emit_busy;
  assign out_slice = emit_slice[emit_index];
  assign out_end = last_of_slice[emit_index];
  assign out_data = {step_above, step_low[2][2:0], step_low[1][2:0], step_low[0][2:0], distance};
  assign point_key = {emit_block[2], emit_block[1], emit_block[0]};
  assign previous_key = {emit_previous_block[2], emit_previous_block[1], emit_previous_block[0]};

endmodule
