// Ray set-up for each point: voxel position p8, direction magnitudes a, dominant axis and sign, the products P of
// the other active axes, and the starting boundary distances T of the backward and forward walks. The pipeline
// moves every second cycle, and each multiplier works on one half of its second operand per cycle, so a point uses
// every multiplier twice. The lanes take the finished rays in turn from the last stage in the second cycle of its
// beat, so the pipeline never waits for them. Control items travel in order beside the points and take their
// lane turn too. FRAME_START and CONFIG load the origin and inverse voxel size as they enter, and CONFIG loads the
// band as it leaves.
module normalizer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [77:0]  in_data,
  output logic [3:0]   ray_load,
  output logic         ray_control,
  output logic [17:0]  ray_step,
  output logic [338:0] ray_data
);

  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_FRAME_START = 2'd3;
  localparam int SIDE_DEPTH = 4;

  logic phase;
  logic advance;
  logic ray_valid;
  logic [1:0] lane_turn;
  logic stage_clk;
  logic early_clk;
  logic entry;

  // configuration
  logic [59:0]  origin;
  logic [16:0]  inverse;
  logic [9:0]   inverse_part;
  logic [8:0]   band;

  // control side queue
  logic [26:0]  side [SIDE_DEPTH];
  logic [26:0]  side_head;
  logic [1:0]   side_write;
  logic [1:0]   side_read;
  logic [2:0]   side_count;
  logic         side_push;
  logic         side_pop;
  logic [26:0]  side_entry;
  logic [1:0]   in_kind;

  // stage valids and control flags
  logic         valid1;
  logic         valid2;
  logic         valid3;
  logic         valid4;
  logic         valid5;
  logic         valid6;
  logic         control1;
  logic         control2;
  logic         control3;
  logic         control4;
  logic         control5;
  logic         control6;

  // values shared between the axes
  logic [2:0][20:0] magnitude2;
  logic [20:0]  magnitude_any;
  logic [3:0]   shift;
  logic [2:0][11:0] a3;
  logic [2:0][11:0] factor3;
  logic [2:0][8:0]  centre3;
  logic [8:0]   centre_pick;
  logic [1:0]   dominant3;
  logic [7:0]   surface4;
  logic [1:0]   dominant4;
  logic [7:0]   surface5;
  logic [1:0]   dominant5;
  logic [7:0]   surface6;
  logic [1:0]   dominant6;
  logic [2:0]   negative6;
  logic [2:0]   active6;
  logic [2:0][31:0] back6;
  logic [2:0][31:0] front6;
  logic [2:0][23:0] product6;
  logic [2:0][15:0] voxel6;
  logic [1:0]   first_pick;
  logic [1:0]   first6;

  // beat control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // A lane is always free for its turn, because it takes an item every eight cycles at most and marches it in eight.
  // It loads in the second cycle of the beat, once the forward T and the first pick are registered.
  assign advance = phase;
  assign ray_valid = valid6 && phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_turn <= 2'd0;
    end else if (ray_valid) begin
      lane_turn <= lane_turn + 2'd1;
    end
  end

  always_comb begin
    ray_load = 4'd0;
    ray_load[lane_turn] = ray_valid;
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (!phase),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  // configuration and control side queue
  assign in_ready = advance && (side_count != 3'(SIDE_DEPTH));
  assign entry = in_valid && in_ready;
  assign in_kind = in_data[77:76];
  assign side_push = entry && (in_kind != KIND_POINT);
  assign side_pop = ray_valid && ray_control;
  assign side_head = side[side_read];

  always_comb begin
    side_entry = {in_data[40:32], 2'd2, in_data[75:60]};
    if (in_kind == KIND_CONFIG) begin
      side_entry = {in_data[40:32], 2'd1, 10'd0, in_data[53:48]};
    end else if (in_kind == KIND_FRAME_START) begin
      side_entry = {in_data[40:32], 2'd3, in_data[75:60]};
    end
  end

  for (genvar slot = 0; slot < SIDE_DEPTH; slot++) begin : g_side
    logic side_clk;
    logic [26:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (side_push && (side_write == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      stored <= side_entry;
    end

    assign side[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_write <= 2'd0;
      side_read <= 2'd0;
      side_count <= 3'd0;
    end else begin
      if (side_push) begin
        side_write <= side_write + 2'd1;
      end
      if (side_pop) begin
        side_read <= side_read + 2'd1;
      end
      side_count <= side_count + 3'(side_push) - 3'(side_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin <= 60'd0;
      inverse <= 17'd1310;
      band <= 9'd384;
    end else begin
      if (entry && (in_kind == KIND_FRAME_START)) begin
        origin <= in_data[59:0];
      end
      if (entry && (in_kind == KIND_CONFIG)) begin
        inverse <= in_data[16:0];
      end
      if (side_pop && (side_head[17:16] == KIND_CONFIG)) begin
        band <= side_head[26:18];
      end
    end
  end

  // The half of the inverse is chosen a cycle ahead, so the multipliers start at a flop. After a CONFIG it lags
  // by one cycle, which only falls on the CONFIG's own beat.
  always_ff @(posedge clk) begin
    inverse_part <= phase ? {1'b0, inverse[8:0]} : {2'd0, inverse[16:9]};
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else if (advance) begin
      valid1 <= entry;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  always_ff @(posedge stage_clk) begin
    control1 <= (in_kind != KIND_POINT);
    control2 <= control1;
    control3 <= control2;
    control4 <= control3;
    control5 <= control4;
    control6 <= control5;
  end

  // shift that brings the largest magnitude below 4096
  assign magnitude_any = magnitude2[0] | magnitude2[1] | magnitude2[2];

  always_comb begin
    shift = 4'd0;
    for (int bit_index = 12; bit_index <= 20; bit_index++) begin
      if (magnitude_any[bit_index]) begin
        shift = 4'(bit_index - 11);
      end
    end
  end

  // dominant axis, lowest index on a tie
  always_comb begin
    if ((a3[0] >= a3[1]) && (a3[0] >= a3[2])) begin
      dominant3 = 2'd0;
    end else if (a3[1] >= a3[2]) begin
      dominant3 = 2'd1;
    end else begin
      dominant3 = 2'd2;
    end
  end

  // distance of the surface voxel centre, e0 = (f - 128) * sg, halved
  assign centre_pick = centre3[dominant3];

  always_ff @(posedge stage_clk) begin
    surface4 <= centre_pick[8:1];
    dominant4 <= dominant3;
    surface5 <= surface4;
    dominant5 <= dominant4;
    surface6 <= surface5;
    dominant6 <= dominant5;
  end

  // per-axis datapath
  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    localparam int LEFT = (axis == 0) ? 1 : 0;
    localparam int RIGHT = (axis == 2) ? 1 : 2;

    logic [19:0] point1;
    logic [28:0] scaled_part;
    logic        behind1;
    logic [20:0] magnitude1;
    logic [20:0] scaled_low;
    logic [20:0] low2;
    logic [22:0] high2;
    logic        negative2;
    logic [22:0] scaled_high;
    logic [9:0]  nonzero_from;
    logic [23:0] p8_3;
    logic        active3;
    logic        negative3;
    logic [11:0] right_full;
    logic [5:0]  right_part;
    logic [17:0] pair_part;
    logic [17:0] pair_low;
    logic [17:0] pair_low4;
    logic [17:0] pair_high4;
    logic [8:0]  boundary4;
    logic [15:0] voxel4;
    logic        negative4;
    logic        active4;
    logic [23:0] times_left;
    logic [4:0]  times_right;
    logic [28:0] times_result;
    logic [23:0] product5;
    logic [28:0] distance_low5;
    logic [3:0]  boundary_high5;
    logic [15:0] voxel5;
    logic        negative5;
    logic        active5;
    logic [26:0] distance_high;
    logic [31:0] back;
    logic [23:0] product;
    logic [15:0] voxel;
    logic        negative;
    logic        active;

    // stage 1: position times inverse size, magnitude of the direction
    always_ff @(posedge stage_clk) begin
      point1 <= in_data[20 * axis +: 20];
    end

    assign scaled_part = 29'($signed(point1) * $signed(inverse_part));
    assign behind1 = ($signed(point1) < $signed(origin[20 * axis +: 20]));
    assign magnitude1 = behind1 ? 21'($signed(origin[20 * axis +: 20]) - $signed(point1)) : 21'($signed(point1) - $signed(origin[20 * axis +: 20]));

    // The low bits of the first half are dropped: p8 keeps product bits 31:8, and bit 8 never takes a carry
    // because the second half is added nine places up.
    always_ff @(posedge early_clk) begin
      scaled_low <= scaled_part[28:8];
    end

    always_ff @(posedge stage_clk) begin
      low2 <= scaled_low;
      high2 <= scaled_part[22:0];
      magnitude2[axis] <= magnitude1;
      negative2 <= behind1;
    end

    // stage 2: p8, magnitude a, and whether the axis is active, found beside the shifter rather than after it
    assign scaled_high = {{3{low2[20]}}, low2[20:1]} + high2;

    for (genvar amount = 0; amount < 10; amount++) begin : g_nonzero
      assign nonzero_from[amount] = (magnitude2[axis][20:amount] != '0);
    end

    always_ff @(posedge stage_clk) begin
      p8_3 <= {scaled_high, low2[0]};
      a3[axis] <= 12'(magnitude2[axis] >> shift);
      active3 <= nonzero_from[shift];
      negative3 <= negative2;
    end

    // stage 3: boundary distance and the product of the other two axes
    assign factor3[axis] = active3 ? a3[axis] : 12'd1;
    assign centre3[axis] = negative3 ? (9'd128 - 9'(p8_3[7:0])) : (9'(p8_3[7:0]) - 9'd128);
    assign right_full = factor3[RIGHT];
    assign right_part = phase ? right_full[11:6] : right_full[5:0];
    assign pair_part = 18'(factor3[LEFT] * right_part);

    always_ff @(posedge early_clk) begin
      pair_low <= pair_part;
    end

    always_ff @(posedge stage_clk) begin
      pair_low4 <= pair_low;
      pair_high4 <= pair_part;
      boundary4 <= negative3 ? (9'd256 - 9'(p8_3[7:0])) : 9'(p8_3[7:0]);
      voxel4 <= p8_3[23:8];
      negative4 <= negative3;
      active4 <= active3;
    end

    // stage 4, with the T multiplier shared with stage 5. Its operands are registered for the cycle they are
    // used in: P and the low half of b of stage 4 in the moving cycle, P and the high half of b of stage 5 otherwise.
    always_ff @(posedge clk) begin
      if (!phase) begin
        times_left <= {6'd0, pair_low4} + {pair_high4, 6'd0};
        times_right <= boundary4[4:0];
      end else if (advance) begin
        times_right <= {1'b0, boundary4[8:5]};
      end else begin
        times_left <= product5;
        times_right <= {1'b0, boundary_high5};
      end
    end

    assign times_result = 29'(times_left * times_right);

    always_ff @(posedge stage_clk) begin
      product5 <= times_left;
      distance_low5 <= times_result;
      boundary_high5 <= boundary4[8:5];
      voxel5 <= voxel4;
      negative5 <= negative4;
      active5 <= active4;
    end

    // stage 5: T = b * P
    always_ff @(posedge early_clk) begin
      distance_high <= times_result[26:0];
    end

    always_ff @(posedge stage_clk) begin
      back <= 32'(distance_low5) + {distance_high, 5'd0};
      product <= product5;
      voxel <= voxel5;
      negative <= negative5;
      active <= active5;
    end

    // stage 6: forward T, registered in the first cycle of the beat
    always_ff @(posedge early_clk) begin
      front6[axis] <= {product, 8'd0} - back;
    end

    assign back6[axis] = back;
    assign product6[axis] = product;
    assign voxel6[axis] = voxel;
    assign negative6[axis] = negative;
    assign active6[axis] = active;
  end

  // first step of the backward walk
  always_comb begin
    logic pick_x;
    logic pick_y;
    pick_x = active6[0] && (!active6[1] || (back6[0] <= back6[1])) && (!active6[2] || (back6[0] <= back6[2]));
    pick_y = active6[1] && !pick_x && (!active6[2] || (back6[1] <= back6[2]));
    first_pick = pick_x ? 2'd0 : (pick_y ? 2'd1 : 2'd2);
  end

  always_ff @(posedge early_clk) begin
    first6 <= first_pick;
  end

  assign ray_control = control6;
  assign ray_step = side_head[17:0];
  assign ray_data = {band, first6, active6, negative6, dominant6, surface6, product6, front6, back6, voxel6};

endmodule
