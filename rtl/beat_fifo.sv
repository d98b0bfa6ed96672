// Small first-in first-out queue in flops
module beat_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [INDEX-1:0] read_q;
  logic [INDEX-1:0] write_q;
  logic [COUNT-1:0] count_q;

  assign count = count_q;
  assign empty = (count_q == '0);
  assign full = (count_q == COUNT'(DEPTH));
  assign head_data = entry[read_q];

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_q <= (write_q == INDEX'(DEPTH - 1)) ? '0 : write_q + 1'b1;
      end
      if (pop) begin
        read_q <= (read_q == INDEX'(DEPTH - 1)) ? '0 : read_q + 1'b1;
      end
      count_q <= count_q + COUNT'(push) - COUNT'(pop);
    end
  end

  // entries, each behind its own clock gate when wide
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             write;
    logic [WIDTH-1:0] value_q;

    assign write = push & (write_q == INDEX'(e));
    assign entry[e] = value_q;

    if (GATED) begin : g_gated
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_q <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write) begin
          value_q <= push_data;
        end
      end
    end
  end

endmodule
