// Step router. Points go to the lowest idle lane, and a dispatch queue keeps their lanes and the control items in
// processing order; its head is resolved once the lane has reported the slices that the point reaches, and is then
// entered in the order queue of exactly those slices (a control item in all four). Each slice's merge follows its
// order queue and takes the point's steps from the queue of that lane and slice up to the step that ends the point
// for the slice, so a point that sends a slice nothing costs that slice no cycle. Each link is launched from flops
// and spends credits, eight at reset, and may spend a credit in the cycle in which it arrives.
// The order record of a point holds its lowest block key, so a queued step keeps only the bits by which its own key
// lies above it, and the merge rebuilds the full key just before launch.
module step_router #(
  parameter int QUEUE_DEPTH = 4,
  parameter int ORDER_DEPTH = 8,
  parameter int DISPATCH_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ray_valid,
  input  logic             ray_control,
  input  logic             ray_empty,
  input  logic [17:0]      ray_step,
  output logic             ray_take,
  input  logic [3:0]       lane_idle,
  output logic [3:0]       lane_load,
  input  logic [3:0]       lane_valid,
  output logic [3:0]       lane_ready,
  input  logic [3:0][1:0]  lane_slice,
  input  logic [3:0]       lane_end,
  input  logic [3:0][21:0] lane_data,
  input  logic [3:0][38:0] lane_key,
  input  logic [3:0][38:0] lane_previous_key,
  input  logic [3:0]       mask_valid,
  input  logic [3:0][3:0]  mask_data,
  output logic [3:0]       mask_ready,
  output logic [3:0]       step_valid,
  output logic [3:0][59:0] step_data,
  input  logic [3:0]       step_credit
);

  localparam int MASK_DEPTH = 2;
  localparam int CREDITS = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int DISPATCH_BITS = $clog2(DISPATCH_DEPTH);
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);

  // dispatch
  logic                     point_offered;
  logic                     dispatch_room;
  logic                     ring_free;
  logic [1:0]               idle_lane;
  logic                     dispatch_push;
  logic [2:0]               dispatch_entry;
  logic [2:0]               dispatch_queue [DISPATCH_DEPTH];
  logic [DISPATCH_BITS-1:0] dispatch_write;
  logic [DISPATCH_BITS-1:0] dispatch_read;
  logic [DISPATCH_BITS:0]   dispatch_count;
  logic                     dispatch_pop;
  logic [2:0]               dispatch_head;
  logic [1:0]               head_lane;

  // control ring
  logic [17:0]              ring_step [4];
  logic [3:0]               ring_pending [4];
  logic [1:0]               ring_write;
  logic                     ring_push;
  logic [3:0][3:0]          sent_by_slice;
  logic [3:0][3:0]          sent_to_slot;

  // slice masks from the lanes
  logic [3:0]               mask_queue [4][MASK_DEPTH];
  logic [3:0]               mask_write;
  logic [3:0]               mask_read;
  logic [1:0]               mask_count [4];
  logic [3:0]               mask_pop;
  logic [3:0]               head_mask;
  logic [38:0]              head_key;
  logic [37:0]              head_record;

  // order queues, one per slice
  logic [2:0]               order_queue [4][ORDER_DEPTH];
  logic [37:0]              order_record [4][ORDER_DEPTH];
  logic [ORDER_BITS-1:0]    order_write [4];
  logic [ORDER_BITS-1:0]    order_read [4];
  logic [ORDER_BITS:0]      order_count [4];
  logic [3:0]               order_room;
  logic [3:0]               order_push;
  logic [3:0]               order_pop;

  // step queues, one per lane and slice, numbered 4 * lane + slice
  logic [21:0]              queue_head [16];
  logic [15:0]              queue_full;
  logic [15:0]              queue_filled;
  logic [3:0][3:0]          pop_by_slice;

  // lane selection
  always_comb begin
    idle_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_idle[lane]) begin
        idle_lane = 2'(lane);
      end
    end
  end

  assign point_offered = ray_valid && !ray_control && !ray_empty;
  assign dispatch_room = (dispatch_count != (DISPATCH_BITS + 1)'(DISPATCH_DEPTH));
  assign ring_free = (ring_pending[ring_write] == 4'd0);

  always_comb begin
    if (ray_control) begin
      ray_take = ray_valid && dispatch_room && ring_free;
    end else begin
      ray_take = ray_valid && (ray_empty || (dispatch_room && (lane_idle != 4'd0)));
    end
  end

  always_comb begin
    lane_load = 4'd0;
    if (point_offered && dispatch_room && (lane_idle != 4'd0)) begin
      lane_load[idle_lane] = 1'b1;
    end
  end

  assign ring_push = ray_take && ray_control;
  assign dispatch_push = ray_take && (ray_control || !ray_empty);
  assign dispatch_entry = ray_control ? {1'b1, ring_write} : {1'b0, idle_lane};

  // dispatch queue
  for (genvar slot = 0; slot < DISPATCH_DEPTH; slot++) begin : g_dispatch
    logic entry_clk;
    logic [2:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (dispatch_push && (dispatch_write == DISPATCH_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= dispatch_entry;
    end

    assign dispatch_queue[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_write <= '0;
      dispatch_read <= '0;
      dispatch_count <= '0;
    end else begin
      if (dispatch_push) begin
        dispatch_write <= dispatch_write + 1'b1;
      end
      if (dispatch_pop) begin
        dispatch_read <= dispatch_read + 1'b1;
      end
      dispatch_count <= dispatch_count + (DISPATCH_BITS + 1)'(dispatch_push) - (DISPATCH_BITS + 1)'(dispatch_pop);
    end
  end

  // control ring
  for (genvar slot = 0; slot < 4; slot++) begin : g_ring
    logic entry_clk;
    logic [17:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_push && (ring_write == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= ray_step;
    end

    assign ring_step[slot] = stored;

    for (genvar slice = 0; slice < 4; slice++) begin : g_sent
      assign sent_to_slot[slot][slice] = sent_by_slice[slice][slot];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_pending[slot] <= 4'd0;
      end else if (ring_push && (ring_write == 2'(slot))) begin
        ring_pending[slot] <= 4'b1111;
      end else begin
        ring_pending[slot] <= ring_pending[slot] & ~sent_to_slot[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_write <= 2'd0;
    end else if (ring_push) begin
      ring_write <= ring_write + 2'd1;
    end
  end

  // slice masks
  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    for (genvar slot = 0; slot < MASK_DEPTH; slot++) begin : g_slot
      logic entry_clk;
      logic [3:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (mask_valid[lane] && (mask_write[lane] == 1'(slot))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= mask_data[lane];
      end

      assign mask_queue[lane][slot] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mask_write[lane] <= 1'b0;
        mask_read[lane] <= 1'b0;
        mask_count[lane] <= 2'd0;
      end else begin
        if (mask_valid[lane]) begin
          mask_write[lane] <= !mask_write[lane];
        end
        if (mask_pop[lane]) begin
          mask_read[lane] <= !mask_read[lane];
        end
        mask_count[lane] <= mask_count[lane] + 2'(mask_valid[lane]) - 2'(mask_pop[lane]);
      end
    end

    assign mask_ready[lane] = (mask_count[lane] != 2'(MASK_DEPTH));
  end

  // resolve the head of the dispatch queue into the order queues
  assign dispatch_head = dispatch_queue[dispatch_read];
  assign head_lane = dispatch_head[1:0];
  assign head_mask = mask_queue[head_lane][mask_read[head_lane]];

  // A lane may have begun its next point before the head point is resolved, and then the head is its previous one.
  always_comb begin
    if ((mask_count[head_lane] == 2'd2) || mask_valid[head_lane]) begin
      head_key = lane_previous_key[head_lane];
    end else begin
      head_key = lane_key[head_lane];
    end
  end

  // The record drops the two low bits of the x part, which each merge rebuilds from its slice number, and keeps a
  // flag for a lowest x part that ends in 2'b11.
  always_comb begin
    if (dispatch_head[2]) begin
      head_record = {20'd0, ring_step[dispatch_head[1:0]]};
    end else begin
      head_record = {head_key[38:2], (head_key[1:0] == 2'b11)};
    end
  end

  always_comb begin
    dispatch_pop = 1'b0;
    order_push = 4'd0;
    mask_pop = 4'd0;
    if (dispatch_count != '0) begin
      if (dispatch_head[2]) begin
        if (order_room == 4'b1111) begin
          dispatch_pop = 1'b1;
          order_push = 4'b1111;
        end
      end else if ((mask_count[head_lane] != 2'd0) && ((head_mask & ~order_room) == 4'd0)) begin
        dispatch_pop = 1'b1;
        order_push = head_mask;
        mask_pop[head_lane] = 1'b1;
      end
    end
  end

  // order queues
  for (genvar slice = 0; slice < 4; slice++) begin : g_order
    for (genvar slot = 0; slot < ORDER_DEPTH; slot++) begin : g_slot
      logic entry_clk;
      logic [2:0] stored;
      logic [37:0] stored_record;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (order_push[slice] && (order_write[slice] == ORDER_BITS'(slot))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= dispatch_head;
        stored_record <= head_record;
      end

      assign order_queue[slice][slot] = stored;
      assign order_record[slice][slot] = stored_record;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_write[slice] <= '0;
        order_read[slice] <= '0;
        order_count[slice] <= '0;
      end else begin
        if (order_push[slice]) begin
          order_write[slice] <= order_write[slice] + 1'b1;
        end
        if (order_pop[slice]) begin
          order_read[slice] <= order_read[slice] + 1'b1;
        end
        order_count[slice] <= order_count[slice] + (ORDER_BITS + 1)'(order_push[slice]) - (ORDER_BITS + 1)'(order_pop[slice]);
      end
    end

    assign order_room[slice] = (order_count[slice] != (ORDER_BITS + 1)'(ORDER_DEPTH));
  end

  // step queues
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_ready[lane] = !(lane_valid[lane] && queue_full[4 * lane + lane_slice[lane]]);

    for (genvar slice = 0; slice < 4; slice++) begin : g_queue
      logic [21:0]           entry [QUEUE_DEPTH];
      logic [QUEUE_BITS-1:0] write_pointer;
      logic [QUEUE_BITS-1:0] read_pointer;
      logic [QUEUE_BITS:0]   count;
      logic                  push;
      logic                  pop;

      assign push = lane_valid[lane] && lane_ready[lane] && (lane_slice[lane] == 2'(slice));
      assign pop = pop_by_slice[slice][lane];

      for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
        logic entry_clk;
        logic [21:0] stored;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (push && (write_pointer == QUEUE_BITS'(slot))),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          stored <= {lane_end[lane], lane_data[lane][21:20], lane_data[lane][18:0]};
        end

        assign entry[slot] = stored;
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= '0;
          read_pointer <= '0;
          count <= '0;
        end else begin
          if (push) begin
            write_pointer <= write_pointer + 1'b1;
          end
          if (pop) begin
            read_pointer <= read_pointer + 1'b1;
          end
          count <= count + (QUEUE_BITS + 1)'(push) - (QUEUE_BITS + 1)'(pop);
        end
      end

      assign queue_head[4 * lane + slice] = entry[read_pointer];
      assign queue_full[4 * lane + slice] = (count == (QUEUE_BITS + 1)'(QUEUE_DEPTH));
      assign queue_filled[4 * lane + slice] = (count != '0);
    end
  end

  // merges and links
  for (genvar slice = 0; slice < 4; slice++) begin : g_merge
    logic [2:0]  head;
    logic [1:0]  tag;
    logic [21:0] step;
    logic [37:0] record;
    logic [12:0] key_z;
    logic [12:0] key_y;
    logic [1:0]  key_x_low;
    logic [10:0] key_x_high;
    logic        waiting;
    logic        can_send;
    logic        send;
    logic [59:0] send_data;
    logic        credit_in;
    logic [3:0]  credits;
    logic        link_clk;
    logic [59:0] launched;

    assign head = order_queue[slice][order_read[slice]];
    assign tag = head[1:0];
    assign step = queue_head[4 * tag + slice];
    assign record = order_record[slice][order_read[slice]];

    // The low two bits of every key part decide the slice, so this slice's number and the y and z parts give the
    // two low bits of the x part. The x part is the lowest one or one above it, so it carries into bit 2 only when
    // the lowest ends in 2'b11 and the step's ends in 2'b00.
    assign key_z = record[37:25] + 13'(step[20]);
    assign key_y = record[24:12] + 13'(step[19]);
    assign key_x_low = 2'(slice) ^ (2'd0 - key_y[1:0]) ^ (2'd0 - key_z[1:0]);
    assign key_x_high = record[11:1] + 11'(record[0] && (key_x_low == 2'b00));

    assign waiting = (order_count[slice] != '0);
    assign can_send = (credits != 4'd0) || credit_in;

    always_comb begin
      send = 1'b0;
      order_pop[slice] = 1'b0;
      pop_by_slice[slice] = 4'd0;
      sent_by_slice[slice] = 4'd0;
      send_data = {2'b00, key_z, key_y, key_x_high, key_x_low, step[18:0]};
      if (waiting && can_send) begin
        if (head[2]) begin
          send = 1'b1;
          order_pop[slice] = 1'b1;
          sent_by_slice[slice][tag] = 1'b1;
          send_data = {record[17:16], 42'd0, record[15:0]};
        end else if (queue_filled[4 * tag + slice]) begin
          send = 1'b1;
          pop_by_slice[slice][tag] = 1'b1;
          order_pop[slice] = step[21];
        end
      end
    end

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

    clock_gate u_gate (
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
