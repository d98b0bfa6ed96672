// Point staging buffer with two reorder windows of 256 items, one sram_256x128 each. One window fills in arrival
// order while the other drains: a full window of 256 points is read at addresses (77 * j) mod 256, a window closed
// early by a control packet is read in arrival order, and the control packet, stored behind the points, comes last.
// Reads run ahead of the consumer by at most two items, held in a small output queue.
module stage_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [77:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [77:0] out_data
);

  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [7:0] STRIDE = 8'd77;

  logic [1:0]   closed;
  logic [8:0]   fill_count [2];
  logic         fill_window;
  logic         fill_write;
  logic         fill_point;
  logic [8:0]   fill_next;
  logic         drain_window;
  logic         draining;
  logic         drain_full;
  logic [7:0]   drain_address;
  logic [8:0]   drain_left;
  logic         drain_read;
  logic         drain_done;
  logic         read_pending;
  logic         read_window;
  logic [1:0]   ce;
  logic [1:0]   we;
  logic [7:0]   address [2];
  logic [127:0] rdata [2];
  logic [77:0]  held [2];
  logic         held_write;
  logic         held_read;
  logic         out_pop;
  logic [1:0]   held_count;

  // fill side
  assign in_ready = !closed[fill_window];
  assign fill_write = in_valid && in_ready;
  assign fill_point = (in_data[77:76] == KIND_POINT);
  assign fill_next = fill_count[fill_window] + 9'd1;

  // drain side
  assign drain_read = draining && ((2'(held_count) + 2'(read_pending)) < 2'd2);
  assign drain_done = drain_read && (drain_left == 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 2'b00;
      fill_window <= 1'b0;
      fill_count[0] <= 9'd0;
      fill_count[1] <= 9'd0;
    end else begin
      if (fill_write) begin
        if (fill_point) begin
          fill_count[fill_window] <= fill_next;
        end
        if (!fill_point || (fill_next == 9'd256)) begin
          closed[fill_window] <= 1'b1;
          fill_window <= !fill_window;
        end
      end
      if (drain_done) begin
        closed[drain_window] <= 1'b0;
        fill_count[drain_window] <= 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_window <= 1'b0;
      drain_full <= 1'b0;
      drain_address <= 8'd0;
      drain_left <= 9'd0;
    end else if (!draining) begin
      if (closed[drain_window]) begin
        draining <= 1'b1;
        drain_full <= fill_count[drain_window][8];
        drain_address <= 8'd0;
        drain_left <= fill_count[drain_window][8] ? 9'd256 : (fill_count[drain_window] + 9'd1);
      end
    end else if (drain_read) begin
      drain_address <= drain_address + (drain_full ? STRIDE : 8'd1);
      drain_left <= drain_left - 9'd1;
      if (drain_done) begin
        draining <= 1'b0;
        drain_window <= !drain_window;
      end
    end
  end

  // window macros
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      ce[w] = 1'b0;
      we[w] = 1'b0;
      address[w] = drain_address;
      if (fill_write && (fill_window == 1'(w))) begin
        ce[w] = 1'b1;
        we[w] = 1'b1;
        address[w] = fill_count[w][7:0];
      end else if (drain_read && (drain_window == 1'(w))) begin
        ce[w] = 1'b1;
      end
    end
  end

  sram_256x128 u_window0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  (address[0]),
    .wdata ({50'd0, in_data}),
    .rdata (rdata[0])
  );

  sram_256x128 u_window1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  (address[1]),
    .wdata ({50'd0, in_data}),
    .rdata (rdata[1])
  );

  // output queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      read_window <= drain_window;
    end
  end

  assign out_pop = out_valid && out_ready;
  assign out_valid = (held_count != 2'd0);
  assign out_data = held[held_read];

  for (genvar slot = 0; slot < 2; slot++) begin : g_held
    logic entry_clk;
    logic [77:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_pending && (held_write == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= rdata[read_window][77:0];
    end

    assign held[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= 1'b0;
      held_read <= 1'b0;
      held_count <= 2'd0;
    end else begin
      if (read_pending) begin
        held_write <= !held_write;
      end
      if (out_pop) begin
        held_read <= !held_read;
      end
      held_count <= held_count + 2'(read_pending) - 2'(out_pop);
    end
  end

endmodule
