// Hash table, slot table and slot allocation of one slice.
// The table of 128 entries lives in one 128x64 macro and is cleared after reset,
// one entry per cycle. A probe reads the entries from the home index onwards at
// one per cycle and judges them in order three cycles later, stopping at the key
// or at the first empty entry. A key that is not found gets the lowest free slot
// and its block is cleared through the bank scheduler before the probe reports.
module hash_probe (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  output logic        ready,
  output logic        idle,

  // Probe for a step (allocates and clears) or for a LOAD (allocates only)
  input  logic        probe_start,
  input  logic        probe_load,
  input  logic [38:0] probe_key,
  input  logic [15:0] current_frame,
  output logic        probe_done,
  output logic        probe_found,
  output logic        probe_allocated,
  output logic        probe_reason,
  output logic [4:0]  probe_slot,

  // Slot being read out after an EVICT, which no allocation may take yet
  input  logic        readout_valid,
  input  logic [4:0]  readout_slot,

  // Cache fill and clear of the new block
  output logic        fill_valid,
  output logic [38:0] fill_key,
  output logic [4:0]  fill_slot,
  output logic        clear_start,
  output logic [4:0]  clear_slot,
  input  logic        clear_busy,

  // Slot table access
  input  logic        touch_valid,
  input  logic [4:0]  touch_slot,
  input  logic        evict_valid,
  input  logic [4:0]  evict_slot,
  input  logic [4:0]  status_slot,
  output logic        status_allocated,
  input  logic [4:0]  query_slot,
  output logic [63:0] query_word
);

  localparam logic [1:0] STATE_EMPTY = 2'd0;
  localparam logic [1:0] STATE_OCCUPIED = 2'd1;
  localparam logic [1:0] STATE_TOMBSTONE = 2'd2;

  typedef enum logic [2:0] {
    INIT,
    IDLE,
    PROBE,
    ALLOCATE,
    CLEAR,
    REPORT
  } phase_t;

  phase_t phase;

  // Table macro pins, driven from flops
  logic        table_enable;
  logic        table_write;
  logic [6:0]  table_address;
  logic [63:0] table_write_data;
  logic [63:0] table_read_data;

  sram_128x64 u_table (
    .clk   (clk),
    .ce    (table_enable),
    .we    (table_write),
    .addr  (table_address),
    .wdata (table_write_data),
    .rdata (table_read_data)
  );

  // Home index of a key
  function automatic logic [6:0] home_index(input logic [38:0] key);
    logic [8:0] hash_x;
    logic [8:0] hash_y;
    logic [8:0] hash_z;
    logic [8:0] hash;
    hash_x = key[8:0] * 9'd93;
    hash_y = key[21:13] * 9'd159;
    hash_z = key[34:26] * 9'd439;
    hash = hash_x ^ hash_y ^ hash_z;
    home_index = hash[8:2];
  endfunction

  // Slot table and free slots
  logic [31:0]       allocated;
  logic [31:0][38:0] slot_key;
  logic [31:0][6:0]  slot_home;
  logic [31:0][2:0]  slot_offset;
  logic [31:0][15:0] slot_frame;
  logic [4:0]        lowest_free;
  logic              any_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lowest_free <= '0;
      any_free <= 1'b0;
    end else begin
      lowest_free <= '0;
      any_free <= 1'b0;
      for (int slot = 31; slot >= 0; slot--) begin
        if (!allocated[slot]) begin
          lowest_free <= 5'(slot);
          any_free <= 1'b1;
        end
      end
    end
  end

  // Probe state
  logic [38:0] key_q;
  logic        load_q;
  logic [6:0]  home_q;
  logic [3:0]  issue_count;
  logic        stopped;
  logic        tombstone_seen;
  logic [2:0]  tombstone_offset;
  logic        found_q;
  logic        insert_valid;
  logic [2:0]  insert_offset;
  logic [4:0]  slot_q;
  logic        allocated_q;
  logic        reason_q;
  logic [7:0]  init_count;
  logic        evict_pending;
  logic [4:0]  evict_slot_q;

  // Read pipeline from the issue to the compare register
  logic        issue_valid;
  logic [2:0]  issue_offset;
  logic        macro_valid;
  logic [2:0]  macro_offset;
  logic        output_valid;
  logic [2:0]  output_offset;
  logic [45:0] output_data;
  logic        compare_valid;
  logic [2:0]  compare_offset;
  logic        compare_match;
  logic        compare_empty;
  logic        compare_tombstone;
  logic [4:0]  compare_slot;

  logic        judge;
  logic        judge_stop;
  logic        start;
  logic        issue;

  // The first read goes out with the start, the others one per cycle
  assign start = (phase == IDLE) & probe_start & !evict_pending;
  assign judge = (phase == PROBE) & compare_valid & !stopped;
  assign judge_stop = compare_match | compare_empty | (compare_offset == 3'd7);
  assign issue = start | ((phase == PROBE) & !stopped & !issue_count[3] & !(judge & judge_stop));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      macro_valid <= 1'b0;
      output_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      macro_valid <= issue_valid & (phase == PROBE);
      output_valid <= macro_valid & (phase == PROBE);
      compare_valid <= output_valid & (phase == PROBE);
    end
  end

  always_ff @(posedge clk) begin
    issue_offset <= start ? 3'd0 : issue_count[2:0];
    macro_offset <= issue_offset;
    output_offset <= macro_offset;
    output_data <= table_read_data[45:0];
    compare_offset <= output_offset;
    compare_match <= (output_data[45:44] == STATE_OCCUPIED) & (output_data[38:0] == key_q);
    compare_empty <= (output_data[45:44] == STATE_EMPTY);
    compare_tombstone <= (output_data[45:44] == STATE_TOMBSTONE);
    compare_slot <= output_data[43:39];
  end

  // Insertion position so far, including the entry judged in this cycle
  logic       insert_ok;
  logic [2:0] insert_position;
  logic       decide;
  logic       allocate_now;
  phase_t     decide_phase;

  always_comb begin
    insert_ok = insert_valid;
    insert_position = insert_offset;
    if (judge & !compare_match) begin
      if (tombstone_seen) begin
        insert_ok = 1'b1;
        insert_position = tombstone_offset;
      end else if (compare_empty | compare_tombstone) begin
        insert_ok = 1'b1;
        insert_position = compare_offset;
      end
    end
  end

  // Allocate as soon as the probe ends, unless the lowest free slot is still read out
  assign decide = (judge & judge_stop & !compare_match) | (phase == ALLOCATE);
  assign allocate_now = decide & any_free & insert_ok & !(readout_valid & (readout_slot == lowest_free));

  always_comb begin
    if (!any_free | !insert_ok)
      decide_phase = REPORT;
    else if (!allocate_now)
      decide_phase = ALLOCATE;
    else if (load_q)
      decide_phase = REPORT;
    else
      decide_phase = CLEAR;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= INIT;
      init_count <= '0;
      evict_pending <= 1'b0;
      evict_slot_q <= '0;
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      table_write_data <= '0;
      key_q <= '0;
      load_q <= 1'b0;
      home_q <= '0;
      issue_count <= '0;
      stopped <= 1'b0;
      tombstone_seen <= 1'b0;
      tombstone_offset <= '0;
      found_q <= 1'b0;
      insert_valid <= 1'b0;
      insert_offset <= '0;
      slot_q <= '0;
      allocated_q <= 1'b0;
      reason_q <= 1'b0;
    end else begin
      table_enable <= 1'b0;
      table_write <= 1'b0;

      // The tombstone is written in the cycle after the EVICT takes effect
      evict_pending <= evict_valid;
      if (evict_valid)
        evict_slot_q <= evict_slot;

      case (phase)

        // Write every entry empty
        INIT: begin
          table_enable <= !init_count[7];
          table_write <= !init_count[7];
          table_address <= init_count[6:0];
          table_write_data <= '0;
          init_count <= init_count + 1'b1;
          if (init_count == 8'd128)
            phase <= IDLE;
        end

        IDLE: begin
          if (evict_pending) begin
            table_enable <= 1'b1;
            table_write <= 1'b1;
            table_address <= slot_home[evict_slot_q] + 7'(slot_offset[evict_slot_q]);
            table_write_data <= {18'd0, STATE_TOMBSTONE, 44'd0};
          end else if (probe_start) begin
            table_enable <= 1'b1;
            table_address <= home_index(probe_key);
            key_q <= probe_key;
            load_q <= probe_load;
            home_q <= home_index(probe_key);
            issue_count <= 4'd1;
            stopped <= 1'b0;
            tombstone_seen <= 1'b0;
            found_q <= 1'b0;
            insert_valid <= 1'b0;
            allocated_q <= 1'b0;
            phase <= PROBE;
          end
        end

        // Issue reads in order and judge each result as it arrives
        PROBE: begin
          if (issue) begin
            table_enable <= 1'b1;
            table_address <= home_q + 7'(issue_count);
            issue_count <= issue_count + 1'b1;
          end
          if (judge) begin
            if (compare_tombstone & !tombstone_seen) begin
              tombstone_seen <= 1'b1;
              tombstone_offset <= compare_offset;
            end
            if (compare_match) begin
              found_q <= 1'b1;
              slot_q <= compare_slot;
            end
            insert_valid <= insert_ok;
            insert_offset <= insert_position;
            if (judge_stop)
              stopped <= 1'b1;
          end
          if (judge & judge_stop & compare_match)
            phase <= REPORT;
          else if (decide)
            phase <= decide_phase;
        end

        // Wait while the lowest free slot is still being read out
        ALLOCATE: begin
          phase <= decide_phase;
        end

        // The step goes on once the block is cleared
        CLEAR: begin
          if (!clear_busy)
            phase <= IDLE;
        end

        REPORT: begin
          phase <= IDLE;
        end

      endcase

      if (allocate_now) begin
        table_enable <= 1'b1;
        table_write <= 1'b1;
        table_address <= home_q + 7'(insert_position);
        table_write_data <= {18'd0, STATE_OCCUPIED, lowest_free, key_q};
        slot_q <= lowest_free;
        allocated_q <= 1'b1;
      end
      if (decide)
        reason_q <= any_free;
    end
  end

  assign ready = (phase != INIT);
  assign idle = (phase == IDLE);
  assign probe_done = (phase == REPORT) | ((phase == CLEAR) & !clear_busy);
  assign probe_found = found_q;
  assign probe_allocated = allocated_q;
  assign probe_reason = reason_q;
  assign probe_slot = slot_q;

  assign clear_start = allocate_now & !load_q;
  assign clear_slot = lowest_free;
  assign fill_valid = (allocate_now | (judge & compare_match)) & !load_q;
  assign fill_key = key_q;
  assign fill_slot = allocate_now ? lowest_free : compare_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        if (allocate_now & (lowest_free == 5'(slot)))
          allocated[slot] <= 1'b1;
        else if (evict_valid & (evict_slot == 5'(slot)))
          allocated[slot] <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic identity_write;
    logic frame_write;
    logic identity_clk;
    logic frame_clk;

    assign identity_write = allocate_now & (lowest_free == 5'(slot));
    assign frame_write = identity_write | (touch_valid & (touch_slot == 5'(slot)));

    clock_gate u_identity_gate (
      .clk         (clk),
      .enable      (identity_write),
      .test_enable (scan_en),
      .gated_clk   (identity_clk)
    );

    clock_gate u_frame_gate (
      .clk         (clk),
      .enable      (frame_write),
      .test_enable (scan_en),
      .gated_clk   (frame_clk)
    );

    logic [38:0] stored_key;
    logic [6:0]  stored_home;
    logic [2:0]  stored_offset;
    logic [15:0] stored_frame;

    always_ff @(posedge identity_clk) begin
      stored_key <= key_q;
      stored_home <= home_q;
      stored_offset <= insert_position;
    end

    always_ff @(posedge frame_clk) begin
      stored_frame <= current_frame;
    end

    assign slot_key[slot] = stored_key;
    assign slot_home[slot] = stored_home;
    assign slot_offset[slot] = stored_offset;
    assign slot_frame[slot] = stored_frame;
  end

  assign status_allocated = allocated[status_slot];
  assign query_word = allocated[query_slot]
                    ? {1'b1, 1'b0, slot_frame[query_slot], slot_home[query_slot], slot_key[query_slot]}
                    : 64'd0;

endmodule
