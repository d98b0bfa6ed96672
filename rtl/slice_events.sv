// Failure events and FENCE markers of one slice.
// A dropped step is reported unless its key is among the four most recently
// reported ones, and a FAIL is only queued while fewer than four events wait, so
// a FENCE marker always finds room. A FAIL that is not queued is counted for the
// frame and the count leaves with the next FENCE marker.
module slice_events (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        fail_valid,
  input  logic        fail_reason,
  input  logic [38:0] fail_key,
  input  logic [15:0] current_frame,
  input  logic        fence_valid,
  input  logic [15:0] fence_frame,

  input  logic        event_credit,
  output logic        event_valid,
  output logic [56:0] event_data
);

  localparam int DEPTH = 8;

  // Filter of recently reported keys, newest in entry 0
  logic [3:0]       filter_valid;
  logic [3:0][38:0] filter_key;
  logic             filtered;

  always_comb begin
    filtered = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (filter_valid[index] & (filter_key[index] == fail_key))
        filtered = 1'b1;
    end
  end

  // Queue
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [1:0]  credits;
  logic [15:0] dropped;
  logic        push;
  logic        pop;
  logic [56:0] push_data;
  logic [56:0] entry [DEPTH];
  logic        report;

  assign report = fail_valid & !filtered;
  assign push = fence_valid | (report & (count < 4'd4));
  assign pop = (count != '0) & (credits != '0);

  always_comb begin
    if (fence_valid)
      push_data = {1'b1, 1'b0, fence_frame, 23'd0, dropped};
    else
      push_data = {1'b0, fail_reason, current_frame, fail_key};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      filter_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= 2'd2;
      dropped <= '0;
      event_valid <= 1'b0;
      event_data <= '0;
    end else begin
      if (fence_valid) begin
        filter_valid <= '0;
      end else if (report) begin
        filter_valid <= {filter_valid[2:0], 1'b1};
      end

      if (fence_valid)
        dropped <= '0;
      else if (report & (count >= 4'd4) & (dropped != 16'hFFFF))
        dropped <= dropped + 1'b1;

      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + 4'(push) - 4'(pop);
      credits <= credits + 2'(event_credit) - 2'(pop);
      event_valid <= pop;
      if (pop)
        event_data <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (report)
      filter_key <= {filter_key[2:0], fail_key};
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [56:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

endmodule
