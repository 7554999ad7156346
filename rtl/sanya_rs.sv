// Distributed micro-op scheduler: steering, scoreboard, tag spine, ring controller and eight tiles.
module sanya_rs
  import sanya_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                        clk,
  input  logic                        rst_n,              // asynchronous, active low
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,         // asynchronous, active low

  // SCAN
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // DISPATCH
  input  logic [LANES-1:0]            dispatch_valid,
  input  logic [LANES*TYPE_W-1:0]     dispatch_type,
  input  logic [LANES-1:0]            dispatch_src1_valid,
  input  logic [LANES*TAG_W-1:0]      dispatch_src1_tag,
  input  logic [LANES-1:0]            dispatch_src2_valid,
  input  logic [LANES*TAG_W-1:0]      dispatch_src2_tag,
  input  logic [LANES-1:0]            dispatch_flags_valid,
  input  logic [LANES*TAG_W-1:0]      dispatch_flags_tag,
  input  logic [LANES-1:0]            dispatch_dst_valid,
  input  logic [LANES*TAG_W-1:0]      dispatch_dst_tag,
  input  logic [LANES*ROB_W-1:0]      dispatch_rob,
  input  logic [LANES*OPCODE_W-1:0]   dispatch_opcode,
  input  logic [LANES*LATENCY_W-1:0]  dispatch_latency,
  output logic [TILES-1:0]            credit_tile,

  // ISSUE
  output logic [TILES-1:0]            issue_valid,
  output logic [TILES*OPCODE_W-1:0]   issue_opcode,
  output logic [TILES*ROB_W-1:0]      issue_rob,
  output logic [TILES-1:0]            issue_dst_valid,
  output logic [TILES*TAG_W-1:0]      issue_dst_tag,
  output logic [TILES-1:0]            issue_src1_valid,
  output logic [TILES*TAG_W-1:0]      issue_src1_tag,
  output logic [TILES-1:0]            issue_src2_valid,
  output logic [TILES*TAG_W-1:0]      issue_src2_tag,
  output logic [TILES-1:0]            issue_flags_valid,
  output logic [TILES*TAG_W-1:0]      issue_flags_tag,

  // TAG BUSES
  input  logic [LOAD_BUSES-1:0]       tag_in_valid,
  input  logic [LOAD_BUSES*TAG_W-1:0] tag_in_value,
  output logic [TILES-1:0]            tag_out_valid,
  output logic [TILES*TAG_W-1:0]      tag_out_value,

  // RING
  input  logic                        ring_in_valid,
  input  logic                        ring_in_done,
  input  logic                        ring_in_write,
  input  logic [HOP_W-1:0]            ring_in_hop,
  input  logic [RING_ADDR_W-1:0]      ring_in_addr,
  input  logic [RING_DATA_W-1:0]      ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_done,
  output logic                        ring_out_write,
  output logic [HOP_W-1:0]            ring_out_hop,
  output logic [RING_ADDR_W-1:0]      ring_out_addr,
  output logic [RING_DATA_W-1:0]      ring_out_data
);

  localparam int BUSES = TILES + LOAD_BUSES;
  localparam int LANE_W = 3;

  logic                               core_rst_n;         // synchronized to clk
  logic                               ring_sync_rst_n;    // synchronized to ring_clk

  // D0 registers
  logic [LANES-1:0]                   d0_valid;
  logic [LANES*TYPE_W-1:0]            d0_type;
  logic [LANES-1:0]                   d0_src1_valid;
  logic [LANES*TAG_W-1:0]             d0_src1_tag;
  logic [LANES-1:0]                   d0_src2_valid;
  logic [LANES*TAG_W-1:0]             d0_src2_tag;
  logic [LANES-1:0]                   d0_flags_valid;
  logic [LANES*TAG_W-1:0]             d0_flags_tag;
  logic [LANES-1:0]                   d0_dst_valid;
  logic [LANES*TAG_W-1:0]             d0_dst_tag;
  logic [LANES*ROB_W-1:0]             d0_rob;
  logic [LANES*OPCODE_W-1:0]          d0_opcode;
  logic [LANES*LATENCY_W-1:0]         d0_latency;
  logic [LANES-1:0]                   d0_src1_group;
  logic [LANES-1:0]                   d0_src2_group;
  logic [LANES-1:0]                   d0_flags_group;
  logic [LANES-1:0]                   d0_src1_snoop;
  logic [LANES-1:0]                   d0_src2_snoop;
  logic [LANES-1:0]                   d0_flags_snoop;

  // D1 steering
  logic [3*LANES*TAG_W-1:0]           read_tag;           // port 3i + s reads source s of lane i
  logic [3*LANES*TYPE_W-1:0]          read_type_d0;
  logic [3*LANES-1:0]                 read_ready;
  logic [3*LANES-1:0]                 read_first;
  logic [3*LANES-1:0]                 read_second;
  logic [LANES-1:0]                   src1_ready;
  logic [LANES-1:0]                   src2_ready;
  logic [LANES-1:0]                   flags_ready;
  logic [LANES-1:0]                   lane_second;
  logic [TILES*2-1:0]                 steer_take_valid;
  logic [TILES*2*LANE_W-1:0]          steer_take_lane;
  logic                               affinity;
  logic [TILES-1:0]                   in_steering;
  logic [TILES-1:0]                   room_one;
  logic [TILES-1:0]                   room_two;
  logic [TILES/2*5-1:0]               pair_lead;

  // D2 lanes and takes
  logic [LANES-1:0]                   lane_src1_valid;
  logic [LANES*TAG_W-1:0]             lane_src1_tag;
  logic [LANES-1:0]                   lane_src1_ready;
  logic [LANES-1:0]                   lane_src2_valid;
  logic [LANES*TAG_W-1:0]             lane_src2_tag;
  logic [LANES-1:0]                   lane_src2_ready;
  logic [LANES-1:0]                   lane_flags_valid;
  logic [LANES*TAG_W-1:0]             lane_flags_tag;
  logic [LANES-1:0]                   lane_flags_ready;
  logic [LANES-1:0]                   lane_dst_valid;
  logic [LANES*TAG_W-1:0]             lane_dst_tag;
  logic [LANES*ROB_W-1:0]             lane_rob;
  logic [LANES*OPCODE_W-1:0]          lane_opcode;
  logic [LANES*LATENCY_W-1:0]         lane_latency;
  logic [TILES*2-1:0]                 take_valid;
  logic [TILES*2*LANE_W-1:0]          take_lane;

  // Spine
  logic [BUSES-1:0]                   next_valid;
  logic [BUSES*TAG_W-1:0]             next_tag;
  logic [BUSES-1:0]                   bus_valid;
  logic [BUSES*TAG_W-1:0]             bus_tag;
  logic [TILES-1:0]                   out_valid;
  logic [TILES*TAG_W-1:0]             out_tag;
  logic [TILES*SPINE_IN-1:0]          tile_spine_valid;
  logic [TILES*SPINE_IN*TAG_W-1:0]    tile_spine_tag;
  logic [TILES-1:0]                   result_valid;
  logic [TILES*TAG_W-1:0]             result_tag;

  // Ring and scan links, node n feeds node n + 1
  logic [TILES:0]                     ring_valid;
  logic [TILES:0]                     ring_done;
  logic [TILES:0]                     ring_write;
  logic [TILES:0][HOP_W-1:0]          ring_hop;
  logic [TILES:0][RING_ADDR_W-1:0]    ring_addr;
  logic [TILES:0][RING_DATA_W-1:0]    ring_data;
  logic [TILES-1:0]                   ring_enable;
  logic [TILES:0][SCAN_CHAINS-1:0]    scan_link;

  // RESET SYNCHRONIZERS
  sanya_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  sanya_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // D0 DISPATCH REGISTERS
  sanya_rs_dispatch u_dispatch (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .dispatch_valid       (dispatch_valid),
    .dispatch_type        (dispatch_type),
    .dispatch_src1_valid  (dispatch_src1_valid),
    .dispatch_src1_tag    (dispatch_src1_tag),
    .dispatch_src2_valid  (dispatch_src2_valid),
    .dispatch_src2_tag    (dispatch_src2_tag),
    .dispatch_flags_valid (dispatch_flags_valid),
    .dispatch_flags_tag   (dispatch_flags_tag),
    .dispatch_dst_valid   (dispatch_dst_valid),
    .dispatch_dst_tag     (dispatch_dst_tag),
    .dispatch_rob         (dispatch_rob),
    .dispatch_opcode      (dispatch_opcode),
    .dispatch_latency     (dispatch_latency),
    .spine_next_valid     (next_valid),
    .spine_next_tag       (next_tag),
    .d0_valid             (d0_valid),
    .d0_type              (d0_type),
    .d0_src1_valid        (d0_src1_valid),
    .d0_src1_tag          (d0_src1_tag),
    .d0_src2_valid        (d0_src2_valid),
    .d0_src2_tag          (d0_src2_tag),
    .d0_flags_valid       (d0_flags_valid),
    .d0_flags_tag         (d0_flags_tag),
    .d0_dst_valid         (d0_dst_valid),
    .d0_dst_tag           (d0_dst_tag),
    .d0_rob               (d0_rob),
    .d0_opcode            (d0_opcode),
    .d0_latency           (d0_latency),
    .d0_src1_group        (d0_src1_group),
    .d0_src2_group        (d0_src2_group),
    .d0_flags_group       (d0_flags_group),
    .d0_src1_snoop        (d0_src1_snoop),
    .d0_src2_snoop        (d0_src2_snoop),
    .d0_flags_snoop       (d0_flags_snoop)
  );

  // SCOREBOARD
  // The sources are read from the pins in the pin cycle, and the results come out in D1.
  for (genvar i = 0; i < LANES; i++) begin : gen_read_tag
    assign read_tag[(3*i+0)*TAG_W +: TAG_W] = dispatch_src1_tag[i*TAG_W +: TAG_W];
    assign read_tag[(3*i+1)*TAG_W +: TAG_W] = dispatch_src2_tag[i*TAG_W +: TAG_W];
    assign read_tag[(3*i+2)*TAG_W +: TAG_W] = dispatch_flags_tag[i*TAG_W +: TAG_W];
    assign read_type_d0[3*i*TYPE_W +: 3*TYPE_W] = {3{d0_type[i*TYPE_W +: TYPE_W]}};
  end

  sanya_rs_scoreboard u_scoreboard (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .read_tag       (read_tag),
    .read_type_d0   (read_type_d0),
    .read_ready     (read_ready),
    .read_first     (read_first),
    .read_second    (read_second),
    .set_valid      (bus_valid),
    .set_tag        (bus_tag),
    .clear_valid    (d0_valid & d0_dst_valid),
    .clear_tag      (d0_dst_tag),
    .clear_type     (d0_type),
    .clear_second   (lane_second)
  );

  // D1 STEERING
  sanya_rs_steer u_steer (
    .d0_valid       (d0_valid),
    .d0_type        (d0_type),
    .d0_src1_valid  (d0_src1_valid),
    .d0_src2_valid  (d0_src2_valid),
    .d0_flags_valid (d0_flags_valid),
    .d0_src1_group  (d0_src1_group),
    .d0_src2_group  (d0_src2_group),
    .d0_flags_group (d0_flags_group),
    .d0_src1_snoop  (d0_src1_snoop),
    .d0_src2_snoop  (d0_src2_snoop),
    .d0_flags_snoop (d0_flags_snoop),
    .read_ready     (read_ready),
    .read_first     (read_first),
    .read_second    (read_second),
    .affinity       (affinity),
    .in_steering    (in_steering),
    .room_one       (room_one),
    .room_two       (room_two),
    .pair_lead      (pair_lead),
    .src1_ready     (src1_ready),
    .src2_ready     (src2_ready),
    .flags_ready    (flags_ready),
    .lane_second    (lane_second),
    .take_valid     (steer_take_valid),
    .take_lane      (steer_take_lane)
  );

  // FREE COUNTS AND CREDITS
  sanya_rs_credit u_credit (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ring_enable (ring_enable),
    .take_valid  (steer_take_valid),
    .issue_valid (issue_valid),
    .credit_tile (credit_tile),
    .in_steering (in_steering),
    .room_one    (room_one),
    .room_two    (room_two),
    .pair_lead   (pair_lead)
  );

  // D2 LANE AND TAKE REGISTERS
  sanya_rs_lanes u_lanes (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .d0_src1_valid    (d0_src1_valid),
    .d0_src1_tag      (d0_src1_tag),
    .src1_ready       (src1_ready),
    .d0_src2_valid    (d0_src2_valid),
    .d0_src2_tag      (d0_src2_tag),
    .src2_ready       (src2_ready),
    .d0_flags_valid   (d0_flags_valid),
    .d0_flags_tag     (d0_flags_tag),
    .flags_ready      (flags_ready),
    .d0_dst_valid     (d0_dst_valid),
    .d0_dst_tag       (d0_dst_tag),
    .d0_rob           (d0_rob),
    .d0_opcode        (d0_opcode),
    .d0_latency       (d0_latency),
    .steer_take_valid (steer_take_valid),
    .steer_take_lane  (steer_take_lane),
    .lane_src1_valid  (lane_src1_valid),
    .lane_src1_tag    (lane_src1_tag),
    .lane_src1_ready  (lane_src1_ready),
    .lane_src2_valid  (lane_src2_valid),
    .lane_src2_tag    (lane_src2_tag),
    .lane_src2_ready  (lane_src2_ready),
    .lane_flags_valid (lane_flags_valid),
    .lane_flags_tag   (lane_flags_tag),
    .lane_flags_ready (lane_flags_ready),
    .lane_dst_valid   (lane_dst_valid),
    .lane_dst_tag     (lane_dst_tag),
    .lane_rob         (lane_rob),
    .lane_opcode      (lane_opcode),
    .lane_latency     (lane_latency),
    .take_valid       (take_valid),
    .take_lane        (take_lane)
  );

  // TAG SPINE
  sanya_rs_spine u_spine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .tag_in_valid     (tag_in_valid),
    .tag_in_value     (tag_in_value),
    .next_valid       (next_valid),
    .next_tag         (next_tag),
    .bus_valid        (bus_valid),
    .bus_tag          (bus_tag),
    .out_valid        (out_valid),
    .out_tag          (out_tag),
    .tile_spine_valid (tile_spine_valid),
    .tile_spine_tag   (tile_spine_tag)
  );

  assign tag_out_valid = out_valid;
  assign tag_out_value = out_tag;

  // RING CONTROLLER
  sanya_rs_controller u_controller (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .credit_tile    (credit_tile),
    .affinity       (affinity),
    .ring_in_valid  (ring_in_valid),
    .ring_in_done   (ring_in_done),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_done  (ring_done[0]),
    .ring_out_write (ring_write[0]),
    .ring_out_hop   (ring_hop[0]),
    .ring_out_addr  (ring_addr[0]),
    .ring_out_data  (ring_data[0])
  );

  // TILES
  // Top flip-flops are stitched into the head of each scan chain by the scan flow, so here the chains
  // run from the pins through tiles 0 to 7 only.
  assign scan_link[0] = scan_in;

  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    sanya_tile u_tile (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .ring_clk          (ring_clk),
      .ring_rst_n        (ring_sync_rst_n),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           (scan_link[t]),
      .scan_out          (scan_link[t+1]),
      .lane_src1_valid   (lane_src1_valid),
      .lane_src1_tag     (lane_src1_tag),
      .lane_src1_ready   (lane_src1_ready),
      .lane_src2_valid   (lane_src2_valid),
      .lane_src2_tag     (lane_src2_tag),
      .lane_src2_ready   (lane_src2_ready),
      .lane_flags_valid  (lane_flags_valid),
      .lane_flags_tag    (lane_flags_tag),
      .lane_flags_ready  (lane_flags_ready),
      .lane_dst_valid    (lane_dst_valid),
      .lane_dst_tag      (lane_dst_tag),
      .lane_rob          (lane_rob),
      .lane_opcode       (lane_opcode),
      .lane_latency      (lane_latency),
      .take_valid        (take_valid[2*t +: 2]),
      .take_lane         (take_lane[2*t*LANE_W +: 2*LANE_W]),
      .spine_valid       (tile_spine_valid[t*SPINE_IN +: SPINE_IN]),
      .spine_tag         (tile_spine_tag[t*SPINE_IN*TAG_W +: SPINE_IN*TAG_W]),
      .issue_valid       (issue_valid[t]),
      .issue_opcode      (issue_opcode[t*OPCODE_W +: OPCODE_W]),
      .issue_rob         (issue_rob[t*ROB_W +: ROB_W]),
      .issue_dst_valid   (issue_dst_valid[t]),
      .issue_dst_tag     (issue_dst_tag[t*TAG_W +: TAG_W]),
      .issue_src1_valid  (issue_src1_valid[t]),
      .issue_src1_tag    (issue_src1_tag[t*TAG_W +: TAG_W]),
      .issue_src2_valid  (issue_src2_valid[t]),
      .issue_src2_tag    (issue_src2_tag[t*TAG_W +: TAG_W]),
      .issue_flags_valid (issue_flags_valid[t]),
      .issue_flags_tag   (issue_flags_tag[t*TAG_W +: TAG_W]),
      .result_valid      (result_valid[t]),
      .result_tag        (result_tag[t*TAG_W +: TAG_W]),
      .ring_in_valid     (ring_valid[t]),
      .ring_in_done      (ring_done[t]),
      .ring_in_write     (ring_write[t]),
      .ring_in_hop       (ring_hop[t]),
      .ring_in_addr      (ring_addr[t]),
      .ring_in_data      (ring_data[t]),
      .ring_out_valid    (ring_valid[t+1]),
      .ring_out_done     (ring_done[t+1]),
      .ring_out_write    (ring_write[t+1]),
      .ring_out_hop      (ring_hop[t+1]),
      .ring_out_addr     (ring_addr[t+1]),
      .ring_out_data     (ring_data[t+1]),
      .ring_enable       (ring_enable[t])
    );
  end

  assign scan_out = scan_link[TILES];

  // RING OUT
  assign ring_out_valid = ring_valid[TILES];
  assign ring_out_done = ring_done[TILES];
  assign ring_out_write = ring_write[TILES];
  assign ring_out_hop = ring_hop[TILES];
  assign ring_out_addr = ring_addr[TILES];
  assign ring_out_data = ring_data[TILES];

endmodule
