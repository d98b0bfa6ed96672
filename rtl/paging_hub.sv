// Paging hub between the north paging port and the four slices. A request is
// registered at the port, sent on its slice's request link once that link has
// a credit, and its slice is queued in request order. LOAD data beats go to
// the slice of the oldest LOAD whose data is still incomplete. Response beats
// return into one buffer per slice and leave pg_rd_ in request order, always
// from the buffer of the slice at the head of that order.
module paging_hub (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 ports_open,
  input  logic                 scan_en,

  input  logic                 pg_req_valid,
  output logic                 pg_req_ready,
  input  logic [1:0]           pg_req_op,
  input  logic [1:0]           pg_req_slice,
  input  logic [4:0]           pg_req_slot,

  input  logic                 pg_wr_valid,
  output logic                 pg_wr_ready,
  input  logic [127:0]         pg_wr_data,
  input  logic                 pg_wr_last,

  output logic                 pg_rd_valid,
  input  logic                 pg_rd_ready,
  output logic [127:0]         pg_rd_data,
  output logic                 pg_rd_last,
  output logic [1:0]           pg_rd_status,
  output logic [31:0]          pg_rd_retired,

  output logic [3:0]           pgreq_valid,
  output logic [3:0][6:0]      pgreq_data,
  input  logic [3:0]           pgreq_credit,

  output logic [3:0]           pgwr_valid,
  output logic [3:0][127:0]    pgwr_data,
  output logic [3:0]           pgwr_last,
  input  logic [3:0]           pgwr_credit,

  input  logic [3:0]           pgrd_valid,
  input  logic [3:0][127:0]    pgrd_data,
  input  logic [3:0]           pgrd_last,
  input  logic [3:0][1:0]      pgrd_status,
  input  logic [3:0][31:0]     pgrd_retired,
  output logic [3:0]           pgrd_credit
);

  localparam logic [1:0] OP_LOAD = 2'd3;
  localparam int REQUEST_CREDITS = 2;
  localparam int WRITE_CREDITS = 4;
  localparam int RETURN_BEATS = 2;
  localparam int ORDER_DEPTH = 8;
  localparam int WRITE_DEPTH = 2;
  localparam int BEAT = 163;

  // request port register
  logic       request_valid_q;
  logic [1:0] request_op_q;
  logic [1:0] request_slice_q;
  logic [4:0] request_slot_q;
  logic       request_ready_q;
  logic       request_accept;
  logic       request_valid_next;
  logic       dispatch;

  assign request_accept = pg_req_valid & request_ready_q;
  assign request_valid_next = request_accept | (request_valid_q & !dispatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= request_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid_q) begin
      request_op_q <= pg_req_op;
      request_slice_q <= pg_req_slice;
      request_slot_q <= pg_req_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      request_ready_q <= 1'b0;
    end else begin
      request_ready_q <= ports_open & !request_valid_next;
    end
  end

  assign pg_req_ready = request_ready_q;

  // request credits, received into a flop and usable in the cycle they arrive
  logic [3:0]      request_credit_q;
  logic [3:0][1:0] request_credits_q;
  logic [3:0]      request_send;
  logic [3:0]      request_credit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_credit_q <= '0;
    end else begin
      request_credit_q <= pgreq_credit;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_request_credit
    assign request_credit_ready[s] = (request_credits_q[s] != 2'd0) | request_credit_q[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_credits_q[s] <= 2'(REQUEST_CREDITS);
      end else begin
        request_credits_q[s] <= request_credits_q[s] + 2'(request_credit_q[s]) - 2'(request_send[s]);
      end
    end
  end

  // order of outstanding requests and of LOADs awaiting data
  logic       order_full;
  logic       order_empty;
  logic       order_pop;
  logic [1:0] order_head;
  logic       load_full;
  logic       load_empty;
  logic       load_pop;
  logic [1:0] load_head;
  logic       request_is_load;

  assign request_is_load = (request_op_q == OP_LOAD);
  assign dispatch = request_valid_q & request_credit_ready[request_slice_q] & !order_full & !(request_is_load & load_full);

  beat_fifo #(
    .WIDTH (2),
    .DEPTH (ORDER_DEPTH)
  ) u_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (dispatch),
    .push_data   (request_slice_q),
    .pop         (order_pop),
    .head_data   (order_head),
    .empty       (order_empty),
    .full        (order_full),
    .count       ()
  );

  beat_fifo #(
    .WIDTH (2),
    .DEPTH (ORDER_DEPTH)
  ) u_load_order (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (dispatch & request_is_load),
    .push_data   (request_slice_q),
    .pop         (load_pop),
    .head_data   (load_head),
    .empty       (load_empty),
    .full        (load_full),
    .count       ()
  );

  // request launch
  logic [3:0]      request_launch_valid_q;
  logic [3:0][6:0] request_launch_data_q;

  for (genvar s = 0; s < 4; s++) begin : g_request_launch
    assign request_send[s] = dispatch & (request_slice_q == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_launch_valid_q[s] <= 1'b0;
      end else begin
        request_launch_valid_q[s] <= request_send[s];
      end
    end

    always_ff @(posedge clk) begin
      if (request_send[s]) begin
        request_launch_data_q[s] <= {request_op_q, request_slot_q};
      end
    end
  end

  assign pgreq_valid = request_launch_valid_q;
  assign pgreq_data = request_launch_data_q;

  // LOAD data port, written straight from the pins
  logic         write_ready_q;
  logic         write_accept;
  logic         write_empty;
  logic [128:0] write_head;
  logic         write_pop;
  logic [1:0]   write_count;
  logic [2:0]   write_reserved;

  assign write_accept = pg_wr_valid & write_ready_q;

  beat_fifo #(
    .WIDTH (129),
    .DEPTH (WRITE_DEPTH),
    .GATED (1'b1)
  ) u_write_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push        (write_accept),
    .push_data   ({pg_wr_last, pg_wr_data}),
    .pop         (write_pop),
    .head_data   (write_head),
    .empty       (write_empty),
    .full        (),
    .count       (write_count)
  );

  // The room check assumes a beat was taken whenever the ready was high, so
  // that it does not depend on the late pg_wr_valid input.
  assign write_reserved = 3'(write_count) + 3'(write_ready_q) - 3'(write_pop) + 3'd1;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_ready_q <= 1'b0;
    end else begin
      write_ready_q <= ports_open & (write_reserved <= 3'(WRITE_DEPTH));
    end
  end

  assign pg_wr_ready = write_ready_q;

  // LOAD data credits
  logic [3:0]      write_credit_q;
  logic [3:0][2:0] write_credits_q;
  logic [3:0]      write_send;
  logic [3:0]      write_credit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_credit_q <= '0;
    end else begin
      write_credit_q <= pgwr_credit;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_write_credit
    assign write_credit_ready[s] = (write_credits_q[s] != 3'd0) | write_credit_q[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_credits_q[s] <= 3'(WRITE_CREDITS);
      end else begin
        write_credits_q[s] <= write_credits_q[s] + 3'(write_credit_q[s]) - 3'(write_send[s]);
      end
    end
  end

  // LOAD data launch to the slice of the oldest LOAD
  logic [3:0]        write_launch_valid_q;
  logic [3:0][127:0] write_launch_data;
  logic [3:0]        write_launch_last;

  assign write_pop = !write_empty & !load_empty & write_credit_ready[load_head];
  assign load_pop = write_pop & write_head[128];

  for (genvar s = 0; s < 4; s++) begin : g_write_launch
    assign write_send[s] = write_pop & (load_head == 2'(s));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_launch_valid_q[s] <= 1'b0;
      end else begin
        write_launch_valid_q[s] <= write_send[s];
      end
    end

    logic         launch_clk;
    logic [127:0] launch_data_q;
    logic         launch_last_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_send[s]),
      .test_enable (scan_en),
      .gated_clk   (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
      launch_data_q <= write_head[127:0];
      launch_last_q <= write_head[128];
    end

    assign write_launch_data[s] = launch_data_q;
    assign write_launch_last[s] = launch_last_q;
  end

  assign pgwr_valid = write_launch_valid_q;
  assign pgwr_data = write_launch_data;
  assign pgwr_last = write_launch_last;

  // return buffers, one per slice
  logic [3:0]           return_valid;
  logic [3:0][BEAT-1:0] return_head;
  logic [3:0]           return_pop;

  for (genvar s = 0; s < 4; s++) begin : g_return
    link_buffer #(
      .WIDTH (BEAT),
      .DEPTH (RETURN_BEATS)
    ) u_return_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .link_valid  (pgrd_valid[s]),
      .link_data   ({pgrd_retired[s], pgrd_status[s], pgrd_last[s], pgrd_data[s]}),
      .link_credit (pgrd_credit[s]),
      .head_valid  (return_valid[s]),
      .head_data   (return_head[s]),
      .head_pop    (return_pop[s])
    );
  end

  // response order and port register
  logic            response_valid;
  logic            response_ready;
  logic [BEAT-1:0] response_beat;
  logic [BEAT-1:0] port_beat;

  assign response_valid = !order_empty & return_valid[order_head];
  assign response_beat = return_head[order_head];
  assign order_pop = response_valid & response_ready & response_beat[128];

  for (genvar s = 0; s < 4; s++) begin : g_return_pop
    assign return_pop[s] = response_valid & response_ready & (order_head == 2'(s));
  end

  skid_buffer #(
    .WIDTH (BEAT)
  ) u_response_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .ports_open  (ports_open),
    .test_enable (scan_en),
    .in_valid    (response_valid),
    .in_ready    (response_ready),
    .in_data     (response_beat),
    .out_valid   (pg_rd_valid),
    .out_ready   (pg_rd_ready),
    .out_data    (port_beat)
  );

  assign pg_rd_data = port_beat[127:0];
  // The port register has no reset, so qualify last with valid to keep it known
  assign pg_rd_last = port_beat[128] & pg_rd_valid;
  assign pg_rd_status = port_beat[130:129];
  assign pg_rd_retired = port_beat[162:131];

endmodule
