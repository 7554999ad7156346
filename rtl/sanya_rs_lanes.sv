// D1 lane registers broadcast along the spine, and the takes of every tile.
module sanya_rs_lanes
  import sanya_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,              // synchronous to clk, active low

  // D1 LANES
  input  logic [LANES-1:0]            d0_src1_valid,
  input  logic [LANES*TAG_W-1:0]      d0_src1_tag,
  input  logic [LANES-1:0]            src1_ready,
  input  logic [LANES-1:0]            d0_src2_valid,
  input  logic [LANES*TAG_W-1:0]      d0_src2_tag,
  input  logic [LANES-1:0]            src2_ready,
  input  logic [LANES-1:0]            d0_flags_valid,
  input  logic [LANES*TAG_W-1:0]      d0_flags_tag,
  input  logic [LANES-1:0]            flags_ready,
  input  logic [LANES-1:0]            d0_dst_valid,
  input  logic [LANES*TAG_W-1:0]      d0_dst_tag,
  input  logic [LANES*ROB_W-1:0]      d0_rob,
  input  logic [LANES*OPCODE_W-1:0]   d0_opcode,
  input  logic [LANES*LATENCY_W-1:0]  d0_latency,
  input  logic [TILES*2-1:0]          steer_take_valid,
  input  logic [TILES*2*3-1:0]        steer_take_lane,

  // D2 LANES TO THE TILES
  output logic [LANES-1:0]            lane_src1_valid,
  output logic [LANES*TAG_W-1:0]      lane_src1_tag,
  output logic [LANES-1:0]            lane_src1_ready,
  output logic [LANES-1:0]            lane_src2_valid,
  output logic [LANES*TAG_W-1:0]      lane_src2_tag,
  output logic [LANES-1:0]            lane_src2_ready,
  output logic [LANES-1:0]            lane_flags_valid,
  output logic [LANES*TAG_W-1:0]      lane_flags_tag,
  output logic [LANES-1:0]            lane_flags_ready,
  output logic [LANES-1:0]            lane_dst_valid,
  output logic [LANES*TAG_W-1:0]      lane_dst_tag,
  output logic [LANES*ROB_W-1:0]      lane_rob,
  output logic [LANES*OPCODE_W-1:0]   lane_opcode,
  output logic [LANES*LATENCY_W-1:0]  lane_latency,
  output logic [TILES*2-1:0]          take_valid,
  output logic [TILES*2*3-1:0]        take_lane
);

  // TAKES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= '0;
    end else begin
      take_valid <= steer_take_valid;
    end
  end

  // The lane index is zero whenever its take is invalid, so it needs no reset.
  always_ff @(posedge clk) begin
    take_lane <= steer_take_lane;
  end

  // LANE PAYLOAD
  always_ff @(posedge clk) begin
    lane_src1_valid <= d0_src1_valid;
    lane_src1_tag <= d0_src1_tag;
    lane_src1_ready <= src1_ready;
    lane_src2_valid <= d0_src2_valid;
    lane_src2_tag <= d0_src2_tag;
    lane_src2_ready <= src2_ready;
    lane_flags_valid <= d0_flags_valid;
    lane_flags_tag <= d0_flags_tag;
    lane_flags_ready <= flags_ready;
    lane_dst_valid <= d0_dst_valid;
    lane_dst_tag <= d0_dst_tag;
    lane_rob <= d0_rob;
    lane_opcode <= d0_opcode;
    lane_latency <= d0_latency;
  end

endmodule
