// Voxel update pipeline behind the lookup stage.
// A few recently used bank words (the open words) are held in registers, so a
// step into an open word needs no bank access. A step into any other word takes
// the least recently used open word, whose old contents are written back when
// the new word arrives from the bank three cycles later. The update itself runs
// over three stages: operand select with the reciprocal lookup, the two halves of
// the multiply, then the add with rounding, which writes the voxel into its word.
module update_pipe #(
  parameter int WORDS = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Candidate update at the lookup stage
  input  logic         lookup_valid,
  input  logic [4:0]   lookup_slot,
  input  logic [8:0]   lookup_offset,
  input  logic [9:0]   lookup_distance,
  input  logic [5:0]   lookup_cap,
  input  logic         lookup_idle,
  output logic         issued,
  output logic         read_blocked,

  // Bank traffic
  output logic         read_valid,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic         page_claim,
  input  logic         page_write_valid,
  input  logic [2:0]   page_write_bank,
  input  logic [127:0] read_data,
  output logic         victim_valid,
  output logic [2:0]   victim_bank,
  output logic         writeback_valid,
  output logic [2:0]   writeback_bank,
  output logic [7:0]   writeback_address,
  output logic [127:0] writeback_data,

  // Flush and paging
  input  logic         fence_flush,
  input  logic         drain_valid,
  input  logic [4:0]   drain_slot,
  input  logic [4:0]   quiet_slot,
  output logic         slot_quiet,
  input  logic         invalidate_valid,
  input  logic [4:0]   invalidate_slot
);

  localparam int ENTRY_BITS = $clog2(WORDS);

  // Word {slot, oz, oy} sits in bank (oy + 3 oz) mod 8 at address {slot, oz}
  function automatic logic [2:0] word_bank(input logic [10:0] word);
    word_bank = word[2:0] + {word[4:3], 1'b0} + word[5:3];
  endfunction

  function automatic logic [7:0] word_address(input logic [10:0] word);
    word_address = word[10:3];
  endfunction

  // Open words
  logic [WORDS-1:0]                 tag_valid;
  logic [WORDS-1:0][10:0]           tag;
  logic [WORDS-1:0]                 dirty;
  logic [WORDS-1:0]                 fill_pending;
  logic [WORDS-1:0]                 fence_pending;
  logic [WORDS-1:0][ENTRY_BITS-1:0] rank;
  logic [WORDS-1:0][127:0]          data;
  logic [WORDS-1:0][4:0]            tag_slot;

  for (genvar index = 0; index < WORDS; index++) begin : g_tag_slot
    assign tag_slot[index] = tag[index][10:6];
  end

  // Pipeline registers
  logic                  r_valid;
  logic [ENTRY_BITS-1:0] r_entry;
  logic                  r_miss;
  logic                  r_victim_valid;
  logic [10:0]           r_victim_tag;
  logic [4:0]            r_slot;
  logic [8:0]            r_offset;
  logic [9:0]            r_distance;
  logic [5:0]            r_cap;

  logic                  x_valid;
  logic [ENTRY_BITS-1:0] x_entry;
  logic                  x_miss;
  logic                  x_victim_valid;
  logic [10:0]           x_victim_tag;
  logic [4:0]            x_slot;
  logic [8:0]            x_offset;
  logic [9:0]            x_distance;
  logic [5:0]            x_cap;

  logic                  u1_valid;
  logic [ENTRY_BITS-1:0] u1_entry;
  logic                  u1_miss;
  logic                  u1_victim_valid;
  logic [10:0]           u1_victim_tag;
  logic [4:0]            u1_slot;
  logic [2:0]            u1_lane;
  logic [9:0]            u1_distance;
  logic [5:0]            u1_cap;

  logic                  u2_valid;
  logic [ENTRY_BITS-1:0] u2_entry;
  logic [4:0]            u2_slot;
  logic [2:0]            u2_lane;
  logic signed [10:0]    u2_difference;
  logic [12:0]           u2_reciprocal;
  logic [9:0]            u2_distance_old;
  logic [5:0]            u2_weight_next;

  logic                  u3_valid;
  logic [ENTRY_BITS-1:0] u3_entry;
  logic [4:0]            u3_slot;
  logic [2:0]            u3_lane;
  logic [9:0]            u3_distance_old;
  logic [5:0]            u3_weight_next;
  logic signed [17:0]    u3_product_low;
  logic signed [16:0]    u3_product_high;

  // Open-word hit and victim
  logic [10:0]           lookup_word;
  logic [2:0]            lookup_bank;
  logic [WORDS-1:0]      word_hit;
  logic                  hit;
  logic [ENTRY_BITS-1:0] hit_entry;
  logic [ENTRY_BITS-1:0] victim_entry;
  logic                  victim_found;
  logic [ENTRY_BITS-1:0] access_entry;

  assign lookup_word = {lookup_slot, lookup_offset[8:6], lookup_offset[5:3]};
  assign lookup_bank = word_bank(lookup_word);

  always_comb begin
    hit_entry = '0;
    for (int index = 0; index < WORDS; index++) begin
      word_hit[index] = tag_valid[index] & (tag[index] == lookup_word);
      if (word_hit[index])
        hit_entry = ENTRY_BITS'(index);
    end
  end

  assign hit = |word_hit;

  // Take an invalid entry first, else the least recently used one
  always_comb begin
    victim_entry = '0;
    victim_found = 1'b0;
    for (int index = WORDS - 1; index >= 0; index--) begin
      if (!tag_valid[index]) begin
        victim_entry = ENTRY_BITS'(index);
        victim_found = 1'b1;
      end
    end
    if (!victim_found) begin
      for (int index = 0; index < WORDS; index++) begin
        if (rank[index] == ENTRY_BITS'(WORDS - 1))
          victim_entry = ENTRY_BITS'(index);
      end
    end
  end

  assign access_entry = hit ? hit_entry : victim_entry;

  // Write-back in this cycle, the victim of the step in U1 or else a flush
  logic                  victim_writeback;
  logic [WORDS-1:0]      flush_request;
  logic                  flush_found;
  logic [ENTRY_BITS-1:0] flush_choice;
  logic                  flush_pending;
  logic [ENTRY_BITS-1:0] flush_entry;
  logic [10:0]           flush_word;
  logic                  flush_valid;
  logic                  pipe_idle;
  logic [3:0]            idle_count;
  logic [ENTRY_BITS-1:0] writeback_entry;
  logic [10:0]           writeback_word;

  assign victim_writeback = u1_valid & u1_miss & u1_victim_valid & dirty[u1_entry];
  assign pipe_idle = lookup_idle & !r_valid & !x_valid & !u1_valid & !u2_valid & !u3_valid;

  // The flush is chosen one cycle ahead, with its word, to keep the choice off the issue path.
  // An entry taken for a new word in between still holds the old word's data until its fill.
  always_comb begin
    flush_choice = '0;
    for (int index = WORDS - 1; index >= 0; index--) begin
      flush_request[index] = tag_valid[index] & dirty[index] & !fill_pending[index]
                           & !(flush_valid & (flush_entry == ENTRY_BITS'(index)))
                           & (fence_pending[index] | idle_count[3]
                              | (drain_valid & (tag_slot[index] == drain_slot)));
      if (flush_request[index])
        flush_choice = ENTRY_BITS'(index);
    end
  end

  assign flush_found = |flush_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_pending <= 1'b0;
      flush_entry <= '0;
      flush_word <= '0;
    end else begin
      flush_pending <= flush_found;
      flush_entry <= flush_choice;
      flush_word <= tag[flush_choice];
    end
  end

  // Flushes wait while paging uses the banks, so paging only yields to victims
  assign flush_valid = flush_pending & !victim_writeback & !page_claim & !page_write_valid;
  assign victim_valid = victim_writeback;
  assign victim_bank = word_bank(u1_victim_tag);
  assign writeback_entry = victim_writeback ? u1_entry : flush_entry;
  assign writeback_word = victim_writeback ? u1_victim_tag : flush_word;
  assign writeback_valid = victim_writeback | flush_valid;
  assign writeback_bank = word_bank(writeback_word);
  assign writeback_address = word_address(writeback_word);
  assign writeback_data = data[writeback_entry];

  // Issue conditions
  logic same_voxel;
  logic stale_read;
  logic bank_conflict;

  // A same-voxel successor must reach U1 after its predecessor has left U3
  assign same_voxel = (r_valid & (r_slot == lookup_slot) & (r_offset == lookup_offset))
                    | (x_valid & (x_slot == lookup_slot) & (x_offset == lookup_offset));

  // A word still on its way back to the bank must not be read yet
  assign stale_read = (r_valid & r_miss & r_victim_valid & (r_victim_tag == lookup_word))
                    | (x_valid & x_miss & x_victim_valid & (x_victim_tag == lookup_word))
                    | (u1_valid & u1_miss & u1_victim_valid & (u1_victim_tag == lookup_word));

  assign bank_conflict = (writeback_valid & (writeback_bank == lookup_bank))
                       | (page_write_valid & (page_write_bank == lookup_bank));

  assign issued = lookup_valid & !same_voxel & (hit | (!stale_read & !bank_conflict & !page_claim));
  assign read_blocked = lookup_valid & !same_voxel & !hit & !stale_read & !bank_conflict & page_claim;
  assign read_valid = issued & !hit;
  assign read_bank = lookup_bank;
  assign read_address = word_address(lookup_word);

  // Paging waits until nothing of the slot is in flight and none of its words is dirty
  logic stage_busy;
  logic victim_busy;
  logic dirty_busy;

  assign stage_busy = (r_valid & (r_slot == quiet_slot))
                    | (x_valid & (x_slot == quiet_slot))
                    | (u1_valid & (u1_slot == quiet_slot))
                    | (u2_valid & (u2_slot == quiet_slot))
                    | (u3_valid & (u3_slot == quiet_slot));

  assign victim_busy = (r_valid & r_miss & r_victim_valid & (r_victim_tag[10:6] == quiet_slot))
                     | (x_valid & x_miss & x_victim_valid & (x_victim_tag[10:6] == quiet_slot))
                     | (u1_valid & u1_miss & u1_victim_valid & (u1_victim_tag[10:6] == quiet_slot));

  always_comb begin
    dirty_busy = 1'b0;
    for (int index = 0; index < WORDS; index++) begin
      if (tag_valid[index] & dirty[index] & !fill_pending[index] & (tag_slot[index] == quiet_slot))
        dirty_busy = 1'b1;
    end
  end

  assign slot_quiet = !stage_busy & !victim_busy & !dirty_busy;

  // Open-word state
  logic                  u1_fill;
  logic                  u3_write;
  logic signed [23:0]    u3_sum;
  logic [9:0]            u3_distance_new;
  logic [15:0]           u3_voxel;

  assign u1_fill = u1_valid & u1_miss;
  assign u3_write = u3_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
      dirty <= '0;
      fill_pending <= '0;
      fence_pending <= '0;
      idle_count <= '0;
      for (int index = 0; index < WORDS; index++)
        rank[index] <= ENTRY_BITS'(index);
    end else begin

      // Dirty words are flushed once the pipeline has been idle for eight cycles
      if (!pipe_idle)
        idle_count <= '0;
      else if (!idle_count[3])
        idle_count <= idle_count + 1'b1;

      for (int index = 0; index < WORDS; index++) begin

        // Tags
        if (issued & !hit & (victim_entry == ENTRY_BITS'(index))) begin
          tag_valid[index] <= 1'b1;
          tag[index] <= lookup_word;
        end else if (invalidate_valid & (tag_slot[index] == invalidate_slot)) begin
          tag_valid[index] <= 1'b0;
        end

        // Fill and dirty state
        if (issued & !hit & (victim_entry == ENTRY_BITS'(index)))
          fill_pending[index] <= 1'b1;
        else if (u1_fill & (u1_entry == ENTRY_BITS'(index)))
          fill_pending[index] <= 1'b0;

        if (u3_write & (u3_entry == ENTRY_BITS'(index)))
          dirty[index] <= 1'b1;
        else if (u1_fill & (u1_entry == ENTRY_BITS'(index)))
          dirty[index] <= 1'b0;
        else if (flush_valid & (flush_entry == ENTRY_BITS'(index)))
          dirty[index] <= 1'b0;

        fence_pending[index] <= fence_flush
                              | (fence_pending[index] & dirty[index]
                                 & !(flush_valid & (flush_entry == ENTRY_BITS'(index))));

        // Recency order
        if (issued) begin
          if (access_entry == ENTRY_BITS'(index))
            rank[index] <= '0;
          else if (rank[index] < rank[access_entry])
            rank[index] <= rank[index] + 1'b1;
        end
      end
    end
  end

  // Word data behind one clock gate per open word
  for (genvar index = 0; index < WORDS; index++) begin : g_word
    logic         fill;
    logic         write;
    logic         gated_clk;
    logic [127:0] merged;

    assign fill = u1_fill & (u1_entry == ENTRY_BITS'(index));
    assign write = u3_write & (u3_entry == ENTRY_BITS'(index));

    // Lane insert by constant selects: Verilator reads a variable-base insert,
    // as Yosys writes it back out, as zeros in every lane but the first
    always_comb begin
      merged = data[index];
      for (int lane = 0; lane < 8; lane++) begin
        if (u3_lane == 3'(lane))
          merged[16 * lane +: 16] = u3_voxel;
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill | write),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [127:0] stored;

    always_ff @(posedge gated_clk) begin
      if (fill)
        stored <= read_data;
      else
        stored <= merged;
    end

    assign data[index] = stored;
  end

  // R, X and U1 carry the step while the bank word is read and muxed
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
      x_valid <= 1'b0;
      u1_valid <= 1'b0;
    end else begin
      r_valid <= issued;
      x_valid <= r_valid;
      u1_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_entry <= access_entry;
    r_miss <= !hit;
    r_victim_valid <= tag_valid[victim_entry];
    r_victim_tag <= tag[victim_entry];
    r_slot <= lookup_slot;
    r_offset <= lookup_offset;
    r_distance <= lookup_distance;
    r_cap <= lookup_cap;

    x_entry <= r_entry;
    x_miss <= r_miss;
    x_victim_valid <= r_victim_valid;
    x_victim_tag <= r_victim_tag;
    x_slot <= r_slot;
    x_offset <= r_offset;
    x_distance <= r_distance;
    x_cap <= r_cap;

    u1_entry <= x_entry;
    u1_miss <= x_miss;
    u1_victim_valid <= x_victim_valid;
    u1_victim_tag <= x_victim_tag;
    u1_slot <= x_slot;
    u1_lane <= x_offset[2:0];
    u1_distance <= x_distance;
    u1_cap <= x_cap;
  end

  // U1 operand select, difference, reciprocal and capped weight
  logic [127:0]       u1_word;
  logic [15:0]        u1_voxel;
  logic signed [9:0]  u1_distance_old;
  logic [5:0]         u1_weight;
  logic [6:0]         u1_weight_increment;
  logic signed [10:0] u1_difference;
  logic [12:0]        u1_reciprocal;
  logic [5:0]         u1_weight_next;

  assign u1_word = u1_miss ? read_data : data[u1_entry];
  assign u1_voxel = u1_word[16 * u1_lane +: 16];
  assign u1_distance_old = u1_voxel[15:6];
  assign u1_weight = u1_voxel[5:0];
  assign u1_difference = $signed(u1_distance) - u1_distance_old;
  assign u1_weight_increment = {1'b0, u1_weight} + 7'd1;
  assign u1_weight_next = (u1_weight_increment > {1'b0, u1_cap}) ? u1_cap : u1_weight_increment[5:0];

  reciprocal_table u_reciprocal (
    .weight     (u1_weight),
    .reciprocal (u1_reciprocal)
  );

  // U2 multiplies by the two halves of the reciprocal, split at bit 7
  logic signed [17:0] u2_product_low;
  logic signed [16:0] u2_product_high;

  assign u2_product_low = u2_difference * $signed({1'b0, u2_reciprocal[6:0]});
  assign u2_product_high = u2_difference * $signed({1'b0, u2_reciprocal[12:7]});

  // U3 adds d, placed above the rounding bit, to the products and shifts by 12
  assign u3_sum = 24'($signed({u3_distance_old, 12'h800}))
                + 24'(u3_product_low)
                + (24'(u3_product_high) <<< 7);
  assign u3_distance_new = u3_sum[21:12];
  assign u3_voxel = {u3_distance_new, u3_weight_next};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      u2_valid <= 1'b0;
      u3_valid <= 1'b0;
    end else begin
      u2_valid <= u1_valid;
      u3_valid <= u2_valid;
    end
  end

  always_ff @(posedge clk) begin
    u2_entry <= u1_entry;
    u2_slot <= u1_slot;
    u2_lane <= u1_lane;
    u2_difference <= u1_difference;
    u2_reciprocal <= u1_reciprocal;
    u2_distance_old <= u1_distance_old;
    u2_weight_next <= u1_weight_next;

    u3_entry <= u2_entry;
    u3_slot <= u2_slot;
    u3_lane <= u2_lane;
    u3_distance_old <= u2_distance_old;
    u3_weight_next <= u2_weight_next;
    u3_product_low <= u2_product_low;
    u3_product_high <= u2_product_high;
  end

endmodule
