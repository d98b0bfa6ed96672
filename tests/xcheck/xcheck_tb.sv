// Four-state reset check of tsdf_top, for Icarus
module xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int SLICE_RESET_DEPTH = 2;
  localparam int WAIT_LIMIT = 1000;
  localparam int EDGE_LIMIT = 20000;
  localparam int REPORT_LIMIT = 20;

  localparam logic [3:0] TYPE_POINT = 4'd1;
  localparam logic [3:0] TYPE_FRAME_START = 4'd2;
  localparam logic [3:0] TYPE_CONFIG = 4'd3;
  localparam logic [3:0] TYPE_FRAME_END = 4'd4;
  localparam logic [1:0] OP_QUERY = 2'd0;
  localparam logic [1:0] STATUS_OK = 2'd0;

  // Point (1000, 200, 300) mm with the reset voxel size lies in block (2, 0, 0): slice 0 by the block parities, and
  // table index 46 from the hash 186.
  localparam logic [1:0] QUERY_SLICE = 2'd0;
  localparam logic [38:0] QUERY_KEY = 39'd2;
  localparam logic [6:0] QUERY_INDEX = 7'd46;
  localparam logic [15:0] FRAME = 16'd1;

  logic         clk;
  logic         rst_n;
  logic         pt_valid;
  logic         pt_ready;
  logic [127:0] pt_data;
  logic         ev_valid;
  logic         ev_ready;
  logic [63:0]  ev_data;
  logic         pg_req_valid;
  logic         pg_req_ready;
  logic [1:0]   pg_req_op;
  logic [1:0]   pg_req_slice;
  logic [4:0]   pg_req_slot;
  logic         pg_wr_valid;
  logic         pg_wr_ready;
  logic [127:0] pg_wr_data;
  logic         pg_wr_last;
  logic         pg_rd_valid;
  logic         pg_rd_ready;
  logic [127:0] pg_rd_data;
  logic         pg_rd_last;
  logic [1:0]   pg_rd_status;
  logic [31:0]  pg_rd_retired;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  tsdf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_data       (pt_data),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data),
    .pg_req_valid  (pg_req_valid),
    .pg_req_ready  (pg_req_ready),
    .pg_req_op     (pg_req_op),
    .pg_req_slice  (pg_req_slice),
    .pg_req_slot   (pg_req_slot),
    .pg_wr_valid   (pg_wr_valid),
    .pg_wr_ready   (pg_wr_ready),
    .pg_wr_data    (pg_wr_data),
    .pg_wr_last    (pg_wr_last),
    .pg_rd_valid   (pg_rd_valid),
    .pg_rd_ready   (pg_rd_ready),
    .pg_rd_data    (pg_rd_data),
    .pg_rd_last    (pg_rd_last),
    .pg_rd_status  (pg_rd_status),
    .pg_rd_retired (pg_rd_retired),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock
  initial begin
    clk = 1'b0;
  end

  always #5 clk = !clk;

  // control outputs at the top and at the slice ports
  logic [5:0] top_control;
  logic [3:0] slice_reset_n;
  logic [3:0][5:0] slice_control;

  assign top_control = {pt_ready, ev_valid, pg_req_ready, pg_wr_ready, pg_rd_valid, pg_rd_last};
  assign slice_reset_n = {dut.u_slice3.rst_n, dut.u_slice2.rst_n, dut.u_slice1.rst_n, dut.u_slice0.rst_n};

  assign slice_control[0] = {dut.u_slice0.pgrd_valid, dut.u_slice0.evt_valid, dut.u_slice0.step_credit,
                             dut.u_slice0.pgreq_credit, dut.u_slice0.pgwr_credit, dut.u_slice0.pgrd_last};
  assign slice_control[1] = {dut.u_slice1.pgrd_valid, dut.u_slice1.evt_valid, dut.u_slice1.step_credit,
                             dut.u_slice1.pgreq_credit, dut.u_slice1.pgwr_credit, dut.u_slice1.pgrd_last};
  assign slice_control[2] = {dut.u_slice2.pgrd_valid, dut.u_slice2.evt_valid, dut.u_slice2.step_credit,
                             dut.u_slice2.pgreq_credit, dut.u_slice2.pgwr_credit, dut.u_slice2.pgrd_last};
  assign slice_control[3] = {dut.u_slice3.pgrd_valid, dut.u_slice3.evt_valid, dut.u_slice3.step_credit,
                             dut.u_slice3.pgreq_credit, dut.u_slice3.pgwr_credit, dut.u_slice3.pgrd_last};

  function automatic string top_name(input int position);
    case (position)
      5: return "pt_ready";
      4: return "ev_valid";
      3: return "pg_req_ready";
      2: return "pg_wr_ready";
      1: return "pg_rd_valid";
      default: return "pg_rd_last";
    endcase
  endfunction

  function automatic string slice_name(input int position);
    case (position)
      5: return "pgrd_valid";
      4: return "evt_valid";
      3: return "step_credit";
      2: return "pgreq_credit";
      1: return "pgwr_credit";
      default: return "pgrd_last";
    endcase
  endfunction

  // run state
  string      phase;
  logic [5:0] slice_bits;
  int         errors;
  int         edge_count;
  int         reset_edge;
  int         release_edge;
  int         slice_reset_edge [4];
  int         first_bad_edge;

  initial begin
    phase = "reset";
    errors = 0;
    edge_count = 0;
    reset_edge = -1;
    release_edge = -1;
    first_bad_edge = -1;
    for (int s = 0; s < 4; s++) begin
      slice_reset_edge[s] = -1;
    end
  end

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("XCHECK ERROR edge %0d (%s): %s", edge_count, phase, message);
    end
    if (first_bad_edge < 0) begin
      first_bad_edge = edge_count;
    end
  endtask

  // unknown samples per signal, the top's six first
  int    unknown_count [30];
  int    unknown_first [30];
  int    unknown_last [30];
  string unknown_name [30];
  string unknown_phase [30];

  initial begin
    for (int signal = 0; signal < 30; signal++) begin
      unknown_count[signal] = 0;
    end
  end

  task automatic note_unknown(input int signal, input string name, input logic value);
    if (unknown_count[signal] == 0) begin
      unknown_first[signal] = edge_count;
      unknown_name[signal] = name;
      unknown_phase[signal] = phase;
      report($sformatf("%s is %b", name, value));
    end
    unknown_count[signal]++;
    unknown_last[signal] = edge_count;
  endtask

  // Every edge samples the outputs as a receiving flop would, before the design updates them. The top's outputs are
  // checked from the edge after rst_n is first sampled low, and a slice's outputs from the edge after its reset has
  // passed the slice's two reset flops.
  always @(posedge clk) begin
    edge_count++;

    if (reset_edge >= 0) begin
      for (int position = 0; position < 6; position++) begin
        if ($isunknown(top_control[position])) begin
          note_unknown(position, $sformatf("tsdf_top.%s", top_name(position)), top_control[position]);
        end
      end
    end

    for (int s = 0; s < 4; s++) begin
      if ((slice_reset_edge[s] >= 0) && (edge_count > slice_reset_edge[s] + SLICE_RESET_DEPTH)) begin
        slice_bits = slice_control[s];
        for (int position = 0; position < 6; position++) begin
          if ($isunknown(slice_bits[position])) begin
            note_unknown(6 + 6 * s + position, $sformatf("u_slice%0d.%s", s, slice_name(position)), slice_bits[position]);
          end
        end
      end
    end

    if ((reset_edge < 0) && (rst_n === 1'b0)) begin
      reset_edge = edge_count;
    end
    if ((reset_edge >= 0) && (release_edge < 0) && (rst_n === 1'b1)) begin
      release_edge = edge_count;
    end
    for (int s = 0; s < 4; s++) begin
      if ((slice_reset_edge[s] < 0) && (slice_reset_n[s] === 1'b0)) begin
        slice_reset_edge[s] = edge_count;
      end
    end

    if (edge_count >= EDGE_LIMIT) begin
      report("edge limit reached");
      finish_run();
    end
  end

  // transfers seen on the output streams
  int           frame_done_count;
  int           fail_count;
  int           response_beats;
  logic [63:0]  done_event;
  logic [127:0] response_data;
  logic [1:0]   response_status;
  logic         response_last;

  initial begin
    frame_done_count = 0;
    fail_count = 0;
    response_beats = 0;
  end

  always @(posedge clk) begin
    if ((ev_valid === 1'b1) && (ev_ready === 1'b1)) begin
      if (ev_data[63:62] == 2'b01) begin
        frame_done_count++;
        done_event = ev_data;
      end else begin
        fail_count++;
      end
    end
    if ((pg_rd_valid === 1'b1) && (pg_rd_ready === 1'b1)) begin
      response_beats++;
      response_data = pg_rd_data;
      response_status = pg_rd_status;
      response_last = pg_rd_last;
    end
  end

  // packets
  function automatic logic [127:0] point_packet(input int x, input int y, input int z);
    point_packet = '0;
    point_packet[127:124] = TYPE_POINT;
    point_packet[19:0] = 20'(x);
    point_packet[39:20] = 20'(y);
    point_packet[59:40] = 20'(z);
  endfunction

  function automatic logic [127:0] frame_start_packet(input logic [15:0] frame);
    frame_start_packet = '0;
    frame_start_packet[127:124] = TYPE_FRAME_START;
    frame_start_packet[75:60] = frame;
  endfunction

  function automatic logic [127:0] config_packet(input int voxel_size, input int band, input int cap);
    config_packet = '0;
    config_packet[127:124] = TYPE_CONFIG;
    config_packet[9:0] = 10'(voxel_size);
    config_packet[24:16] = 9'(band);
    config_packet[37:32] = 6'(cap);
  endfunction

  function automatic logic [127:0] frame_end_packet(input logic [15:0] frame);
    frame_end_packet = '0;
    frame_end_packet[127:124] = TYPE_FRAME_END;
    frame_end_packet[75:60] = frame;
  endfunction

  // One beat on pt_, offered at a falling edge and held until a rising edge samples pt_ready high.
  task automatic send_packet(input logic [127:0] packet);
    int waited;
    pt_valid = 1'b1;
    pt_data = packet;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while ((pt_ready !== 1'b1) && (waited < WAIT_LIMIT));
    if (waited >= WAIT_LIMIT) begin
      report("packet not accepted");
      finish_run();
    end
    @(negedge clk);
    pt_valid = 1'b0;
    pt_data = '0;
  endtask

  task automatic send_query(input logic [1:0] slice, input logic [4:0] slot);
    int waited;
    pg_req_valid = 1'b1;
    pg_req_op = OP_QUERY;
    pg_req_slice = slice;
    pg_req_slot = slot;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while ((pg_req_ready !== 1'b1) && (waited < WAIT_LIMIT));
    if (waited >= WAIT_LIMIT) begin
      report("QUERY not accepted");
      finish_run();
    end
    @(negedge clk);
    pg_req_valid = 1'b0;
    pg_req_op = '0;
    pg_req_slice = '0;
    pg_req_slot = '0;
  endtask

  task automatic wait_edges(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic finish_run();
    for (int s = 0; s < 4; s++) begin
      if (slice_reset_edge[s] < 0) begin
        report($sformatf("reset of u_slice%0d never seen low", s));
      end
    end
    $display("XCHECK reset sampled low at edge %0d, released at edge %0d, slice resets at edges %0d %0d %0d %0d",
             reset_edge, release_edge, slice_reset_edge[0], slice_reset_edge[1], slice_reset_edge[2], slice_reset_edge[3]);
    $display("XCHECK %0d edges checked, %0d FRAME_DONE, %0d FAIL events, %0d response beats",
             edge_count, frame_done_count, fail_count, response_beats);
    for (int signal = 0; signal < 30; signal++) begin
      if (unknown_count[signal] > 0) begin
        $display("XCHECK %s unknown at %0d edges from edge %0d (%s) to edge %0d",
                 unknown_name[signal], unknown_count[signal], unknown_first[signal], unknown_phase[signal], unknown_last[signal]);
      end
    end
    if (errors > 0) begin
      $display("XCHECK %0d errors, the first at edge %0d", errors, first_bad_edge);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish(0);
  endtask

  // stimulus
  initial begin
    int waited;

    rst_n = 1'b0;
    pt_valid = 1'b0;
    pt_data = '0;
    ev_ready = 1'b1;
    pg_req_valid = 1'b0;
    pg_req_op = '0;
    pg_req_slice = '0;
    pg_req_slot = '0;
    pg_wr_valid = 1'b0;
    pg_wr_data = '0;
    pg_wr_last = 1'b0;
    pg_rd_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // reset from time 0, then idle
    wait_edges(RESET_CYCLES);
    rst_n = 1'b1;
    phase = "idle after reset";
    wait (release_edge >= 0);
    while (edge_count < release_edge + IDLE_CYCLES) begin
      @(negedge clk);
    end
    if ((pt_ready !== 1'b1) || (pg_req_ready !== 1'b1) || (pg_wr_ready !== 1'b1)) begin
      report($sformatf("input readies not high %0d cycles after release", IDLE_CYCLES));
    end

    // one short frame
    phase = "stream";
    send_packet(config_packet(50, 384, 63));
    send_packet(frame_start_packet(FRAME));
    send_packet(point_packet(1000, 200, 300));
    send_packet(point_packet(1010, 205, 300));
    send_packet(point_packet(-500, 700, 1200));
    send_packet(point_packet(0, -800, 400));
    send_packet(frame_end_packet(FRAME));

    waited = 0;
    while ((frame_done_count == 0) && (waited < WAIT_LIMIT)) begin
      @(negedge clk);
      waited++;
    end
    if (frame_done_count == 0) begin
      report("no FRAME_DONE");
    end else if (done_event[58:43] != FRAME) begin
      report($sformatf("FRAME_DONE carries frame %0d", done_event[58:43]));
    end

    // QUERY of the first point's block
    send_query(QUERY_SLICE, 5'd0);
    waited = 0;
    while ((response_beats == 0) && (waited < WAIT_LIMIT)) begin
      @(negedge clk);
      waited++;
    end
    if (response_beats == 0) begin
      report("no QUERY response");
    end else if ((response_status != STATUS_OK) || (response_last !== 1'b1) || (response_data[63] !== 1'b1)
                 || (response_data[38:0] != QUERY_KEY) || (response_data[45:39] != QUERY_INDEX)) begin
      report($sformatf("QUERY response status %0d last %b data %h", response_status, response_last, response_data[63:0]));
    end

    phase = "idle after stream";
    wait_edges(50);
    finish_run();
  end

endmodule
