// Bank scheduler with the eight voxel banks and their read mux.
// Each bank takes one access per cycle. Victim write-backs from the update
// pipeline always win, because their timing is fixed three cycles ahead; paging
// comes next, then an update read and last the clear of a new block.
// All macro pins are driven straight from flops, and the 8:1 read mux is
// registered before anyone uses the data.
module bank_sched (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Update pipeline
  input  logic         victim_valid,
  input  logic [2:0]   victim_bank,
  input  logic         writeback_valid,
  input  logic [2:0]   writeback_bank,
  input  logic [7:0]   writeback_address,
  input  logic [127:0] writeback_data,
  input  logic         read_valid,
  input  logic [2:0]   read_bank,
  input  logic [7:0]   read_address,

  // A hit waiting at the lookup stage may read this bank in this cycle
  input  logic         lookup_read_possible,
  input  logic [2:0]   lookup_bank,

  // Paging engine
  input  logic         page_read_valid,
  input  logic [2:0]   page_read_bank,
  input  logic [7:0]   page_read_address,
  output logic         page_read_grant,
  input  logic         page_write_valid,
  input  logic [2:0]   page_write_bank,
  input  logic [7:0]   page_write_address,
  input  logic [127:0] page_write_data,
  output logic         page_write_grant,

  // Clear of a newly allocated block
  input  logic         clear_start,
  input  logic [4:0]   clear_slot,
  output logic         clear_busy,

  // Registered output of the read mux
  output logic [127:0] read_data
);

  // Macro pins, driven from flops
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_address;
  logic [7:0]       bank_select_writeback;
  logic [7:0]       bank_select_page;
  logic [127:0]     writeback_data_q;
  logic [127:0]     page_write_data_q;
  logic [7:0][127:0] bank_read_data;

  // Clear progress, one counter of rows written per bank
  logic [4:0]       clear_slot_q;
  logic [7:0][3:0]  clear_count;
  logic [7:0]       clear_pending;
  logic [7:0][2:0]  clear_row;

  for (genvar bank = 0; bank < 8; bank++) begin : g_clear
    assign clear_pending[bank] = !clear_count[bank][3];
    assign clear_row[bank] = clear_count[bank][2:0];
  end

  // Read tracking for the mux
  logic             read_launched;
  logic [2:0]       read_launched_bank;
  logic             mux_valid;
  logic [31:0]      mux_select;

  // Per-bank choice
  logic [7:0] grant_writeback;
  logic [7:0] victim_here;
  logic [7:0] grant_read;
  logic [7:0] grant_page_read;
  logic [7:0] grant_page_write;
  logic [7:0] grant_clear;
  logic [7:0] reserved;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      grant_writeback[bank] = writeback_valid & (writeback_bank == 3'(bank));
      grant_read[bank] = read_valid & (read_bank == 3'(bank));
      victim_here[bank] = victim_valid & (victim_bank == 3'(bank));
      grant_page_read[bank] = page_read_valid & (page_read_bank == 3'(bank)) & !victim_here[bank];

      grant_page_write[bank] = page_write_valid & (page_write_bank == 3'(bank)) & !victim_here[bank];

      // Keep the bank free for a hit at the lookup stage that may read it now
      reserved[bank] = grant_writeback[bank] | (page_read_valid & (page_read_bank == 3'(bank)))
                     | (page_write_valid & (page_write_bank == 3'(bank)))
                     | (lookup_read_possible & (lookup_bank == 3'(bank)));
      grant_clear[bank] = clear_pending[bank] & !reserved[bank];
    end
  end

  assign page_read_grant = |grant_page_read;
  assign page_write_grant = |grant_page_write;
  assign clear_busy = |clear_pending;

  // Bank pin flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      bank_select_writeback <= '0;
      bank_select_page <= '0;
      for (int bank = 0; bank < 8; bank++)
        bank_address[bank] <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        bank_enable[bank] <= grant_writeback[bank] | grant_read[bank] | grant_page_read[bank]
                           | grant_page_write[bank] | grant_clear[bank];
        bank_write[bank] <= grant_writeback[bank] | grant_page_write[bank] | grant_clear[bank];
        bank_select_writeback[bank] <= grant_writeback[bank];
        bank_select_page[bank] <= grant_page_write[bank];
        if (grant_writeback[bank])
          bank_address[bank] <= writeback_address;
        else if (grant_read[bank])
          bank_address[bank] <= read_address;
        else if (grant_page_read[bank])
          bank_address[bank] <= page_read_address;
        else if (grant_page_write[bank])
          bank_address[bank] <= page_write_address;
        else if (grant_clear[bank])
          bank_address[bank] <= {clear_slot_q, clear_row[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid)
      writeback_data_q <= writeback_data;
    if (page_write_grant)
      page_write_data_q <= page_write_data;
  end

  // Clear engine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_slot_q <= '0;
      for (int bank = 0; bank < 8; bank++)
        clear_count[bank] <= 4'd8;
    end else if (clear_start) begin
      clear_slot_q <= clear_slot;
      for (int bank = 0; bank < 8; bank++)
        clear_count[bank] <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (grant_clear[bank])
          clear_count[bank] <= clear_count[bank] + 1'b1;
      end
    end
  end

  // Banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [127:0] write_data;

    assign write_data = ({128{bank_select_writeback[bank]}} & writeback_data_q)
                      | ({128{bank_select_page[bank]}} & page_write_data_q);

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_enable[bank]),
      .we    (bank_write[bank]),
      .addr  (bank_address[bank]),
      .wdata (write_data),
      .rdata (bank_read_data[bank])
    );
  end

  // Read mux, one cycle after the macro access
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_launched <= 1'b0;
      read_launched_bank <= '0;
      mux_valid <= 1'b0;
      mux_select <= '0;
    end else begin
      read_launched <= read_valid | page_read_grant;
      read_launched_bank <= read_valid ? read_bank : page_read_bank;
      mux_valid <= read_launched;
      for (int quarter = 0; quarter < 4; quarter++) begin
        for (int bank = 0; bank < 8; bank++)
          mux_select[8 * quarter + bank] <= (read_launched_bank == 3'(bank));
      end
    end
  end

  // One-hot select, one copy per quarter of the word to keep its fanout low
  logic [127:0] mux_output;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_mux
    logic [7:0][31:0] term;

    for (genvar bank = 0; bank < 8; bank++) begin : g_term
      assign term[bank] = {32{mux_select[8 * quarter + bank]}} & bank_read_data[bank][32 * quarter +: 32];
    end

    assign mux_output[32 * quarter +: 32] = term[0] | term[1] | term[2] | term[3]
                                          | term[4] | term[5] | term[6] | term[7];
  end

  logic mux_clk;

  clock_gate u_mux_gate (
    .clk         (clk),
    .enable      (mux_valid),
    .test_enable (scan_en),
    .gated_clk   (mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    read_data <= mux_output;
  end

endmodule
