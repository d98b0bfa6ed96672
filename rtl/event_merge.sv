// Event merge for the four slice event links. Each cycle the oldest event of
// one slice is taken in round-robin order: a FAIL goes out on ev_ with the
// slice number, and a FENCE marker marks its frame as passed by that slice and
// adds the slice's dropped count. A frame's FRAME_DONE is queued once all four
// markers of the frame are in, so it follows every FAIL that the slices sent
// before them. Up to four frames are tracked, and frames_full holds the
// ingress off a fifth FRAME_END.
module event_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             ports_open,
  input  logic             scan_en,

  input  logic [3:0]       evt_valid,
  input  logic [3:0][56:0] evt_data,
  output logic [3:0]       evt_credit,

  output logic             ev_valid,
  input  logic             ev_ready,
  output logic [63:0]      ev_data,

  input  logic             frame_end_accepted,
  output logic             frames_full
);

  localparam int EVENT_CREDITS = 2;
  localparam int FRAMES = 4;

  // receive buffers
  logic [3:0]       head_valid;
  logic [3:0][56:0] head_data;
  logic [3:0]       head_pop;
  logic [3:0]       head_fence;

  for (genvar s = 0; s < 4; s++) begin : g_receive
    link_buffer #(
      .WIDTH (57),
      .DEPTH (EVENT_CREDITS)
    ) u_event_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .link_valid  (evt_valid[s]),
      .link_data   (evt_data[s]),
      .link_credit (evt_credit[s]),
      .head_valid  (head_valid[s]),
      .head_data   (head_data[s]),
      .head_pop    (head_pop[s])
    );

    assign head_fence[s] = head_data[s][56];
  end

  // frame table
  logic [FRAMES-1:0][3:0]  passed_q;
  logic [FRAMES-1:0][15:0] dropped_q;
  logic [FRAMES-1:0][15:0] frame_q;
  logic [1:0]              oldest_q;
  logic [3:0][1:0]         sequence_q;
  logic                    done_ready;
  logic                    done_send;
  logic                    out_ready;
  logic                    picked_valid_q;
  logic                    pick_room;

  assign pick_room = !picked_valid_q | out_ready;
  assign done_ready = (passed_q[oldest_q] == 4'hF);
  assign done_send = done_ready & pick_room;

  // round-robin pick, FRAME_DONE first
  logic [3:0] eligible;
  logic [3:0] grant;
  logic [1:0] grant_slice;
  logic       granted;
  logic [1:0] turn_q;
  logic       fail_room;

  assign fail_room = pick_room & !done_ready;

  for (genvar s = 0; s < 4; s++) begin : g_eligible
    assign eligible[s] = head_valid[s] & (head_fence[s] | fail_room);
  end

  always_comb begin
    grant = '0;
    grant_slice = turn_q;
    granted = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!granted && eligible[2'(turn_q + 2'(i))]) begin
        grant[2'(turn_q + 2'(i))] = 1'b1;
        grant_slice = 2'(turn_q + 2'(i));
        granted = 1'b1;
      end
    end
  end

  assign head_pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else if (granted) begin
      turn_q <= grant_slice + 2'd1;
    end
  end

  // FENCE marker, applied to the frame table a cycle later
  logic        marker_valid_q;
  logic [1:0]  marker_frame_index_q;
  logic [1:0]  marker_slice_q;
  logic [15:0] marker_dropped_q;
  logic [15:0] marker_frame_q;
  logic        marker_take;
  logic [56:0] granted_event;

  always_comb begin
    granted_event = '0;
    for (int i = 0; i < 4; i++) begin
      granted_event = granted_event | (head_data[i] & {57{grant[i]}});
    end
  end

  assign marker_take = granted & granted_event[56];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_valid_q <= 1'b0;
    end else begin
      marker_valid_q <= marker_take;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_take) begin
      marker_frame_index_q <= sequence_q[grant_slice];
      marker_slice_q <= grant_slice;
      marker_dropped_q <= granted_event[15:0];
      marker_frame_q <= granted_event[54:39];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_sequence
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sequence_q[s] <= '0;
      end else if (marker_take & (grant_slice == 2'(s))) begin
        sequence_q[s] <= sequence_q[s] + 2'd1;
      end
    end
  end

  // dropped count, saturating
  logic [16:0] dropped_sum;
  logic [15:0] dropped_total;

  assign dropped_sum = {1'b0, dropped_q[marker_frame_index_q]} + {1'b0, marker_dropped_q};
  assign dropped_total = dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];

  for (genvar f = 0; f < FRAMES; f++) begin : g_frame
    logic marker_here;
    logic done_here;

    assign marker_here = marker_valid_q & (marker_frame_index_q == 2'(f));
    assign done_here = done_send & (oldest_q == 2'(f));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        passed_q[f] <= '0;
        dropped_q[f] <= '0;
      end else if (done_here) begin
        passed_q[f] <= '0;
        dropped_q[f] <= '0;
      end else if (marker_here) begin
        passed_q[f] <= passed_q[f] | (4'b0001 << marker_slice_q);
        dropped_q[f] <= dropped_total;
      end
    end

    always_ff @(posedge clk) begin
      if (marker_here) begin
        frame_q[f] <= marker_frame_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_q <= '0;
    end else if (done_send) begin
      oldest_q <= oldest_q + 2'd1;
    end
  end

  // event formats, registered before the port stage
  logic [63:0] fail_event;
  logic [63:0] done_event;
  logic        fail_take;
  logic        pick;
  logic        pick_clk;
  logic [63:0] picked_event_q;

  assign fail_event = {2'b00, grant_slice, granted_event[55], granted_event[54:39], 4'b0000, granted_event[38:0]};
  assign done_event = {2'b01, 3'b000, frame_q[oldest_q], 27'd0, dropped_q[oldest_q]};
  assign fail_take = granted & !granted_event[56];
  assign pick = done_send | fail_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid_q <= 1'b0;
    end else begin
      picked_valid_q <= pick | (picked_valid_q & !out_ready);
    end
  end

  clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    picked_event_q <= done_ready ? done_event : fail_event;
  end

  skid_buffer #(
    .WIDTH (64)
  ) u_event_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .ports_open  (ports_open),
    .test_enable (scan_en),
    .in_valid    (picked_valid_q),
    .in_ready    (out_ready),
    .in_data     (picked_event_q),
    .out_valid   (ev_valid),
    .out_ready   (ev_ready),
    .out_data    (ev_data)
  );

  // frames outstanding, from FRAME_END acceptance to FRAME_DONE leaving ev_
  logic       done_left_q;
  logic [2:0] outstanding_q;
  logic [2:0] outstanding_next;
  logic       frames_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_left_q <= 1'b0;
    end else begin
      done_left_q <= ev_valid & ev_ready & (ev_data[63:62] == 2'b01);
    end
  end

  assign outstanding_next = outstanding_q + 3'(frame_end_accepted) - 3'(done_left_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      frames_full_q <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;
      frames_full_q <= (outstanding_next >= 3'(FRAMES));
    end
  end

  assign frames_full = frames_full_q;

endmodule
