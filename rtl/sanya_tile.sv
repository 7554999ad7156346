// Issue-queue tile: entry array, wakeup, oldest-first select and issue for one port.
module sanya_tile
  import sanya_pkg::*;
#(
  // The parameter overrides the package default of the same name.
  /* verilator lint_off VARHIDDEN */
  parameter int ENTRIES = sanya_pkg::ENTRIES
  /* verilator lint_on VARHIDDEN */
) (
  // CLOCKS AND RESETS
  input  logic                        clk,
  input  logic                        rst_n,              // synchronous to clk, active low
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,         // synchronous to ring_clk, active low

  // SCAN
  // Scan chains are stitched in the layout flow, so test_mode and scan_in have no load here.
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // STEERED LANES FROM THE SPINE
  input  logic [LANES-1:0]            lane_src1_valid,
  input  logic [LANES*TAG_W-1:0]      lane_src1_tag,
  input  logic [LANES-1:0]            lane_src1_ready,
  input  logic [LANES-1:0]            lane_src2_valid,
  input  logic [LANES*TAG_W-1:0]      lane_src2_tag,
  input  logic [LANES-1:0]            lane_src2_ready,
  input  logic [LANES-1:0]            lane_flags_valid,
  input  logic [LANES*TAG_W-1:0]      lane_flags_tag,
  input  logic [LANES-1:0]            lane_flags_ready,
  input  logic [LANES-1:0]            lane_dst_valid,
  input  logic [LANES*TAG_W-1:0]      lane_dst_tag,
  input  logic [LANES*ROB_W-1:0]      lane_rob,
  input  logic [LANES*OPCODE_W-1:0]   lane_opcode,
  input  logic [LANES*LATENCY_W-1:0]  lane_latency,
  input  logic [1:0]                  take_valid,         // [0] older, [1] younger
  input  logic [2*3-1:0]              take_lane,          // lane index of each take

  // TAG BUSES FROM THE SPINE
  input  logic [SPINE_IN-1:0]         spine_valid,
  input  logic [SPINE_IN*TAG_W-1:0]   spine_tag,

  // ISSUE PAYLOAD
  output logic                        issue_valid,
  output logic [OPCODE_W-1:0]         issue_opcode,
  output logic [ROB_W-1:0]            issue_rob,
  output logic                        issue_dst_valid,
  output logic [TAG_W-1:0]            issue_dst_tag,
  output logic                        issue_src1_valid,
  output logic [TAG_W-1:0]            issue_src1_tag,
  output logic                        issue_src2_valid,
  output logic [TAG_W-1:0]            issue_src2_tag,
  output logic                        issue_flags_valid,
  output logic [TAG_W-1:0]            issue_flags_tag,

  // RESULT TAG
  output logic                        result_valid,
  output logic [TAG_W-1:0]            result_tag,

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
  output logic [RING_DATA_W-1:0]      ring_out_data,
  output logic                        ring_enable         // ring_clk domain register
);

  logic [ENTRIES-1:0]                           entry_valid;
  logic [ENTRIES-1:0]                           request;
  logic [ENTRIES-1:0]                           oldest;
  logic [ENTRIES-1:0]                           grant;
  logic [ENTRIES-1:0][RESULT_SLOTS-1:0]         slot;
  logic [ENTRIES-1:0][SOURCES-1:0]              src_valid;
  logic [ENTRIES-1:0][SOURCES-1:0][TAG_W-1:0]   src_tag;
  logic [ENTRIES-1:0]                           dst_valid;
  logic [ENTRIES-1:0][TAG_W-1:0]                dst_tag;
  logic [ENTRIES-1:0][ROB_W-1:0]                rob;
  logic [ENTRIES-1:0][OPCODE_W-1:0]             opcode;

  logic [ENTRIES-1:0]                           write;
  logic [ENTRIES-1:0]                           write_second;
  logic [1:0][SOURCES-1:0]                      take_src_valid;
  logic [1:0][SOURCES-1:0][TAG_W-1:0]           take_src_tag;
  logic [1:0][SOURCES-1:0]                      take_src_ready;
  logic [1:0][SOURCES-1:0]                      take_snoop_ready;
  logic [1:0]                                   take_dst_valid;
  logic [1:0][TAG_W-1:0]                        take_dst_tag;
  logic [1:0][ROB_W-1:0]                        take_rob;
  logic [1:0][OPCODE_W-1:0]                     take_opcode;
  logic [1:0][RESULT_SLOTS-1:0]                 take_slot;

  logic [1:0]                                   pending_valid;
  logic                                         broadcast_valid;
  logic [TAG_W-1:0]                             broadcast_tag;
  logic [SOURCES-1:0]                           issue_src_valid;
  logic [SOURCES-1:0][TAG_W-1:0]                issue_src_tag;
  logic [OCCUPANCY_W-1:0]                       occupancy;

  // SCAN
  // Chains are stitched in the layout flow, which also drives scan_out.
  assign scan_out = '0;

  // WRITE AND ALLOCATE
  sanya_tile_write #(
    .ENTRIES (ENTRIES)
  ) u_write (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .take_lane        (take_lane),
    .spine_valid      (spine_valid),
    .spine_tag        (spine_tag),
    .broadcast_valid  (broadcast_valid),
    .broadcast_tag    (broadcast_tag),
    .previous_valid   (result_valid),
    .previous_tag     (result_tag),
    .entry_valid      (entry_valid),
    .write            (write),
    .write_second     (write_second),
    .take_src_valid   (take_src_valid),
    .take_src_tag     (take_src_tag),
    .take_src_ready   (take_src_ready),
    .take_snoop_ready (take_snoop_ready),
    .take_dst_valid   (take_dst_valid),
    .take_dst_tag     (take_dst_tag),
    .take_rob         (take_rob),
    .take_opcode      (take_opcode),
    .take_slot        (take_slot)
  );

  // ENTRY ARRAY
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    sanya_tile_entry u_entry (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .write            (write[k]),
      .write_second     (write_second[k]),
      .take_src_valid   (take_src_valid),
      .take_src_tag     (take_src_tag),
      .take_src_ready   (take_src_ready),
      .take_snoop_ready (take_snoop_ready),
      .take_dst_valid   (take_dst_valid),
      .take_dst_tag     (take_dst_tag),
      .take_rob         (take_rob),
      .take_opcode      (take_opcode),
      .take_slot        (take_slot),
      .spine_valid      (spine_valid),
      .spine_tag        (spine_tag),
      .broadcast_valid  (broadcast_valid),
      .broadcast_tag    (broadcast_tag),
      .grant            (grant[k]),
      .valid            (entry_valid[k]),
      .request          (request[k]),
      .slot             (slot[k]),
      .src_valid        (src_valid[k]),
      .src_tag          (src_tag[k]),
      .dst_valid        (dst_valid[k]),
      .dst_tag          (dst_tag[k]),
      .rob              (rob[k]),
      .opcode           (opcode[k])
    );
  end

  // SELECT
  sanya_tile_select #(
    .ENTRIES (ENTRIES)
  ) u_select (
    .clk           (clk),
    .write         (write),
    .request       (request),
    .slot          (slot),
    .pending_valid (pending_valid),
    .oldest        (oldest),
    .grant         (grant)
  );

  // RESULT SLOTS AND LOCAL BROADCAST
  sanya_tile_broadcast #(
    .ENTRIES (ENTRIES)
  ) u_broadcast (
    .clk             (clk),
    .rst_n           (rst_n),
    .oldest          (oldest),
    .grant           (grant),
    .slot            (slot),
    .dst_tag         (dst_tag),
    .pending_valid   (pending_valid),
    .broadcast_valid (broadcast_valid),
    .broadcast_tag   (broadcast_tag),
    .result_valid    (result_valid),
    .result_tag      (result_tag)
  );

  // ISSUE PAYLOAD
  sanya_tile_issue #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk             (clk),
    .rst_n           (rst_n),
    .grant           (grant),
    .src_valid       (src_valid),
    .src_tag         (src_tag),
    .dst_valid       (dst_valid),
    .dst_tag         (dst_tag),
    .rob             (rob),
    .opcode          (opcode),
    .issue_valid     (issue_valid),
    .issue_opcode    (issue_opcode),
    .issue_rob       (issue_rob),
    .issue_dst_valid (issue_dst_valid),
    .issue_dst_tag   (issue_dst_tag),
    .issue_src_valid (issue_src_valid),
    .issue_src_tag   (issue_src_tag)
  );

  assign issue_src1_valid = issue_src_valid[0];
  assign issue_src1_tag = issue_src_tag[0];
  assign issue_src2_valid = issue_src_valid[1];
  assign issue_src2_tag = issue_src_tag[1];
  assign issue_flags_valid = issue_src_valid[2];
  assign issue_flags_tag = issue_src_tag[2];

  // RING NODE
  always_comb begin
    occupancy = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      occupancy += OCCUPANCY_W'(entry_valid[k]);
    end
  end

  sanya_tile_ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .occupancy      (occupancy),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_done   (ring_in_done),
    .ring_in_write  (ring_in_write),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_done  (ring_out_done),
    .ring_out_write (ring_out_write),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_enable    (ring_enable)
  );

endmodule
