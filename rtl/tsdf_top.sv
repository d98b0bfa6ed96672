// Mesarthim-TSDF fusion engine. Points enter on pt_ and pass the ingress,
// the normalizer and four march lanes, which write one record per point into
// the point ring. Each slice's expander in the step router reads the records
// that hold steps for it and sends those steps over a credit link to the
// slice. The paging hub serves the north paging port, the event merge feeds
// ev_, and every slice link runs flop to flop from this west hub.
module tsdf_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [127:0] pt_data,
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [63:0]  ev_data,
  input  logic         pg_req_valid,
  output logic         pg_req_ready,
  input  logic [1:0]   pg_req_op,
  input  logic [1:0]   pg_req_slice,
  input  logic [4:0]   pg_req_slot,
  input  logic         pg_wr_valid,
  output logic         pg_wr_ready,
  input  logic [127:0] pg_wr_data,
  input  logic         pg_wr_last,
  output logic         pg_rd_valid,
  input  logic         pg_rd_ready,
  output logic [127:0] pg_rd_data,
  output logic         pg_rd_last,
  output logic [1:0]   pg_rd_status,
  output logic [31:0]  pg_rd_retired,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // reset copies, one per unit
  localparam int INGRESS = 0;
  localparam int STAGE = 1;
  localparam int NORMALIZER = 2;
  localparam int LANE = 3;
  localparam int ROUTER = 7;
  localparam int PAGING = 8;
  localparam int EVENTS = 9;
  localparam int UNITS = 10;

  logic             port_rst_n;
  logic [3:0]       slice_rst_n;
  logic [UNITS-1:0] unit_rst_n;
  logic [2:0]       ports_open;

  reset_ctrl #(
    .UNITS (UNITS),
    .OPENS (3)
  ) u_reset_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_rst_n  (port_rst_n),
    .slice_rst_n (slice_rst_n),
    .unit_rst_n  (unit_rst_n),
    .ports_open  (ports_open)
  );

  // point ingress
  logic             frames_full;
  logic             frame_end_accepted;
  logic [3:0][9:0]  passed;
  logic             item_valid;
  logic             item_ready;
  logic [77:0]      item_data;

  ingress u_ingress (
    .clk                (clk),
    .rst_n              (unit_rst_n[INGRESS]),
    .scan_en            (scan_en),
    .port_rst_n         (port_rst_n),
    .ports_open         (ports_open[0]),
    .pt_valid           (pt_valid),
    .pt_ready           (pt_ready),
    .pt_data            (pt_data),
    .frames_full        (frames_full),
    .frame_end_accepted (frame_end_accepted),
    .passed             (passed),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_data          (item_data)
  );

  // rays
  logic [3:0]       ray_load;
  logic             ray_control;
  logic [17:0]      ray_step;
  logic [338:0]     ray_data;

  normalizer u_normalizer (
    .clk         (clk),
    .rst_n       (unit_rst_n[NORMALIZER]),
    .scan_en     (scan_en),
    .in_valid    (item_valid),
    .in_ready    (item_ready),
    .in_data     (item_data),
    .ray_load    (ray_load),
    .ray_control (ray_control),
    .ray_step    (ray_step),
    .ray_data    (ray_data)
  );

  // march lanes
  logic [3:0]        lane_write;
  logic [3:0][127:0] lane_record;
  logic [3:0][3:0]   lane_slices;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    march_lane u_lane (
      .clk           (clk),
      .rst_n         (unit_rst_n[LANE + lane]),
      .scan_en       (scan_en),
      .load          (ray_load[lane]),
      .ray_control   (ray_control),
      .ray_step      (ray_step),
      .ray_data      (ray_data),
      .record_write  (lane_write[lane]),
      .record        (lane_record[lane]),
      .record_slices (lane_slices[lane])
    );
  end

  // point ring
  // An expander holds three records: the one it sends from and two read or waiting.
  localparam int HELD_RECORDS = 3;

  logic [3:0]        record_valid;
  logic [3:0]        record_macro;
  logic [1:0][127:0] read_data;
  logic [3:0]        record_release;

  stage_buffer #(
    .HELD (HELD_RECORDS)
  ) u_stage_buffer (
    .clk            (clk),
    .rst_n          (unit_rst_n[STAGE]),
    .scan_en        (scan_en),
    .lane_write     (lane_write),
    .lane_record    (lane_record),
    .lane_slices    (lane_slices),
    .passed         (passed),
    .record_valid   (record_valid),
    .record_macro   (record_macro),
    .read_data      (read_data),
    .record_release (record_release)
  );

  // slice links
  logic [3:0]        step_valid;
  logic [3:0][59:0]  step_data;
  logic [3:0]        step_credit;
  logic [3:0]        pgreq_valid;
  logic [3:0][6:0]   pgreq_data;
  logic [3:0]        pgreq_credit;
  logic [3:0]        pgwr_valid;
  logic [3:0][127:0] pgwr_data;
  logic [3:0]        pgwr_last;
  logic [3:0]        pgwr_credit;
  logic [3:0]        pgrd_valid;
  logic [3:0][127:0] pgrd_data;
  logic [3:0]        pgrd_last;
  logic [3:0][1:0]   pgrd_status;
  logic [3:0][31:0]  pgrd_retired;
  logic [3:0]        pgrd_credit;
  logic [3:0]        evt_valid;
  logic [3:0][56:0]  evt_data;
  logic [3:0]        evt_credit;

  step_router #(
    .QUEUE (HELD_RECORDS - 1)
  ) u_step_router (
    .clk            (clk),
    .rst_n          (unit_rst_n[ROUTER]),
    .scan_en        (scan_en),
    .record_valid   (record_valid),
    .record_macro   (record_macro),
    .read_data      (read_data),
    .record_release (record_release),
    .step_valid     (step_valid),
    .step_data      (step_data),
    .step_credit    (step_credit)
  );

  // paging and events
  paging_hub u_paging_hub (
    .clk           (clk),
    .rst_n         (unit_rst_n[PAGING]),
    .port_rst_n    (port_rst_n),
    .ports_open    (ports_open[1]),
    .scan_en       (scan_en),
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
    .pgreq_valid   (pgreq_valid),
    .pgreq_data    (pgreq_data),
    .pgreq_credit  (pgreq_credit),
    .pgwr_valid    (pgwr_valid),
    .pgwr_data     (pgwr_data),
    .pgwr_last     (pgwr_last),
    .pgwr_credit   (pgwr_credit),
    .pgrd_valid    (pgrd_valid),
    .pgrd_data     (pgrd_data),
    .pgrd_last     (pgrd_last),
    .pgrd_status   (pgrd_status),
    .pgrd_retired  (pgrd_retired),
    .pgrd_credit   (pgrd_credit)
  );

  event_merge u_event_merge (
    .clk                (clk),
    .rst_n              (unit_rst_n[EVENTS]),
    .port_rst_n         (port_rst_n),
    .ports_open         (ports_open[2]),
    .scan_en            (scan_en),
    .evt_valid          (evt_valid),
    .evt_data           (evt_data),
    .evt_credit         (evt_credit),
    .ev_valid           (ev_valid),
    .ev_ready           (ev_ready),
    .ev_data            (ev_data),
    .frame_end_accepted (frame_end_accepted),
    .frames_full        (frames_full)
  );

  // slices

  tsdf_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .step_valid   (step_valid[0]),
    .step_data    (step_data[0]),
    .step_credit  (step_credit[0]),
    .pgreq_valid  (pgreq_valid[0]),
    .pgreq_data   (pgreq_data[0]),
    .pgreq_credit (pgreq_credit[0]),
    .pgwr_valid   (pgwr_valid[0]),
    .pgwr_data    (pgwr_data[0]),
    .pgwr_last    (pgwr_last[0]),
    .pgwr_credit  (pgwr_credit[0]),
    .pgrd_valid   (pgrd_valid[0]),
    .pgrd_data    (pgrd_data[0]),
    .pgrd_last    (pgrd_last[0]),
    .pgrd_status  (pgrd_status[0]),
    .pgrd_retired (pgrd_retired[0]),
    .pgrd_credit  (pgrd_credit[0]),
    .evt_valid    (evt_valid[0]),
    .evt_data     (evt_data[0]),
    .evt_credit   (evt_credit[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  tsdf_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .step_valid   (step_valid[1]),
    .step_data    (step_data[1]),
    .step_credit  (step_credit[1]),
    .pgreq_valid  (pgreq_valid[1]),
    .pgreq_data   (pgreq_data[1]),
    .pgreq_credit (pgreq_credit[1]),
    .pgwr_valid   (pgwr_valid[1]),
    .pgwr_data    (pgwr_data[1]),
    .pgwr_last    (pgwr_last[1]),
    .pgwr_credit  (pgwr_credit[1]),
    .pgrd_valid   (pgrd_valid[1]),
    .pgrd_data    (pgrd_data[1]),
    .pgrd_last    (pgrd_last[1]),
    .pgrd_status  (pgrd_status[1]),
    .pgrd_retired (pgrd_retired[1]),
    .pgrd_credit  (pgrd_credit[1]),
    .evt_valid    (evt_valid[1]),
    .evt_data     (evt_data[1]),
    .evt_credit   (evt_credit[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  tsdf_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .step_valid   (step_valid[2]),
    .step_data    (step_data[2]),
    .step_credit  (step_credit[2]),
    .pgreq_valid  (pgreq_valid[2]),
    .pgreq_data   (pgreq_data[2]),
    .pgreq_credit (pgreq_credit[2]),
    .pgwr_valid   (pgwr_valid[2]),
    .pgwr_data    (pgwr_data[2]),
    .pgwr_last    (pgwr_last[2]),
    .pgwr_credit  (pgwr_credit[2]),
    .pgrd_valid   (pgrd_valid[2]),
    .pgrd_data    (pgrd_data[2]),
    .pgrd_last    (pgrd_last[2]),
    .pgrd_status  (pgrd_status[2]),
    .pgrd_retired (pgrd_retired[2]),
    .pgrd_credit  (pgrd_credit[2]),
    .evt_valid    (evt_valid[2]),
    .evt_data     (evt_data[2]),
    .evt_credit   (evt_credit[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  tsdf_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .step_valid   (step_valid[3]),
    .step_data    (step_data[3]),
    .step_credit  (step_credit[3]),
    .pgreq_valid  (pgreq_valid[3]),
    .pgreq_data   (pgreq_data[3]),
    .pgreq_credit (pgreq_credit[3]),
    .pgwr_valid   (pgwr_valid[3]),
    .pgwr_data    (pgwr_data[3]),
    .pgwr_last    (pgwr_last[3]),
    .pgwr_credit  (pgwr_credit[3]),
    .pgrd_valid   (pgrd_valid[3]),
    .pgrd_data    (pgrd_data[3]),
    .pgrd_last    (pgrd_last[3]),
    .pgrd_status  (pgrd_status[3]),
    .pgrd_retired (pgrd_retired[3]),
    .pgrd_credit  (pgrd_credit[3]),
    .evt_valid    (evt_valid[3]),
    .evt_data     (evt_data[3]),
    .evt_credit   (evt_credit[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  // The flow stitches the top's own chains 0 to 3 after synthesis.
  assign scan_out[3:0] = 4'b0000;

endmodule
