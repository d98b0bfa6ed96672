// Fully associative block-pointer cache from block key to slot.
// The lookup compares the key in the compare stage against every entry and
// returns the slot of the one that matches. A fill after a miss takes the lowest
// invalid entry, else the entry under a round-robin pointer. Paging invalidates
// by slot, so an evicted block can never be hit again.
module block_cache #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [38:0] lookup_key,
  output logic        lookup_hit,
  output logic [4:0]  lookup_slot,
  input  logic        fill_valid,
  input  logic [38:0] fill_key,
  input  logic [4:0]  fill_slot,
  input  logic        invalidate_valid,
  input  logic [4:0]  invalidate_slot
);

  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]    valid;
  logic [ENTRIES-1:0]    match;
  logic [ENTRIES-1:0]    fill_select;
  logic [ENTRIES-1:0]    lowest_invalid;
  logic [INDEX_BITS-1:0] round_robin;
  logic [ENTRIES-1:0][38:0] key;
  logic [ENTRIES-1:0][4:0]  slot;

  // Compare and select
  always_comb begin
    lookup_slot = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      match[index] = valid[index] & (key[index] == lookup_key);
      lookup_slot = lookup_slot | ({5{match[index]}} & slot[index]);
    end
  end

  assign lookup_hit = |match;

  // Replacement choice
  always_comb begin
    lowest_invalid = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!valid[index]) begin
        lowest_invalid = '0;
        lowest_invalid[index] = 1'b1;
      end
    end
  end

  always_comb begin
    fill_select = '0;
    if (fill_valid) begin
      if (lowest_invalid != '0)
        fill_select = lowest_invalid;
      else
        fill_select[round_robin] = 1'b1;
    end
  end

  // Valid bits and pointer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      round_robin <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (fill_select[index])
          valid[index] <= 1'b1;
        else if (invalidate_valid & (slot[index] == invalidate_slot))
          valid[index] <= 1'b0;
      end
      if (fill_valid & (lowest_invalid == '0)) begin
        if (round_robin == INDEX_BITS'(ENTRIES - 1))
          round_robin <= '0;
        else
          round_robin <= round_robin + 1'b1;
      end
    end
  end

  // Entry contents
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic gated_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_select[index]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [38:0] stored_key;
    logic [4:0]  stored_slot;

    always_ff @(posedge gated_clk) begin
      stored_key <= fill_key;
      stored_slot <= fill_slot;
    end

    assign key[index] = stored_key;
    assign slot[index] = stored_slot;
  end

endmodule
