// Self-checking top-level testbench of tsdf_top, driven by tests/cases/NAME.hex
`timescale 1ns/1ps

module tsdf_tb;

  localparam int MEM_LINES = 1 << 18;
  localparam int MAX_REQUESTS = 4096;
  localparam int MAX_FAILS = 16384;
  localparam int MAX_DONES = 256;
  localparam int RATE_GROUPS = 8;
  localparam int LANDING_GROUPS = 64;
  localparam int ERROR_LIMIT = 20;

  localparam logic [1:0] OP_QUERY = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd2;
  localparam logic [1:0] OP_LOAD = 2'd3;

  // header lines of the case file
  localparam int H_MAGIC = 0;
  localparam int H_PACKETS = 1;
  localparam int H_REQUESTS = 2;
  localparam int H_WRITES = 3;
  localparam int H_CONTROLS = 4;
  localparam int H_ROWS = 5;
  localparam int H_EXPECTS = 6;
  localparam int H_INDICES = 7;
  localparam int H_BEATS = 8;
  localparam int H_BRANCHES = 9;
  localparam int H_EVENTS = 10;
  localparam int H_DONES = 11;
  localparam int H_FLAGS = 12;
  localparam int H_LIMITS = 13;
  localparam int H_UPDATES = 14;
  localparam int H_MODES = 15;
  localparam int H_SEED = 16;
  localparam int H_DONE_COUNT = 17;
  localparam int H_FIRST_BRANCH = 18;
  localparam int H_RESET_BRANCH = 19;
  localparam int H_RATE = 20;
  localparam int H_READ_LIMIT = 21;
  localparam int H_RING = 22;

  // run flags
  localparam int F_WORKLOAD = 0;
  localparam int F_PAGING_FIGURE = 1;
  localparam int F_EXPECT_HOLD = 2;
  localparam int F_ONE_SLICE = 3;
  localparam int F_EXPECT_DROPS = 4;
  localparam int F_EXPECT_RESET = 5;

  // request states
  localparam int R_IDLE = 0;
  localparam int R_PENDING = 1;
  localparam int R_DONE = 2;
  localparam int R_CANCELLED = 3;

  // port modes
  localparam int MODE_ALWAYS = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_BURST = 2;
  localparam int MODE_NEVER = 3;

  localparam int PORT_PT = 0;
  localparam int PORT_REQ = 1;
  localparam int PORT_WR = 2;
  localparam int PORT_EV = 3;
  localparam int PORT_RD = 4;

  // clock
  logic clk = 1'b0;
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      /* verilator lint_off ZERODLY */
      #(period_ns * 0.5);
      /* verilator lint_on ZERODLY */
      clk = ~clk;
    end
  end

  // stall patterns use their own generator, so a run repeats exactly from its seed
  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // design under test
  logic         rst_n = 1'b0;
  logic         pt_valid = 1'b0;
  logic         pt_ready;
  logic [127:0] pt_data = '0;
  logic         ev_valid;
  logic         ev_ready = 1'b0;
  logic [63:0]  ev_data;
  logic         pg_req_valid = 1'b0;
  logic         pg_req_ready;
  logic [1:0]   pg_req_op = '0;
  logic [1:0]   pg_req_slice = '0;
  logic [4:0]   pg_req_slot = '0;
  logic         pg_wr_valid = 1'b0;
  logic         pg_wr_ready;
  logic [127:0] pg_wr_data = '0;
  logic         pg_wr_last = 1'b0;
  logic         pg_rd_valid;
  logic         pg_rd_ready = 1'b0;
  logic [127:0] pg_rd_data;
  logic         pg_rd_last;
  logic [1:0]   pg_rd_status;
  logic [31:0]  pg_rd_retired;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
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

  // case file
  logic [255:0] mem [MEM_LINES];
  string test_name;

  int pkt_base, pkt_count;
  int req_base, req_count;
  int wr_base, wr_count;
  int ctl_base, ctl_count;
  int row_base, row_count;
  int exp_base, exp_count;
  int idx_base, idx_count;
  int beat_base, beat_count;
  int branch_base, branch_count;
  int event_base, event_count;
  int dones_base, dones_count;
  logic [31:0] run_flags;
  longint max_cycles;
  longint stall_limit;
  longint measured_updates;
  int done_expected;
  int branch_after_reset [4];
  int rate_floor;
  int read_limit;
  bit ring_check;
  int ring_marker;
  int ring_fill_low;
  int ring_fill_high;
  int ring_run;

  function automatic int field_base(int line);
    return int'(mem[line][63:32]);
  endfunction

  function automatic int field_count(int line);
    return int'(mem[line][31:0]);
  endfunction

  // progress counters used by gates
  longint cycle = 0;
  int packets_accepted = 0;
  int requests_accepted = 0;
  int responses_resolved = 0;
  int dones_seen = 0;
  int resets_started = 0;

  int errors = 0;
  bit finishing = 0;
  bit verbose = 0;
  bit port_trace = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL %s", test_name);
      $finish;
    end
  endtask

  // gate of a stream item: all counters reached, then a delay
  function automatic bit gate_met(logic [95:0] gate);
    return packets_accepted >= int'(gate[23:0])
        && requests_accepted >= int'(gate[39:24])
        && responses_resolved >= int'(gate[55:40])
        && dones_seen >= int'(gate[71:56])
        && resets_started >= int'(gate[79:72]);
  endfunction

  function automatic longint gate_delay(logic [95:0] gate);
    return longint'(gate[95:80]);
  endfunction

  // port modes
  logic [23:0] port_mode [5];
  bit          port_burst_on [5];
  int          port_burst_left [5];

  function automatic bit mode_permit(int port);
    logic [23:0] mode;
    int kind;
    int percent;
    int max_run;
    mode = port_mode[port];
    kind = int'(mode[23:21]);
    percent = int'(mode[20:13]);
    max_run = int'(mode[12:0]);
    if (max_run < 1) begin
      max_run = 1;
    end
    case (kind)
      MODE_ALWAYS: return 1'b1;
      MODE_RANDOM: return (random32() % 100) < percent;
      MODE_BURST: begin
        if (port_burst_left[port] <= 0) begin
          port_burst_on[port] = (random32() % 100) < percent;
          port_burst_left[port] = 1 + (random32() % max_run);
        end
        port_burst_left[port]--;
        return port_burst_on[port];
      end
      MODE_NEVER: return 1'b0;
      default: return 1'b0;
    endcase
  endfunction

  // reset bookkeeping
  bit     reset_low_seen = 0;
  bit     reset_window = 0;
  longint reset_release_cycle = -1;
  bit     reset_released = 0;
  int     reset_left = 0;
  int     resets_checked = 0;

  // packet driver
  int     pkt_next = 0;
  longint pkt_gate_since = -1;
  bit     pkt_reset_done [int];
  int     frame_ends_accepted = 0;
  longint hold_cycles = 0;

  // request driver
  int     req_next = 0;
  longint req_gate_since = -1;
  int     req_state [MAX_REQUESTS];
  longint req_accept_cycle [MAX_REQUESTS];
  int     pend_queue [$];

  // LOAD data driver
  int     wr_next = 0;
  longint wr_gate_since = -1;
  bit     load_rows_in [MAX_REQUESTS];

  // control stream
  int     ctl_next = 0;
  longint ctl_gate_since = -1;

  // responses; each slice's map follows its own branch of outcomes
  int          branch [4];
  bit          resp_active = 0;
  bit          resp_checked = 0;
  int          resp_request = 0;
  int          resp_expect = -1;
  int          resp_beat = 0;
  logic [31:0] resp_retired = '0;
  bit          resp_valid_seen = 0;
  longint      slice_last_count [4];
  bit          slice_count_known [4];
  int          worst_read_cycles = -1;
  int          measured_reads = 0;
  longint      rate_count [RATE_GROUPS][2];
  longint      rate_cycle [RATE_GROUPS][2];
  bit          rate_seen [RATE_GROUPS][2];
  bit          rate_used [RATE_GROUPS];
  int          landing_hits [LANDING_GROUPS];
  int          landing_seen [LANDING_GROUPS];
  bit          landing_used [LANDING_GROUPS];

  // ring fill: packets accepted from the marker until pt_ready first stays low for ring_run cycles
  bit          ring_measured = 0;
  int          ring_low_cycles = 0;
  int          ring_low_start = 0;

  // events
  logic [63:0] fail_seen [4][MAX_FAILS];
  int          fail_seen_count [4];
  logic [63:0] done_seen_data [MAX_DONES];
  longint      done_seen_cycle [MAX_DONES];
  bit          drops_seen = 0;

  // output hold checks
  bit           ev_hold = 0;
  logic [63:0]  ev_hold_data;
  bit           rd_hold = 0;
  logic [162:0] rd_hold_data;

  // every output port as last printed
  logic [251:0] outputs_shown = '0;

  longint last_progress = 0;
  longint quiet_since = -1;

  function automatic logic [127:0] mask_of(int kind);
    case (kind)
      0: return {128{1'b1}};
      1: return {64'h0, 1'b1, 1'b0, {62{1'b1}}};
      2: return 128'h1f;
      default: return '0;
    endcase
  endfunction

  function automatic int index_at(int slot);
    int line;
    int lane;
    line = idx_base + slot / 8;
    lane = slot % 8;
    return int'(mem[line][lane * 32 +: 32]);
  endfunction

  // expected response for a request, branch and retired count
  function automatic int find_row(int request, int retired_count, output int next_branch);
    int first;
    int rows;
    int slice;
    logic [255:0] row;
    first = int'(mem[req_base + request][63:32]);
    rows = int'(mem[req_base + request][95:64]);
    slice = int'(mem[req_base + request][3:2]);
    next_branch = branch[slice];
    for (int i = 0; i < rows; i++) begin
      row = mem[row_base + first + i];
      if (int'(row[11:0]) == branch[slice]
          && longint'(retired_count) >= longint'(row[55:24])
          && longint'(retired_count) <= longint'(row[87:56])) begin
        next_branch = int'(row[23:12]);
        return int'(row[119:88]);
      end
    end
    return -1;
  endfunction

  function automatic string op_name(logic [1:0] op);
    case (op)
      OP_QUERY: return "QUERY";
      OP_READ: return "READ";
      OP_EVICT: return "EVICT";
      OP_LOAD: return "LOAD";
      default: return "?";
    endcase
  endfunction

  function automatic string request_text(int request);
    logic [255:0] item;
    item = mem[req_base + request];
    return $sformatf("request %0d (%s slice %0d slot %0d)", request, op_name(item[1:0]),
                     item[3:2], item[8:4]);
  endfunction

  // load case file
  initial begin
    string path;
    string folder;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    path = {folder, "/", test_name, ".hex"};
    for (int i = 0; i < MEM_LINES; i++) begin
      mem[i] = '0;
    end
    $readmemh(path, mem);
    if (mem[H_MAGIC][63:0] != 64'h5453_4446_4243_0001) begin
      $display("ERROR: %s is missing or not a case file", path);
      $display("BENCH FAIL %s", test_name);
      $finish;
    end else begin
      load_case();
    end
  end

  task automatic load_case();
    int seed;
    pkt_base = field_base(H_PACKETS);
    pkt_count = field_count(H_PACKETS);
    req_base = field_base(H_REQUESTS);
    req_count = field_count(H_REQUESTS);
    wr_base = field_base(H_WRITES);
    wr_count = field_count(H_WRITES);
    ctl_base = field_base(H_CONTROLS);
    ctl_count = field_count(H_CONTROLS);
    row_base = field_base(H_ROWS);
    row_count = field_count(H_ROWS);
    exp_base = field_base(H_EXPECTS);
    exp_count = field_count(H_EXPECTS);
    idx_base = field_base(H_INDICES);
    idx_count = field_count(H_INDICES);
    beat_base = field_base(H_BEATS);
    beat_count = field_count(H_BEATS);
    branch_base = field_base(H_BRANCHES);
    branch_count = field_count(H_BRANCHES);
    event_base = field_base(H_EVENTS);
    event_count = field_count(H_EVENTS);
    dones_base = field_base(H_DONES);
    dones_count = field_count(H_DONES);
    run_flags = mem[H_FLAGS][31:0];
    max_cycles = longint'(mem[H_LIMITS][31:0]);
    stall_limit = longint'(mem[H_LIMITS][63:32]);
    measured_updates = longint'(mem[H_UPDATES][63:0]);
    done_expected = int'(mem[H_DONE_COUNT][31:0]);
    for (int s = 0; s < 4; s++) begin
      branch[s] = int'(mem[H_FIRST_BRANCH][16 * s +: 16]);
      branch_after_reset[s] = int'(mem[H_RESET_BRANCH][16 * s +: 16]);
    end
    rate_floor = int'(mem[H_RATE][31:0]);
    read_limit = int'(mem[H_READ_LIMIT][31:0]);
    ring_marker = int'(mem[H_RING][31:0]);
    ring_fill_low = int'(mem[H_RING][63:32]);
    ring_fill_high = int'(mem[H_RING][95:64]);
    ring_run = int'(mem[H_RING][127:96]);
    ring_check = ring_run > 0;
    for (int p = 0; p < 5; p++) begin
      port_mode[p] = mem[H_MODES][p * 24 +: 24];
      port_burst_left[p] = 0;
      port_burst_on[p] = 1'b1;
    end
    verbose = $test$plusargs("verbose");
    port_trace = $test$plusargs("port_trace");
    seed = int'(mem[H_SEED][31:0]);
    void'($value$plusargs("seed=%d", seed));
    random_state = {32'h5bd1_e995, seed} ^ 64'h2545_f491_4f6c_dd1d;
    if (req_count > MAX_REQUESTS) begin
      $display("ERROR: %0d requests exceed the bench's %0d", req_count, MAX_REQUESTS);
      $display("BENCH FAIL %s", test_name);
      $finish;
      return;
    end
    for (int j = 0; j < MAX_REQUESTS; j++) begin
      req_state[j] = R_IDLE;
      load_rows_in[j] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      fail_seen_count[s] = 0;
      slice_count_known[s] = 0;
    end
    // each group of one-slice QUERYs measures its own stream
    for (int g = 0; g < RATE_GROUPS; g++) begin
      rate_used[g] = 0;
      rate_seen[g][0] = 0;
      rate_seen[g][1] = 0;
    end
    for (int j = 0; j < req_count; j++) begin
      if (mem[req_base + j][11] || mem[req_base + j][12]) begin
        rate_used[int'(mem[req_base + j][15:13])] = 1;
      end
    end

    // a landing group passes when one of its requests takes effect inside its own range of counts
    for (int g = 0; g < LANDING_GROUPS; g++) begin
      landing_used[g] = 0;
      landing_hits[g] = 0;
      landing_seen[g] = 0;
    end
    for (int j = 0; j < req_count; j++) begin
      if (mem[req_base + j][16]) begin
        landing_used[int'(mem[req_base + j][22:17])] = 1;
      end
    end
    $display("test %s: %0d packets, %0d requests, %0d LOAD beats, %0d response rows, %0d branches",
             test_name, pkt_count, req_count, wr_count, row_count, branch_count);
  endtask

  // flush at reset: requests in flight are cancelled, events start afresh
  task automatic flush_at_reset();
    foreach (pend_queue[i]) begin
      req_state[pend_queue[i]] = R_CANCELLED;
      responses_resolved++;
    end
    pend_queue.delete();

    // LOAD beats taken ahead of their request are lost too, so offer them again
    while (wr_next > 0 && int'(mem[wr_base + wr_next - 1][255:232]) >= req_next) begin
      wr_next--;
    end
    resp_active = 0;
    dones_seen = 0;
    frame_ends_accepted = 0;
    for (int s = 0; s < 4; s++) begin
      fail_seen_count[s] = 0;
      slice_count_known[s] = 0;
    end
    if (resets_started > 0) begin
      for (int s = 0; s < 4; s++) begin
        branch[s] = branch_after_reset[s];
      end
    end
    ev_hold = 0;
    rd_hold = 0;
  endtask

  // response beat
  task automatic take_response_beat();
    logic [255:0] item;
    logic [255:0] expect_line;
    logic [127:0] want;
    logic [127:0] mask;
    int next_branch;
    int beats;
    int status;
    int slice;
    if (pend_queue.size() == 0) begin
      fail($sformatf("response beat with no request outstanding (data %h)", pg_rd_data));
      return;
    end
    if (!resp_active) begin
      resp_active = 1;
      resp_request = pend_queue[0];
      resp_beat = 0;
      resp_retired = pg_rd_retired;
      item = mem[req_base + resp_request];
      resp_checked = !item[9];
      resp_expect = -1;
      slice = int'(item[3:2]);
      if (slice_count_known[slice] && longint'(pg_rd_retired) < slice_last_count[slice]) begin
        fail($sformatf("%s: retired count %0d below the previous response's %0d",
                       request_text(resp_request), pg_rd_retired, slice_last_count[slice]));
      end
      slice_count_known[slice] = 1;
      slice_last_count[slice] = longint'(pg_rd_retired);
      if (item[16]) begin
        int group;
        bit landed;
        group = int'(item[22:17]);
        landed = longint'(pg_rd_retired) >= longint'(item[127:96])
              && longint'(pg_rd_retired) <= longint'(item[255:224]);
        landing_seen[group]++;
        if (landed) begin
          landing_hits[group]++;
        end
        $display("landing group %0d: %s took effect at count %0d, %0s %0d to %0d", group,
                 request_text(resp_request), pg_rd_retired, landed ? "inside" : "outside", item[127:96],
                 item[255:224]);
      end
      if (resp_checked) begin
        resp_expect = find_row(resp_request, int'(pg_rd_retired), next_branch);
        if (resp_expect < 0) begin
          fail($sformatf("%s: retired count %0d is not one at which the request can take effect (branch %0d)",
                         request_text(resp_request), pg_rd_retired, branch[slice]));
        end else begin
          branch[slice] = next_branch;
        end
      end
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        if (item[11 + edge_index]) begin
          rate_seen[int'(item[15:13])][edge_index] = 1;
          rate_count[int'(item[15:13])][edge_index] = longint'(pg_rd_retired);
        end
      end
    end
    if (pg_rd_retired != resp_retired) begin
      fail($sformatf("%s beat %0d: retired count changed from %0d to %0d", request_text(resp_request),
                     resp_beat, resp_retired, pg_rd_retired));
    end
    if (resp_checked && resp_expect >= 0) begin
      expect_line = mem[exp_base + resp_expect];
      status = int'(expect_line[1:0]);
      beats = int'(expect_line[8:2]) + 1;
      mask = mask_of(int'(expect_line[11:9]));
      if (resp_beat < beats) begin
        want = mem[beat_base + index_at(int'(expect_line[63:32]) + resp_beat)][127:0];
        if (int'(pg_rd_status) != status) begin
          fail($sformatf("%s beat %0d at count %0d: status %0d, expected %0d", request_text(resp_request),
                         resp_beat, resp_retired, pg_rd_status, status));
        end
        if ((pg_rd_data & mask) != (want & mask)) begin
          fail($sformatf("%s beat %0d at count %0d: data %h, expected %h", request_text(resp_request),
                         resp_beat, resp_retired, pg_rd_data & mask, want & mask));
        end
        if (pg_rd_last != (resp_beat == beats - 1)) begin
          fail($sformatf("%s beat %0d at count %0d: last %0d, expected a response of %0d beats",
                         request_text(resp_request), resp_beat, resp_retired, pg_rd_last, beats));
        end
      end else begin
        fail($sformatf("%s: beat %0d beyond the expected %0d", request_text(resp_request), resp_beat, beats));
      end
    end
    resp_beat++;

    // a LOAD answers only after its last row has been taken
    if (pg_rd_last && mem[req_base + resp_request][1:0] == OP_LOAD && !load_rows_in[resp_request]) begin
      fail($sformatf("%s: status beat before the last LOAD row was accepted", request_text(resp_request)));
    end
    if (pg_rd_last) begin
      if (verbose) begin
        $display("cycle %0d: %s answered, %0d beats, status %0d, count %0d", cycle, request_text(resp_request),
                 resp_beat, pg_rd_status, resp_retired);
      end
      req_state[resp_request] = R_DONE;
      void'(pend_queue.pop_front());
      responses_resolved++;
      resp_active = 0;
      resp_valid_seen = 0;
    end
  endtask

  // event beat
  task automatic take_event();
    int kind;
    int slice;
    int frame;
    kind = int'(ev_data[63:62]);
    frame = int'(ev_data[58:43]);
    if (kind == 0) begin
      slice = int'(ev_data[61:60]);
      for (int k = 0; k < dones_seen; k++) begin
        if (int'(done_seen_data[k][58:43]) == frame) begin
          fail($sformatf("FAIL event %h of frame %0d after that frame's FRAME_DONE", ev_data, frame));
        end
      end
      if (fail_seen_count[slice] < MAX_FAILS) begin
        fail_seen[slice][fail_seen_count[slice]] = ev_data;
        fail_seen_count[slice]++;
      end else begin
        fail("too many FAIL events for the bench's record");
      end
    end else if (kind == 1) begin
      if (dones_seen < MAX_DONES) begin
        done_seen_data[dones_seen] = ev_data;
        done_seen_cycle[dones_seen] = cycle;
      end
      if (ev_data[15:0] != 0) begin
        drops_seen = 1;
      end
      dones_seen++;
      if (dones_seen > done_expected) begin
        fail($sformatf("FRAME_DONE %h beyond the %0d expected", ev_data, done_expected));
      end
    end else begin
      fail($sformatf("event %h of unknown type %0d", ev_data, kind));
    end
  endtask

  // compare the recorded events with each slice's expected list
  task automatic check_events();
    int exp_per_frame [int];
    int seen_per_frame [int];
    logic [63:0] fail_mask;
    fail_mask = {21'h1fffff, 4'h0, 39'h7f_ffff_ffff};

    // per slice the seen FAIL events are the expected ones in order, less any dropped
    for (int s = 0; s < 4; s++) begin
      logic [255:0] branch_line;
      int first;
      int count;
      int pointer;
      branch_line = mem[branch_base + branch[s]];
      first = int'(branch_line[31:0]);
      count = int'(branch_line[63:32]);
      for (int e = 0; e < count; e++) begin
        exp_per_frame[int'(mem[event_base + first + e][58:43])]++;
      end
      pointer = 0;
      for (int k = 0; k < fail_seen_count[s]; k++) begin
        logic [63:0] seen;
        bit matched;
        seen = fail_seen[s][k];
        matched = 0;
        while (!matched && pointer < count) begin
          logic [63:0] want;
          want = mem[event_base + first + pointer][63:0];
          pointer++;
          if ((want & fail_mask) == (seen & fail_mask)) begin
            matched = 1;
          end
        end
        if (!matched) begin
          fail($sformatf("slice %0d FAIL event %0d (%h) is not among the expected ones in order", s, k, seen));
          break;
        end
        seen_per_frame[int'(seen[58:43])]++;
      end
      $display("slice %0d: %0d FAIL events seen, %0d expected without drops", s, fail_seen_count[s], count);
    end

    // completions in order, each with the dropped count
    if (dones_seen != dones_count) begin
      fail($sformatf("%0d FRAME_DONE events, expected %0d", dones_seen, dones_count));
    end
    for (int k = 0; k < dones_seen && k < dones_count && k < MAX_DONES; k++) begin
      logic [63:0] want;
      int frame;
      int missing;
      want = mem[dones_base + k][63:0];
      frame = int'(want[58:43]);
      missing = 0;
      if (exp_per_frame.exists(frame)) begin
        missing = exp_per_frame[frame];
      end
      if (seen_per_frame.exists(frame)) begin
        missing = missing - seen_per_frame[frame];
      end
      if (missing > 65535) begin
        missing = 65535;
      end
      if (done_seen_data[k][63:62] != 2'd1 || int'(done_seen_data[k][58:43]) != frame) begin
        fail($sformatf("FRAME_DONE %0d is %h, expected frame %0d", k, done_seen_data[k], frame));
      end else if (int'(done_seen_data[k][15:0]) != missing) begin
        fail($sformatf("FRAME_DONE of frame %0d counts %0d dropped failures, %0d were not reported",
                       frame, done_seen_data[k][15:0], missing));
      end
    end
  endtask

  // final report
  task automatic finish_run();
    longint span;
    finishing = 1;
    check_events();
    if (run_flags[F_WORKLOAD]) begin
      if (dones_seen >= 2) begin
        span = done_seen_cycle[dones_seen - 1] - done_seen_cycle[0];
        $display("workload: %0d updates in %0d cycles from the first FRAME_DONE to the last", measured_updates, span);
        $display("FIGURE frame1_done_ns %0d", longint'(real'(done_seen_cycle[0]) * period_ns));
        $display("FIGURE last_done_ns %0d", longint'(real'(done_seen_cycle[dones_seen - 1]) * period_ns));
        $display("FIGURE updates_per_kcycle %0d", (measured_updates * 1000) / (span > 0 ? span : 1));
      end else begin
        fail("workload: fewer than two FRAME_DONE events to measure between");
      end
    end
    if (run_flags[F_PAGING_FIGURE]) begin
      if (measured_reads >= 4) begin
        $display("FIGURE paging_read_cycles %0d", worst_read_cycles);
      end else begin
        fail($sformatf("paging latency: %0d READ responses measured, expected at least 4", measured_reads));
      end
    end
    if (run_flags[F_ONE_SLICE]) begin
      for (int g = 0; g < RATE_GROUPS; g++) begin
        if (!rate_used[g]) begin
          continue;
        end
        if (rate_seen[g][0] && rate_seen[g][1] && rate_cycle[g][1] > rate_cycle[g][0]) begin
          longint rate;
          rate = ((rate_count[g][1] - rate_count[g][0]) * 1000) / (rate_cycle[g][1] - rate_cycle[g][0]);
          $display("one-slice stream %0d: %0d steps in %0d cycles, %0d steps per 1000 cycles", g,
                   rate_count[g][1] - rate_count[g][0], rate_cycle[g][1] - rate_cycle[g][0], rate);
          if (rate < longint'(rate_floor)) begin
            fail($sformatf("one-slice stream %0d retires %0d steps per 1000 cycles, below %0d", g, rate,
                           rate_floor));
          end
        end else begin
          fail($sformatf("one-slice stream %0d: the two QUERY responses were not seen", g));
        end
      end
    end
    if (run_flags[F_EXPECT_HOLD] && hold_cycles == 0) begin
      fail("no FRAME_END was held back with four frames outstanding");
    end
    if (run_flags[F_EXPECT_HOLD]) begin
      $display("FRAME_END held back for %0d cycles with four frames outstanding", hold_cycles);
    end
    if (run_flags[F_EXPECT_DROPS] && !drops_seen) begin
      fail("no FRAME_DONE reported dropped failures");
    end
    if (run_flags[F_EXPECT_RESET] && resets_checked == 0) begin
      fail("the reset in mid-traffic was not exercised");
    end
    for (int g = 0; g < LANDING_GROUPS; g++) begin
      if (landing_used[g] && landing_hits[g] == 0) begin
        fail($sformatf("landing group %0d: none of its %0d answered requests took effect where its sequence needs",
                       g, landing_seen[g]));
      end
    end
    if (ring_check && !ring_measured) begin
      fail($sformatf("pt_ready never stayed low for %0d cycles after packet %0d, so the ring did not fill", ring_run,
                     ring_marker));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  function automatic string status_text();
    return $sformatf("packets %0d/%0d, requests %0d/%0d, responses %0d, LOAD beats %0d/%0d, FRAME_DONE %0d/%0d",
                     packets_accepted, pkt_count, requests_accepted, req_count, responses_resolved,
                     wr_next, wr_count, dones_seen, done_expected);
  endfunction

  // scan ports outside shift
  // scan_in has no function while scan_en is low, so every run drives it
  // with noise from a generator of its own, which leaves the stall patterns
  // alone. The top's own chains end in scan_out[3:0], which must stay low.
  logic [31:0] scan_noise = 32'h1d87_2b41;

  always @(posedge clk) begin
    scan_noise <= {scan_noise[30:0], scan_noise[31] ^ scan_noise[21] ^ scan_noise[1] ^ scan_noise[0]};
    scan_in <= scan_noise[19:0];
    if (!scan_en && scan_out[3:0] !== 4'b0000) begin
      fail($sformatf("scan_out[3:0] is %b with scan_en low", scan_out[3:0]));
    end
  end

  // main loop: every check and every driver decision at the rising edge
  always @(posedge clk) begin
    bit reset_sampled_low;
    bit pt_fire;
    bit req_fire;
    bit wr_fire;
    bit ev_fire;
    bit rd_fire;
    logic [255:0] item;

    cycle++;
    reset_sampled_low = !rst_n;
    pt_fire = pt_valid && pt_ready && !reset_sampled_low;
    req_fire = pg_req_valid && pg_req_ready && !reset_sampled_low;
    wr_fire = pg_wr_valid && pg_wr_ready && !reset_sampled_low;
    ev_fire = ev_valid && ev_ready && !reset_sampled_low;
    rd_fire = pg_rd_valid && pg_rd_ready && !reset_sampled_low;

    // reset sequence
    if (reset_window && !reset_sampled_low) begin
      if (ev_valid || pg_rd_valid) begin
        fail($sformatf("ev_valid %0d pg_rd_valid %0d while the design is in reset", ev_valid, pg_rd_valid));
      end
      if (pt_ready || pg_req_ready || pg_wr_ready) begin
        if (!(pt_ready && pg_req_ready && pg_wr_ready)) begin
          fail($sformatf("input readies rise apart after reset: pt %0d pg_req %0d pg_wr %0d", pt_ready,
                         pg_req_ready, pg_wr_ready));
        end
        if (reset_released) begin
          $display("ports open %0d cycles after reset release", cycle - 1 - reset_release_cycle);
          if (cycle - 1 - reset_release_cycle > 200) begin
            fail($sformatf("ports open %0d cycles after reset release, limit 200", cycle - 1 - reset_release_cycle));
          end
        end
        if (resets_started > 0) begin
          if (!(pt_valid && pg_req_valid)) begin
            fail("bench: the ports did not have a beat waiting when they opened after the mid-traffic reset");
          end
          resets_checked++;
        end
        reset_window = 0;
      end
    end
    if (reset_window && reset_sampled_low && (pt_ready || pg_req_ready || pg_wr_ready || ev_valid || pg_rd_valid)
        && reset_low_seen) begin
      fail("a port is open while rst_n is low");
    end
    if (reset_sampled_low) begin
      if (!reset_low_seen) begin
        flush_at_reset();
      end
      reset_low_seen = 1;
      reset_window = 1;
      reset_released = 0;
    end else if (reset_low_seen) begin
      reset_low_seen = 0;
      reset_released = 1;
      reset_release_cycle = cycle;
    end

    // output holds
    if (!reset_sampled_low) begin
      if (ev_hold && (!ev_valid || ev_data != ev_hold_data)) begin
        fail($sformatf("ev_valid or ev_data changed before the event was taken (%h to %h)", ev_hold_data, ev_data));
      end
      if (rd_hold && (!pg_rd_valid || {pg_rd_data, pg_rd_last, pg_rd_status, pg_rd_retired} != rd_hold_data)) begin
        fail("pg_rd_ beat changed before it was taken");
      end
    end
    ev_hold = ev_valid && !ev_ready && !reset_sampled_low && !reset_window;
    ev_hold_data = ev_data;
    rd_hold = pg_rd_valid && !pg_rd_ready && !reset_sampled_low && !reset_window;
    rd_hold_data = {pg_rd_data, pg_rd_last, pg_rd_status, pg_rd_retired};

    // output trace, one line whenever an output port changes
    if (port_trace && {pt_ready, pg_req_ready, pg_wr_ready, ev_valid, ev_data, pg_rd_valid, pg_rd_last, pg_rd_status,
                       pg_rd_retired, pg_rd_data, scan_out} != outputs_shown) begin
      outputs_shown = {pt_ready, pg_req_ready, pg_wr_ready, ev_valid, ev_data, pg_rd_valid, pg_rd_last, pg_rd_status,
                       pg_rd_retired, pg_rd_data, scan_out};
      $write("cycle %0d: outputs pt_ready %0d pg_req_ready %0d pg_wr_ready %0d ev %0d %h", cycle, pt_ready,
             pg_req_ready, pg_wr_ready, ev_valid, ev_data);
      $display(" pg_rd %0d %0d %0d %0d %h scan_out %h", pg_rd_valid, pg_rd_last, pg_rd_status, pg_rd_retired,
               pg_rd_data, scan_out);
    end

    // first valid cycle of a measured response
    if (pg_rd_valid && !reset_sampled_low && !resp_active && !resp_valid_seen && pend_queue.size() > 0) begin
      int head;
      head = pend_queue[0];
      resp_valid_seen = 1;
      item = mem[req_base + head];
      if (item[10]) begin
        int latency;
        latency = int'(cycle - req_accept_cycle[head]);
        $display("READ slice %0d: first row %0d cycles after the request was accepted", item[3:2], latency);
        measured_reads++;
        if (latency > worst_read_cycles) begin
          worst_read_cycles = latency;
        end
        if (read_limit > 0 && latency > read_limit) begin
          fail($sformatf("READ slice %0d: first row %0d cycles after the request was accepted, limit %0d",
                         item[3:2], latency, read_limit));
        end
      end
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        if (item[11 + edge_index]) begin
          rate_cycle[int'(item[15:13])][edge_index] = cycle;
        end
      end
    end

    // responses and events
    if (rd_fire) begin
      take_response_beat();
    end
    if (ev_fire) begin
      if (verbose) begin
        $display("cycle %0d: event %h", cycle, ev_data);
      end
      take_event();
    end

    // accepted beats
    if (pt_fire) begin
      packets_accepted++;
      if (pt_data[127:124] == 4'd4) begin
        if (frame_ends_accepted - dones_seen + (ev_fire && ev_data[63:62] == 2'd1 ? 1 : 0) >= 4) begin
          fail("FRAME_END accepted while four frames were outstanding");
        end
        frame_ends_accepted++;
      end
      pkt_next++;
      pkt_gate_since = -1;
    end
    if (pt_valid && !pt_ready && !reset_sampled_low && !reset_window && pt_data[127:124] == 4'd4
        && frame_ends_accepted - dones_seen >= 4) begin
      hold_cycles++;
    end

    // ring fill, measured at the start of the first long refusal after the marker
    if (ring_check && !ring_measured && !reset_sampled_low && !reset_window && packets_accepted >= ring_marker) begin
      if (pt_valid && !pt_ready) begin
        if (ring_low_cycles == 0) begin
          ring_low_start = packets_accepted;
        end
        ring_low_cycles++;
        if (ring_low_cycles >= ring_run) begin
          ring_measured = 1;
          $display("ring: pt_ready low for %0d cycles after %0d packets from packet %0d", ring_run,
                   ring_low_start - ring_marker, ring_marker);
          if (ring_low_start - ring_marker < ring_fill_low || ring_low_start - ring_marker > ring_fill_high) begin
            fail($sformatf("ring: pt_ready fell for good after %0d packets from packet %0d, expected %0d to %0d",
                           ring_low_start - ring_marker, ring_marker, ring_fill_low, ring_fill_high));
          end
        end
      end else begin
        ring_low_cycles = 0;
      end
    end
    if (req_fire) begin
      if (verbose) begin
        $display("cycle %0d: %s accepted", cycle, request_text(req_next));
      end
      req_state[req_next] = R_PENDING;
      req_accept_cycle[req_next] = cycle;
      pend_queue.push_back(req_next);
      requests_accepted++;
      req_next++;
      req_gate_since = -1;
    end
    if (wr_fire) begin
      if (verbose && (pg_wr_last || wr_next == 0
                      || mem[wr_base + wr_next - 1][255:232] != mem[wr_base + wr_next][255:232])) begin
        $display("cycle %0d: %s of request %0d accepted", cycle, pg_wr_last ? "last LOAD row" : "LOAD key beat",
                 mem[wr_base + wr_next][255:232]);
      end
      if (pg_wr_last) begin
        load_rows_in[int'(mem[wr_base + wr_next][255:232])] = 1;
      end
      wr_next++;
      wr_gate_since = -1;
    end
    if (pt_fire || req_fire || wr_fire || ev_fire || rd_fire) begin
      last_progress = cycle;
    end

    // control stream
    while (ctl_next < ctl_count) begin
      item = mem[ctl_base + ctl_next];
      if (!gate_met(item[223:128])) begin
        break;
      end
      if (ctl_gate_since < 0) begin
        ctl_gate_since = cycle;
      end
      if (cycle - ctl_gate_since < gate_delay(item[223:128])) begin
        break;
      end
      for (int p = 0; p < 5; p++) begin
        if (item[120 + p]) begin
          port_mode[p] = item[p * 24 +: 24];
          port_burst_left[p] = 0;
        end
      end
      ctl_next++;
      ctl_gate_since = -1;
    end

    // power-on reset, then any pulse in progress
    if (cycle == 4 && resets_started == 0) begin
      rst_n <= 1'b1;
    end
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
      end
    end

    // packet driver
    if (!pt_valid || pt_fire) begin
      bit offer;
      offer = 0;
      if (pkt_next < pkt_count) begin
        item = mem[pkt_base + pkt_next];
        if (gate_met(item[223:128])) begin
          if (pkt_gate_since < 0) begin
            pkt_gate_since = cycle;
          end
          if (cycle - pkt_gate_since >= gate_delay(item[223:128])) begin
            if (item[224] && !pkt_reset_done.exists(pkt_next)) begin
              pkt_reset_done[pkt_next] = 1;
              resets_started++;
              reset_left = int'(item[247:232]);
              rst_n <= 1'b0;
              offer = 1;
              $display("reset pulse of %0d cycles at cycle %0d, packet %0d waiting", reset_left, cycle, pkt_next);
            end else begin
              offer = mode_permit(PORT_PT);
            end
          end
        end
      end
      pt_valid <= offer;
      if (offer) begin
        pt_data <= item[127:0];
      end
    end

    // request driver
    if (!pg_req_valid || req_fire) begin
      bit offer;
      offer = 0;
      if (req_next < req_count) begin
        item = mem[req_base + req_next];
        if (gate_met(item[223:128])) begin
          if (req_gate_since < 0) begin
            req_gate_since = cycle;
          end
          if (cycle - req_gate_since >= gate_delay(item[223:128])) begin
            offer = mode_permit(PORT_REQ);
          end
        end
      end
      pg_req_valid <= offer;
      if (offer) begin
        pg_req_op <= item[1:0];
        pg_req_slice <= item[3:2];
        pg_req_slot <= item[8:4];
      end
    end

    // LOAD data driver: beats of a LOAD go once its request is offered, and are skipped when reset cancelled it
    if (pg_wr_valid && !wr_fire && reset_sampled_low) begin
      item = mem[wr_base + wr_next];
      if (req_state[int'(item[255:232])] == R_CANCELLED) begin
        pg_wr_valid <= 1'b0;
      end
    end
    if (!pg_wr_valid || wr_fire) begin
      bit offer;
      offer = 0;
      while (wr_next < wr_count && req_state[int'(mem[wr_base + wr_next][255:232])] == R_CANCELLED) begin
        wr_next++;
      end
      if (wr_next < wr_count) begin
        int owner;
        item = mem[wr_base + wr_next];
        owner = int'(item[255:232]);
        if ((owner < req_next || (owner == req_next && pg_req_valid)) && gate_met(item[223:128])) begin
          if (wr_gate_since < 0) begin
            wr_gate_since = cycle;
          end
          if (cycle - wr_gate_since >= gate_delay(item[223:128])) begin
            offer = mode_permit(PORT_WR);
          end
        end
      end
      pg_wr_valid <= offer;
      if (offer) begin
        pg_wr_data <= item[127:0];
        pg_wr_last <= item[225];
      end
    end

    // receivers
    ev_ready <= mode_permit(PORT_EV);
    pg_rd_ready <= mode_permit(PORT_RD);

    // end of run
    if (!finishing) begin
      bit streams_done;
      streams_done = pkt_next >= pkt_count && req_next >= req_count && wr_next >= wr_count
                  && pend_queue.size() == 0 && dones_seen >= done_expected && reset_left == 0 && !reset_window;
      if (streams_done) begin
        if (quiet_since < 0) begin
          quiet_since = cycle;
        end
        if (cycle - quiet_since >= 300) begin
          finish_run();
        end
      end else begin
        quiet_since = -1;
      end
      if (cycle >= max_cycles) begin
        fail($sformatf("watchdog: %0d cycles; %s", cycle, status_text()));
        finish_run();
      end
      if (cycle - last_progress > stall_limit) begin
        fail($sformatf("watchdog: no transfer on any port for %0d cycles; %s", stall_limit, status_text()));
        finish_run();
      end
    end
  end

endmodule
