// Simulation model of the ASAP7 integrated clock gate: enable latched while the clock is low
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
