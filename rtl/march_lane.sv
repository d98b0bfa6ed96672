// One march lane. The lane runs the backward walk (four steps toward the sensor) and the forward walk (three steps
// behind the surface) interleaved on one comparator set and one adder: in each cycle one walk picks its axis with
// the smallest T while the other adds D to the T it picked before, so both finish seven cycles after a load. In the
// eighth cycle the lane offers the point record (start voxel, axis of each move, what the distances need and the
// slice of each step) to the ring, straight from its walk registers, and may take its next item in the same cycle.
// A control item rides the same schedule, so records leave the four lanes in arrival order.
module march_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic         ray_control,
  input  logic [17:0]  ray_step,
  input  logic [338:0] ray_data,
  output logic         record_write,
  output logic [127:0] record,
  output logic [3:0]   record_slices
);

  localparam logic [1:0] KIND_UPDATE = 2'd0;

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
  logic              control;
  logic [17:0]       control_step;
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
  logic [2:0]        back_write;
  logic [2:0]        front_write;
  logic              ray_clk;

  // record
  logic              record_due;
  logic [1:0]        surface_slice;
  logic [7:0][1:0]   step_slice;
  logic [3:0]        point_slices;

  // The slice takes bit 3 of each voxel coordinate, the lowest bit of each key part.
  function automatic logic [1:0] slice_of(input logic x3, input logic y3, input logic z3);
    slice_of = {y3 ^ z3, x3 ^ z3};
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
  assign walking = walk_busy && (walk_cycle != 3'd7);
  assign odd_cycle = walk_cycle[0];
  assign walk_index = walk_cycle[2:1];

  // The write of the record has a flop of its own, because walk_cycle fans out to every walk mux and the write
  // starts the ring's search paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_due <= 1'b0;
    end else begin
      record_due <= walking && (walk_cycle == 3'd6);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_cycle <= 3'd0;
    end else if (load) begin
      walk_busy <= 1'b1;
      walk_cycle <= 3'd0;
    end else if (record_due) begin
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

  // bit 3 of the moved voxel on each axis
  always_comb begin
    logic [3:0] low_x;
    logic [3:0] low_y;
    logic [3:0] low_z;
    low_x = voxel[0][3:0] + moved_offset[0];
    low_y = voxel[1][3:0] + moved_offset[1];
    low_z = voxel[2][3:0] + moved_offset[2];
    moved_slice = slice_of(low_x[3], low_y[3], low_z[3]);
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
    control <= ray_control;
    control_step <= ray_step;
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

  // record and slice set
  assign surface_slice = slice_of(voxel[0][3], voxel[1][3], voxel[2][3]);
  assign step_slice = {front_slice, back_slice, surface_slice};

  always_comb begin
    point_slices = 4'd0;
    for (int step = 0; step < 8; step++) begin
      point_slices[step_slice[step]] = 1'b1;
    end
  end

  // A point with d = 0 takes its place but sends nothing, so its slice set is empty.
  always_comb begin
    if (control) begin
      record = {control_step[17:16], 110'd0, control_step[15:0]};
      record_slices = 4'b1111;
    end else begin
      record = {KIND_UPDATE, 26'd0, step_slice, band, surface, dominant, negative, front_choice, back_choice, voxel[2], voxel[1], voxel[0]};
      record_slices = (active == 3'b000) ? 4'b0000 : point_slices;
    end
  end

  assign record_write = record_due;

endmodule
