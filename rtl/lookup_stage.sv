// Compare and lookup stages of the slice, where the map may change.
// A step leaves the queue through a one-entry skid into the compare stage, where
// its key is looked up in the block cache, and then waits in the lookup stage
// until it can be applied: a miss probes the hash table, a hit on a slot that
// paging holds waits, and an update goes on once the update pipeline takes it.
// Paging requests take effect only while the lookup stage is empty.
module lookup_stage (
  input  logic        clk,
  input  logic        reset_n,

  // Step queue head
  input  logic        head_valid,
  input  logic [59:0] head_step,
  output logic        head_pop,

  // Block cache
  output logic [38:0] cache_key,
  input  logic        cache_hit,
  input  logic [4:0]  cache_slot,

  // Hash probe
  input  logic        table_ready,
  input  logic        table_idle,
  output logic        probe_start,
  output logic [38:0] probe_key,
  input  logic        probe_done,
  input  logic        probe_found,
  input  logic        probe_allocated,
  input  logic        probe_reason,
  input  logic [4:0]  probe_slot,
  output logic        touch_valid,
  output logic [4:0]  touch_slot,

  // Update pipeline
  output logic        update_valid,
  output logic [4:0]  update_slot,
  output logic [8:0]  update_offset,
  output logic [9:0]  update_distance,
  output logic [5:0]  update_cap,
  input  logic        update_issued,
  output logic        lookup_idle,
  output logic        fence_flush,

  // Paging engine
  input  logic        request_pending,
  input  logic        request_ready,
  output logic        take_effect,
  input  logic        hold_lookup,
  input  logic        busy_valid,
  input  logic [4:0]  busy_slot,
  output logic [31:0] retired_count,

  // Events
  output logic        fail_valid,
  output logic        fail_reason,
  output logic [38:0] fail_key,
  output logic [15:0] current_frame,
  output logic        fence_valid,
  output logic [15:0] fence_frame
);

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_FENCE = 2'd2;
  localparam logic [1:0] KIND_FRAME = 2'd3;

  logic        skid_valid;
  logic [59:0] skid_step;
  logic        compare_valid;
  logic [59:0] compare_step;
  logic        lookup_valid;
  logic [59:0] lookup_step;
  logic        lookup_hit;
  logic [4:0]  lookup_slot;
  logic        probing;
  logic [5:0]  cap;
  logic [15:0] frame;
  logic [31:0] retired;
  logic        retire_pending;

  logic [1:0]  lookup_kind;
  logic        lookup_update;
  logic        busy_match;
  logic        probe_failed;
  logic        lookup_done;
  logic        compare_advance;
  logic        compare_ready;
  logic        compare_load;

  assign lookup_kind = lookup_step[59:58];
  assign lookup_update = lookup_valid & (lookup_kind == KIND_UPDATE);
  assign busy_match = busy_valid & (busy_slot == lookup_slot);

  // Update handed to the pipeline
  assign update_valid = lookup_update & lookup_hit & !busy_match & table_ready;
  assign update_slot = lookup_slot;
  assign update_offset = lookup_step[18:10];
  assign update_distance = lookup_step[9:0];
  assign update_cap = cap;
  assign lookup_idle = !lookup_valid;

  // A miss probes the table once and takes its answer
  assign probe_start = lookup_update & !lookup_hit & !probing & table_ready & table_idle;
  assign probe_key = lookup_step[57:19];
  assign probe_failed = probing & probe_done & !probe_found & !probe_allocated;

  assign lookup_done = update_issued
                     | probe_failed
                     | (lookup_valid & (lookup_kind != KIND_UPDATE) & table_ready);

  // The compare stage holds back while a paging request waits, so the lookup stage empties
  assign compare_advance = compare_valid & (!lookup_valid | lookup_done) & !request_pending & !hold_lookup;
  assign compare_ready = !compare_valid | compare_advance;
  assign compare_load = compare_ready & (skid_valid | head_pop);

  // The queue pops whenever the skid entry is free, so the pop does not wait for the lookup decision
  assign head_pop = head_valid & !skid_valid;
  assign take_effect = request_ready & !lookup_valid & !retire_pending & table_ready & table_idle & !hold_lookup;
  assign cache_key = compare_step[57:19];

  assign touch_valid = update_issued;
  assign touch_slot = lookup_slot;
  assign fail_valid = probe_failed;
  assign fail_reason = probe_reason;
  assign fail_key = lookup_step[57:19];
  assign current_frame = frame;
  assign fence_valid = lookup_valid & (lookup_kind == KIND_FENCE) & table_ready;
  assign fence_frame = lookup_step[15:0];
  assign fence_flush = fence_valid;
  assign retired_count = retired;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      compare_valid <= 1'b0;
      lookup_valid <= 1'b0;
      lookup_hit <= 1'b0;
      lookup_slot <= '0;
      probing <= 1'b0;
      cap <= 6'd63;
      frame <= '0;
      retired <= '0;
      retire_pending <= 1'b0;
    end else begin

      // Skid entry and compare stage
      if (compare_ready)
        skid_valid <= 1'b0;
      else if (head_pop)
        skid_valid <= 1'b1;

      if (compare_load)
        compare_valid <= 1'b1;
      else if (compare_advance)
        compare_valid <= 1'b0;

      // Lookup stage
      if (compare_advance) begin
        lookup_valid <= 1'b1;
        lookup_hit <= cache_hit;
        lookup_slot <= cache_slot;
      end else if (lookup_done) begin
        lookup_valid <= 1'b0;
      end else if (probing & probe_done) begin
        lookup_hit <= 1'b1;
        lookup_slot <= probe_slot;
      end

      if (probe_start)
        probing <= 1'b1;
      else if (probe_done)
        probing <= 1'b0;

      // Settings carried by steps
      if (lookup_valid & table_ready & (lookup_kind == KIND_CONFIG))
        cap <= lookup_step[5:0];
      if (lookup_valid & table_ready & (lookup_kind == KIND_FRAME))
        frame <= lookup_step[15:0];

      // Count one cycle late to keep the increment off the lookup decision
      retire_pending <= lookup_done;
      if (retire_pending)
        retired <= retired + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid)
      skid_step <= head_step;
    if (compare_load)
      compare_step <= skid_valid ? skid_step : head_step;
    if (compare_advance)
      lookup_step <= compare_step;
  end

endmodule
