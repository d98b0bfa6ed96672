// Output port register with a skid register behind it. The port valid and
// data come straight from flops, and the upstream side sees a ready that
// depends on flops only, so the port's ready input reaches no further than
// the two registers here. The valid flop is cleared by the port reset and
// held low while the ports are closed.
module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             ports_open,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             out_free;
  logic             take;

  assign in_ready = !skid_valid_q;
  assign take = in_valid & !skid_valid_q;
  assign out_free = !out_valid_q | out_ready;

  // port register
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ports_open & (out_free ? (skid_valid_q | take) : 1'b1);
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free & (skid_valid_q | take)),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= skid_valid_q ? skid_data_q : in_data;
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= !out_free & (skid_valid_q | take);
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take & !out_free),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
