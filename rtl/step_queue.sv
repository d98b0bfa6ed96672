// Credit-managed queue behind a slice link port.
// Every beat that arrives is written at the tail, and the sender may only send
// while it holds a credit, so the queue never overflows. A credit pulse is
// returned one cycle after a beat leaves at the head. Each entry sits behind its
// own clock gate, because the data is written once and held for many cycles.
module step_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 60
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop,
  output logic             credit
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [WIDTH-1:0]        entry [DEPTH];
  logic                    pop;

  assign pop = out_pop & out_valid;
  assign out_valid = (count != '0);
  assign out_data = entry[read_pointer];

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (in_valid) begin
        if (write_pointer == POINTER_BITS'(DEPTH - 1))
          write_pointer <= '0;
        else
          write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        if (read_pointer == POINTER_BITS'(DEPTH - 1))
          read_pointer <= '0;
        else
          read_pointer <= read_pointer + 1'b1;
      end
      if (in_valid & !pop)
        count <= count + 1'b1;
      else if (!in_valid & pop)
        count <= count - 1'b1;
      credit <= pop;
    end
  end

  // Entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic write_enable;
    logic gated_clk;

    assign write_enable = in_valid & (write_pointer == POINTER_BITS'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge gated_clk) begin
      stored <= in_data;
    end

    assign entry[index] = stored;
  end

endmodule
