// Hardened map slice: one shard of the block map with its banks and paging.
// Steps arrive in order on a credit link, pass the block cache and the hash
// table at the lookup stage and are applied by the update pipeline to eight
// voxel banks. Paging requests take effect between two steps and return their
// rows and statuses on the response link, and failures leave as slice events.
module tsdf_slice #(
  parameter int CACHE_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         step_valid,
  input  logic [59:0]  step_data,
  output logic         step_credit,

  input  logic         pgreq_valid,
  input  logic [6:0]   pgreq_data,
  output logic         pgreq_credit,

  input  logic         pgwr_valid,
  input  logic [127:0] pgwr_data,
  input  logic         pgwr_last,
  output logic         pgwr_credit,

  output logic         pgrd_valid,
  output logic [127:0] pgrd_data,
  output logic         pgrd_last,
  output logic [1:0]   pgrd_status,
  output logic [31:0]  pgrd_retired,
  input  logic         pgrd_credit,

  output logic         evt_valid,
  output logic [56:0]  evt_data,
  input  logic         evt_credit,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // The chains are stitched by the flow
  assign scan_out = '0;

  // Reset, two flops deep. The second flop is kept once per unit to split its fanout.
  localparam int PORTS = 0;
  localparam int LOOKUP = 1;
  localparam int CACHE = 2;
  localparam int PROBE = 3;
  localparam int UPDATE = 4;
  localparam int BANKS = 5;
  localparam int PAGING = 6;
  localparam int EVENTS = 7;

  logic       reset_stage;
  logic [7:0] reset_n;

  always_ff @(posedge clk) begin
    reset_stage <= rst_n;
  end

  for (genvar unit = 0; unit < 8; unit++) begin : g_reset
    (* keep *)
    logic unit_reset_n;

    (* keep *)
    always_ff @(posedge clk) begin
      unit_reset_n <= reset_stage;
    end

    assign reset_n[unit] = unit_reset_n;
  end

  // Port flops
  logic         step_valid_q;
  logic [59:0]  step_data_q;
  logic         pgreq_valid_q;
  logic [6:0]   pgreq_data_q;
  logic         pgwr_valid_q;
  logic [127:0] pgwr_data_q;
  logic         pgwr_last_q;
  logic         pgrd_credit_q;
  logic         evt_credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n[PORTS]) begin
      step_valid_q <= 1'b0;
      pgreq_valid_q <= 1'b0;
      pgwr_valid_q <= 1'b0;
      pgrd_credit_q <= 1'b0;
      evt_credit_q <= 1'b0;
    end else begin
      step_valid_q <= step_valid;
      pgreq_valid_q <= pgreq_valid;
      pgwr_valid_q <= pgwr_valid;
      pgrd_credit_q <= pgrd_credit;
      evt_credit_q <= evt_credit;
    end
  end

  always_ff @(posedge clk) begin
    step_data_q <= step_data;
    pgreq_data_q <= pgreq_data;
    pgwr_data_q <= pgwr_data;
    pgwr_last_q <= pgwr_last;
  end

  // Queues behind the links
  logic         head_valid;
  logic [59:0]  head_step;
  logic         head_pop;
  logic         request_valid;
  logic [6:0]   request_data;
  logic         request_pop;
  logic         load_valid;
  logic [128:0] load_entry;
  logic         load_pop;

  step_queue #(
    .DEPTH (8),
    .WIDTH (60)
  ) u_step_queue (
    .clk       (clk),
    .reset_n   (reset_n[PORTS]),
    .scan_en   (scan_en),
    .in_valid  (step_valid_q),
    .in_data   (step_data_q),
    .out_valid (head_valid),
    .out_data  (head_step),
    .out_pop   (head_pop),
    .credit    (step_credit)
  );

  step_queue #(
    .DEPTH (2),
    .WIDTH (7)
  ) u_request_queue (
    .clk       (clk),
    .reset_n   (reset_n[PORTS]),
    .scan_en   (scan_en),
    .in_valid  (pgreq_valid_q),
    .in_data   (pgreq_data_q),
    .out_valid (request_valid),
    .out_data  (request_data),
    .out_pop   (request_pop),
    .credit    (pgreq_credit)
  );

  step_queue #(
    .DEPTH (4),
    .WIDTH (129)
  ) u_load_buffer (
    .clk       (clk),
    .reset_n   (reset_n[PORTS]),
    .scan_en   (scan_en),
    .in_valid  (pgwr_valid_q),
    .in_data   ({pgwr_last_q, pgwr_data_q}),
    .out_valid (load_valid),
    .out_data  (load_entry),
    .out_pop   (load_pop),
    .credit    (pgwr_credit)
  );

  // Interconnect
  logic [38:0]  cache_key;
  logic         cache_hit;
  logic [4:0]   cache_slot;
  logic         fill_valid;
  logic [38:0]  fill_key;
  logic [4:0]   fill_slot;

  logic         table_ready;
  logic         table_idle;
  logic         lookup_probe_start;
  logic [38:0]  lookup_probe_key;
  logic         page_probe_start;
  logic [38:0]  page_probe_key;
  logic         probe_done;
  logic         probe_found;
  logic         probe_allocated;
  logic         probe_reason;
  logic [4:0]   probe_slot;
  logic         touch_valid;
  logic [4:0]   touch_slot;
  logic         clear_start;
  logic [4:0]   clear_slot;
  logic         clear_busy;
  logic         evict_valid;
  logic [4:0]   evict_slot;
  logic [4:0]   status_slot;
  logic         status_allocated;
  logic [4:0]   query_slot;
  logic [63:0]  query_word;
  logic         victim_valid;
  logic [2:0]   victim_bank;

  logic         update_valid;
  logic [4:0]   update_slot;
  logic [8:0]   update_offset;
  logic [9:0]   update_distance;
  logic [5:0]   update_cap;
  logic         update_issued;
  logic         lookup_idle;
  logic         fence_flush;
  logic         read_blocked;
  logic         read_valid;
  logic [2:0]   read_bank;
  logic [7:0]   read_address;
  logic         writeback_valid;
  logic [2:0]   writeback_bank;
  logic [7:0]   writeback_address;
  logic [127:0] writeback_data;
  logic [127:0] read_data;

  logic         request_pending;
  logic         request_ready;
  logic         take_effect;
  logic         hold_lookup;
  logic         busy_valid;
  logic [4:0]   busy_slot;
  logic         readout_valid;
  logic [4:0]   readout_slot;
  logic [31:0]  retired_count;
  logic [4:0]   quiet_slot;
  logic         slot_quiet;
  logic         drain_valid;
  logic [4:0]   drain_slot;
  logic         invalidate_valid;
  logic [4:0]   invalidate_slot;
  logic         page_claim;
  logic [2:0]   page_read_bank;
  logic [7:0]   page_read_address;
  logic         page_read_grant;
  logic         page_write_valid;
  logic [2:0]   page_write_bank;
  logic [7:0]   page_write_address;
  logic [127:0] page_write_data;
  logic         page_write_grant;

  logic         fail_valid;
  logic         fail_reason;
  logic [38:0]  fail_key;
  logic [15:0]  current_frame;
  logic         fence_valid;
  logic [15:0]  fence_frame;

  // Lookup
  lookup_stage u_lookup (
    .clk             (clk),
    .reset_n         (reset_n[LOOKUP]),
    .head_valid      (head_valid),
    .head_step       (head_step),
    .head_pop        (head_pop),
    .cache_key       (cache_key),
    .cache_hit       (cache_hit),
    .cache_slot      (cache_slot),
    .table_ready     (table_ready),
    .table_idle      (table_idle),
    .probe_start     (lookup_probe_start),
    .probe_key       (lookup_probe_key),
    .probe_done      (probe_done),
    .probe_found     (probe_found),
    .probe_allocated (probe_allocated),
    .probe_reason    (probe_reason),
    .probe_slot      (probe_slot),
    .touch_valid     (touch_valid),
    .touch_slot      (touch_slot),
    .update_valid    (update_valid),
    .update_slot     (update_slot),
    .update_offset   (update_offset),
    .update_distance (update_distance),
    .update_cap      (update_cap),
    .update_issued   (update_issued),
    .lookup_idle     (lookup_idle),
    .fence_flush     (fence_flush),
    .request_pending (request_pending),
    .request_ready   (request_ready),
    .take_effect     (take_effect),
    .hold_lookup     (hold_lookup),
    .busy_valid      (busy_valid),
    .busy_slot       (busy_slot),
    .retired_count   (retired_count),
    .fail_valid      (fail_valid),
    .fail_reason     (fail_reason),
    .fail_key        (fail_key),
    .current_frame   (current_frame),
    .fence_valid     (fence_valid),
    .fence_frame     (fence_frame)
  );

  block_cache #(
    .ENTRIES (CACHE_ENTRIES)
  ) u_cache (
    .clk              (clk),
    .reset_n          (reset_n[CACHE]),
    .scan_en          (scan_en),
    .lookup_key       (cache_key),
    .lookup_hit       (cache_hit),
    .lookup_slot      (cache_slot),
    .fill_valid       (fill_valid),
    .fill_key         (fill_key),
    .fill_slot        (fill_slot),
    .invalidate_valid (evict_valid),
    .invalidate_slot  (evict_slot)
  );

  // Hash table and slots; a LOAD probes only while the lookup stage is empty
  hash_probe u_probe (
    .clk             (clk),
    .reset_n         (reset_n[PROBE]),
    .scan_en         (scan_en),
    .ready           (table_ready),
    .idle            (table_idle),
    .probe_start     (lookup_probe_start | page_probe_start),
    .probe_load      (page_probe_start),
    .probe_key       (page_probe_start ? page_probe_key : lookup_probe_key),
    .current_frame   (current_frame),
    .probe_done      (probe_done),
    .probe_found     (probe_found),
    .probe_allocated (probe_allocated),
    .probe_reason    (probe_reason),
    .probe_slot      (probe_slot),
    .readout_valid   (readout_valid),
    .readout_slot    (readout_slot),
    .fill_valid      (fill_valid),
    .fill_key        (fill_key),
    .fill_slot       (fill_slot),
    .clear_start     (clear_start),
    .clear_slot      (clear_slot),
    .clear_busy      (clear_busy),
    .touch_valid     (touch_valid),
    .touch_slot      (touch_slot),
    .evict_valid     (evict_valid),
    .evict_slot      (evict_slot),
    .status_slot      (status_slot),
    .status_allocated (status_allocated),
    .query_slot       (query_slot),
    .query_word       (query_word)
  );

  // Updates
  update_pipe u_update (
    .clk               (clk),
    .reset_n           (reset_n[UPDATE]),
    .scan_en           (scan_en),
    .lookup_valid      (update_valid),
    .lookup_slot       (update_slot),
    .lookup_offset     (update_offset),
    .lookup_distance   (update_distance),
    .lookup_cap        (update_cap),
    .lookup_idle       (lookup_idle),
    .issued            (update_issued),
    .read_blocked      (read_blocked),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .page_claim        (page_claim),
    .page_write_valid  (page_write_valid),
    .page_write_bank   (page_write_bank),
    .read_data         (read_data),
    .victim_valid      (victim_valid),
    .victim_bank       (victim_bank),
    .writeback_valid   (writeback_valid),
    .writeback_bank    (writeback_bank),
    .writeback_address (writeback_address),
    .writeback_data    (writeback_data),
    .fence_flush       (fence_flush),
    .drain_valid       (drain_valid),
    .drain_slot        (drain_slot),
    .quiet_slot        (quiet_slot),
    .slot_quiet        (slot_quiet),
    .invalidate_valid  (invalidate_valid),
    .invalidate_slot   (invalidate_slot)
  );

  // Banks
  bank_sched u_banks (
    .clk                  (clk),
    .reset_n              (reset_n[BANKS]),
    .scan_en              (scan_en),
    .victim_valid         (victim_valid),
    .victim_bank          (victim_bank),
    .writeback_valid      (writeback_valid),
    .writeback_bank       (writeback_bank),
    .writeback_address    (writeback_address),
    .writeback_data       (writeback_data),
    .read_valid           (read_valid),
    .read_bank            (read_bank),
    .read_address         (read_address),
    .lookup_read_possible (update_valid),
    .lookup_bank          (read_bank),
    .page_read_valid      (page_claim),
    .page_read_bank       (page_read_bank),
    .page_read_address    (page_read_address),
    .page_read_grant      (page_read_grant),
    .page_write_valid     (page_write_valid),
    .page_write_bank      (page_write_bank),
    .page_write_address   (page_write_address),
    .page_write_data      (page_write_data),
    .page_write_grant     (page_write_grant),
    .clear_start          (clear_start),
    .clear_slot           (clear_slot),
    .clear_busy           (clear_busy),
    .read_data            (read_data)
  );

  // Paging
  page_engine u_page (
    .clk                (clk),
    .reset_n            (reset_n[PAGING]),
    .request_valid      (request_valid),
    .request_op         (request_data[6:5]),
    .request_slot       (request_data[4:0]),
    .request_pop        (request_pop),
    .load_valid         (load_valid),
    .load_data          (load_entry[127:0]),
    .load_last          (load_entry[128]),
    .load_pop           (load_pop),
    .request_pending    (request_pending),
    .request_ready      (request_ready),
    .take_effect        (take_effect),
    .retired_count      (retired_count),
    .hold_lookup        (hold_lookup),
    .busy_valid         (busy_valid),
    .busy_slot          (busy_slot),
    .readout_valid      (readout_valid),
    .readout_slot       (readout_slot),
    .status_slot        (status_slot),
    .status_allocated   (status_allocated),
    .query_slot         (query_slot),
    .query_word         (query_word),
    .evict_valid        (evict_valid),
    .evict_slot         (evict_slot),
    .probe_start        (page_probe_start),
    .probe_key          (page_probe_key),
    .probe_done         (probe_done),
    .probe_found        (probe_found),
    .probe_allocated    (probe_allocated),
    .probe_slot         (probe_slot),
    .quiet_slot         (quiet_slot),
    .slot_quiet         (slot_quiet),
    .drain_valid        (drain_valid),
    .drain_slot         (drain_slot),
    .invalidate_valid   (invalidate_valid),
    .invalidate_slot    (invalidate_slot),
    .read_blocked       (read_blocked),
    .page_claim         (page_claim),
    .page_read_bank     (page_read_bank),
    .page_read_address  (page_read_address),
    .page_read_grant    (page_read_grant),
    .page_write_valid   (page_write_valid),
    .page_write_bank    (page_write_bank),
    .page_write_address (page_write_address),
    .page_write_data    (page_write_data),
    .page_write_grant   (page_write_grant),
    .read_data          (read_data),
    .response_credit    (pgrd_credit_q),
    .response_valid     (pgrd_valid),
    .response_data      (pgrd_data),
    .response_last      (pgrd_last),
    .response_status    (pgrd_status),
    .response_retired   (pgrd_retired)
  );

  // Events
  slice_events u_events (
    .clk           (clk),
    .reset_n       (reset_n[EVENTS]),
    .scan_en       (scan_en),
    .fail_valid    (fail_valid),
    .fail_reason   (fail_reason),
    .fail_key      (fail_key),
    .current_frame (current_frame),
    .fence_valid   (fence_valid),
    .fence_frame   (fence_frame),
    .event_credit  (evt_credit_q),
    .event_valid   (evt_valid),
    .event_data    (evt_data)
  );

endmodule
