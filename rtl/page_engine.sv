// Paging engine of one slice: QUERY, READ, EVICT and LOAD.
// A request takes effect at the lookup stage between two steps and keeps the
// slice's retired-step count of that moment for its response. READ and EVICT
// wait until no update of the slot is in flight and its open words are written
// back, then read the 64 rows through the bank scheduler, one per granted cycle
// and only while a response credit is held. LOAD probes the table for its key
// and writes the rows it is given into the new slot, or discards them.
module page_engine (
  input  logic         clk,
  input  logic         reset_n,

  // Request queue and LOAD buffer heads
  input  logic         request_valid,
  input  logic [1:0]   request_op,
  input  logic [4:0]   request_slot,
  output logic         request_pop,
  input  logic         load_valid,
  input  logic [127:0] load_data,
  input  logic         load_last,
  output logic         load_pop,

  // Lookup stage
  output logic         request_pending,
  output logic         request_ready,
  input  logic         take_effect,
  input  logic [31:0]  retired_count,
  output logic         hold_lookup,
  output logic         busy_valid,
  output logic [4:0]   busy_slot,
  output logic         readout_valid,
  output logic [4:0]   readout_slot,

  // Map
  output logic [4:0]   status_slot,
  input  logic         status_allocated,
  output logic [4:0]   query_slot,
  input  logic [63:0]  query_word,
  output logic         evict_valid,
  output logic [4:0]   evict_slot,
  output logic         probe_start,
  output logic [38:0]  probe_key,
  input  logic         probe_done,
  input  logic         probe_found,
  input  logic         probe_allocated,
  input  logic [4:0]   probe_slot,

  // Update pipeline
  output logic [4:0]   quiet_slot,
  input  logic         slot_quiet,
  output logic         drain_valid,
  output logic [4:0]   drain_slot,
  output logic         invalidate_valid,
  output logic [4:0]   invalidate_slot,
  input  logic         read_blocked,

  // Banks
  output logic         page_claim,
  output logic [2:0]   page_read_bank,
  output logic [7:0]   page_read_address,
  input  logic         page_read_grant,
  output logic         page_write_valid,
  output logic [2:0]   page_write_bank,
  output logic [7:0]   page_write_address,
  output logic [127:0] page_write_data,
  input  logic         page_write_grant,
  input  logic [127:0] read_data,

  // Response link
  input  logic         response_credit,
  output logic         response_valid,
  output logic [127:0] response_data,
  output logic         response_last,
  output logic [1:0]   response_status,
  output logic [31:0]  response_retired
);

  localparam logic [1:0] OP_QUERY = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd2;
  localparam logic [1:0] OP_LOAD = 2'd3;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_EMPTY = 2'd1;
  localparam logic [1:0] STATUS_PRESENT = 2'd2;
  localparam logic [1:0] STATUS_FULL = 2'd3;

  // Row r = 8 oz + oy sits in bank (oy + 3 oz) mod 8 at address {slot, oz}
  function automatic logic [2:0] row_bank(input logic [5:0] row);
    row_bank = row[2:0] + {row[4:3], 1'b0} + row[5:3];
  endfunction

  logic        active;
  logic [1:0]  op_q;
  logic [4:0]  slot_q;
  logic [31:0] retired_q;

  logic        query_capture;
  logic        single_pending;
  logic [63:0] single_data;
  logic [1:0]  single_status;

  logic        draining;
  logic        reading;
  logic [6:0]  read_row;
  logic        claim_q;
  logic [2:0]  credits;

  logic        probe_wait;
  logic        writing;
  logic [6:0]  write_row;
  logic        discarding;

  logic        launch_valid;
  logic        launch_last;
  logic        macro_valid;
  logic        macro_last;
  logic        mux_valid;
  logic        mux_last;

  logic        take_query;
  logic        take_read;
  logic        take_evict;
  logic        take_load;
  logic        take_empty;
  logic        take_readout;
  logic        launch;
  logic        emit_single;
  logic        start_reading;
  logic        finished;
  logic        beats_in_flight;

  // Handshake with the lookup stage
  assign request_pending = !active & request_valid;
  assign request_ready = request_pending & ((request_op != OP_LOAD) | load_valid);
  assign request_pop = take_effect;
  assign hold_lookup = probe_wait;

  assign take_query = take_effect & (request_op == OP_QUERY);
  assign take_read = take_effect & (request_op == OP_READ);
  assign take_evict = take_effect & (request_op == OP_EVICT);
  assign take_load = take_effect & (request_op == OP_LOAD);
  assign take_empty = (take_read | take_evict) & !status_allocated;
  assign take_readout = (take_read | take_evict) & status_allocated;

  assign status_slot = request_slot;
  assign query_slot = slot_q;
  assign quiet_slot = active ? slot_q : request_slot;
  assign evict_valid = take_evict & status_allocated;
  assign evict_slot = request_slot;
  assign probe_start = take_load;
  assign probe_key = load_data[38:0];

  assign busy_valid = active & (((op_q == OP_READ) & (draining | reading)) | ((op_q == OP_LOAD) & writing));
  assign busy_slot = slot_q;
  assign readout_valid = active & (op_q == OP_EVICT) & (draining | reading);
  assign readout_slot = slot_q;

  // The slot must be quiet before its rows are read
  assign start_reading = (take_readout & slot_quiet) | (draining & slot_quiet);
  assign drain_valid = draining;
  assign drain_slot = slot_q;
  assign invalidate_valid = start_reading & ((take_evict) | (active & (op_q == OP_EVICT)));
  assign invalidate_slot = quiet_slot;

  // Row reads
  assign launch = claim_q & page_read_grant;
  assign page_claim = claim_q;
  assign page_read_bank = row_bank(read_row[5:0]);
  assign page_read_address = {slot_q, read_row[5:3]};

  // LOAD rows
  assign page_write_valid = writing & load_valid;
  assign page_write_bank = row_bank(write_row[5:0]);
  assign page_write_address = {slot_q, write_row[5:3]};
  assign page_write_data = load_data;
  assign load_pop = take_load | (page_write_valid & page_write_grant) | (discarding & load_valid);

  assign beats_in_flight = launch_valid | macro_valid | mux_valid;
  // A LOAD's status waits for its last row, written or discarded
  assign emit_single = single_pending & (credits != '0) & !beats_in_flight & !claim_q & !writing & !discarding;
  assign finished = active & !query_capture & !single_pending & !draining & !reading & !probe_wait & !writing
                  & !discarding & !beats_in_flight;

  // Credits and claim
  logic [2:0] credits_next;
  logic       reading_next;
  logic [6:0] read_row_next;

  always_comb begin
    credits_next = credits + 3'(response_credit) - 3'(launch | emit_single);
    reading_next = start_reading | (reading & !(launch & (read_row == 7'd63)));
    read_row_next = start_reading ? 7'd0 : (read_row + 7'(launch));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      op_q <= '0;
      slot_q <= '0;
      retired_q <= '0;
      query_capture <= 1'b0;
      single_pending <= 1'b0;
      single_data <= '0;
      single_status <= '0;
      draining <= 1'b0;
      reading <= 1'b0;
      read_row <= '0;
      claim_q <= 1'b0;
      credits <= 3'd2;
      probe_wait <= 1'b0;
      writing <= 1'b0;
      write_row <= '0;
      discarding <= 1'b0;
    end else begin
      credits <= credits_next;
      reading <= reading_next;
      read_row <= read_row_next;

      // Give a blocked update read the next cycle
      claim_q <= reading_next & !read_row_next[6] & (credits_next != '0) & !read_blocked;

      if (take_effect) begin
        active <= 1'b1;
        op_q <= request_op;
        slot_q <= request_slot;
        retired_q <= retired_count;
      end else if (finished) begin
        active <= 1'b0;
      end

      // One-beat responses; the slot table cannot change in the cycle after a take-effect
      query_capture <= take_query;
      if (query_capture) begin
        single_pending <= 1'b1;
        single_data <= query_word;
        single_status <= STATUS_OK;
      end else if (take_empty) begin
        single_pending <= 1'b1;
        single_data <= '0;
        single_status <= STATUS_EMPTY;
      end else if (probe_wait & probe_done) begin
        single_pending <= 1'b1;
        if (probe_allocated) begin
          single_data <= {59'd0, probe_slot};
          single_status <= STATUS_OK;
        end else begin
          single_data <= '0;
          single_status <= probe_found ? STATUS_PRESENT : STATUS_FULL;
        end
      end else if (emit_single) begin
        single_pending <= 1'b0;
      end

      // READ and EVICT
      if (start_reading)
        draining <= 1'b0;
      else if (take_readout)
        draining <= 1'b1;

      // LOAD
      if (take_load)
        probe_wait <= 1'b1;
      else if (probe_done)
        probe_wait <= 1'b0;

      if (probe_wait & probe_done & probe_allocated) begin
        writing <= 1'b1;
        write_row <= '0;
        slot_q <= probe_slot;
      end else if (page_write_valid & page_write_grant) begin
        write_row <= write_row + 1'b1;
        if (write_row == 7'd63)
          writing <= 1'b0;
      end

      if (probe_wait & probe_done & !probe_allocated)
        discarding <= 1'b1;
      else if (discarding & load_valid & load_last)
        discarding <= 1'b0;
    end
  end

  // Beats on their way from the banks
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_valid <= 1'b0;
      launch_last <= 1'b0;
      macro_valid <= 1'b0;
      macro_last <= 1'b0;
      mux_valid <= 1'b0;
      mux_last <= 1'b0;
    end else begin
      launch_valid <= launch;
      launch_last <= (read_row == 7'd63);
      macro_valid <= launch_valid;
      macro_last <= launch_last;
      mux_valid <= macro_valid;
      mux_last <= macro_last;
    end
  end

  // Response flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      response_data <= '0;
      response_last <= 1'b0;
      response_status <= '0;
      response_retired <= '0;
    end else begin
      response_valid <= mux_valid | emit_single;
      if (mux_valid) begin
        response_data <= read_data;
        response_last <= mux_last;
        response_status <= STATUS_OK;
        response_retired <= retired_q;
      end else if (emit_single) begin
        response_data <= {64'd0, single_data};
        response_last <= 1'b1;
        response_status <= single_status;
        response_retired <= retired_q;
      end
    end
  end

endmodule
