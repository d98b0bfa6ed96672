// Receive end of a credit link. Each beat is written straight from the link
// into the next free entry, and a credit pulse goes back for every beat that
// leaves, so the sender never has more than DEPTH beats here.
module link_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             link_valid,
  input  logic [WIDTH-1:0] link_data,
  output logic             link_credit,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_pop
);

  logic empty;
  logic credit_q;

  beat_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH),
    .GATED (1'b1)
  ) u_entries (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (link_valid),
    .push_data   (link_data),
    .pop         (head_pop),
    .head_data   (head_data),
    .empty       (empty),
    .full        (),
    .count       ()
  );

  assign head_valid = !empty;

  // credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= head_pop;
    end
  end

  assign link_credit = credit_q;

endmodule
