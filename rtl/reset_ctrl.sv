// Reset controller. rst_n is registered at the west edge, and the internal
// reset is held for 16 cycles after rst_n is first sampled high, then passed
// down short chains of flops so that the logic of the top and of every slice
// leaves reset at the same edge (the slices add two flops of their own). The
// port flops are cleared from the pin itself at the first edge that samples
// rst_n low, and ports_open rises once the slices have cleared their tables.
module reset_ctrl #(
  parameter int UNITS = 10,
  parameter int OPENS = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             port_rst_n,
  output logic [3:0]       slice_rst_n,
  output logic [UNITS-1:0] unit_rst_n,
  output logic [OPENS-1:0] ports_open
);

  // With H the first edge that samples rst_n high, the unit and slice logic
  // takes its first step at edge H + HOLD_CYCLES + RESET_DEPTH, and the slices
  // have cleared their 128 table entries about 129 edges later. The readies
  // rise at edge H + OPEN_COUNT + 2, about seven cycles after that.
  localparam int HOLD_CYCLES = 16;
  localparam int RESET_DEPTH = 4;
  localparam int TABLE_ENTRIES = 128;
  localparam int OPEN_MARGIN = 8;
  localparam int OPEN_COUNT = HOLD_CYCLES + RESET_DEPTH + TABLE_ENTRIES + OPEN_MARGIN - 2;

  logic       pin_q;
  logic [7:0] count_q;
  logic       release_hold;

  // west edge register
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
  end

  // cycles since rst_n was sampled high
  always_ff @(posedge clk) begin
    if (!pin_q) begin
      count_q <= '0;
    end else if (count_q != 8'(OPEN_COUNT)) begin
      count_q <= count_q + 8'd1;
    end
  end

  assign release_hold = pin_q & (count_q >= 8'(HOLD_CYCLES));

  // Every copy below is a flop of its own, placed next to the logic or the
  // link that it feeds. The keep attribute stops synthesis from merging the
  // copies back into one flop with a die-wide fan-out.
  logic             top_hold_q;
  logic [3:0]       slice_hold_q;
  logic [UNITS-1:0] unit_stage_q;
  logic [UNITS-1:0] unit_q;
  logic [OPENS-1:0] open_q;

  // depth 2: stretched reset, launched to the slices from here
  (* keep *) always_ff @(posedge clk) begin
    top_hold_q <= release_hold;
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    (* keep *) always_ff @(posedge clk) begin
      slice_hold_q[s] <= release_hold;
    end
  end

  // depths 3 and 4: one chain per unit of the top
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    (* keep *) always_ff @(posedge clk) begin
      unit_stage_q[u] <= top_hold_q;
    end

    (* keep *) always_ff @(posedge clk) begin
      unit_q[u] <= unit_stage_q[u];
    end
  end

  // Cleared from the pin like the port flops, so that a one-cycle pulse can
  // not leave the ports open while the reset is still on its way.
  for (genvar o = 0; o < OPENS; o++) begin : g_open
    (* keep *) always_ff @(posedge clk) begin
      open_q[o] <= rst_n & pin_q & (count_q == 8'(OPEN_COUNT));
    end
  end

  // The port flops take the pin unregistered, so that the readies and output
  // valids are low from the first edge at which rst_n is sampled low.
  assign port_rst_n = rst_n;
  assign slice_rst_n = slice_hold_q;
  assign unit_rst_n = unit_q;
  assign ports_open = open_q;

endmodule
