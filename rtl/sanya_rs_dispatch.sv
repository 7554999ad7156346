// Dispatch input registers placed next to the west pins.
module sanya_rs_dispatch
  import sanya_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,              // synchronous to clk, active low

  // PINS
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

  // SPINE REGISTER INPUTS
  input  logic [TILES+LOAD_BUSES-1:0]         spine_next_valid,
  input  logic [(TILES+LOAD_BUSES)*TAG_W-1:0] spine_next_tag,

  // D0 REGISTERS
  output logic [LANES-1:0]            d0_valid,
  output logic [LANES*TYPE_W-1:0]     d0_type,
  output logic [LANES-1:0]            d0_src1_valid,
  output logic [LANES*TAG_W-1:0]      d0_src1_tag,
  output logic [LANES-1:0]            d0_src2_valid,
  output logic [LANES*TAG_W-1:0]      d0_src2_tag,
  output logic [LANES-1:0]            d0_flags_valid,
  output logic [LANES*TAG_W-1:0]      d0_flags_tag,
  output logic [LANES-1:0]            d0_dst_valid,
  output logic [LANES*TAG_W-1:0]      d0_dst_tag,
  output logic [LANES*ROB_W-1:0]      d0_rob,
  output logic [LANES*OPCODE_W-1:0]   d0_opcode,
  output logic [LANES*LATENCY_W-1:0]  d0_latency,
  output logic [LANES-1:0]            d0_src1_group,      // source written by an earlier lane of the group
  output logic [LANES-1:0]            d0_src2_group,
  output logic [LANES-1:0]            d0_flags_group,
  output logic [LANES-1:0]            d0_src1_snoop,      // source on a spine bus in D1
  output logic [LANES-1:0]            d0_src2_snoop,
  output logic [LANES-1:0]            d0_flags_snoop
);

  localparam int BUSES = TILES + LOAD_BUSES;

  logic [LANES-1:0]                   src1_group;
  logic [LANES-1:0]                   src2_group;
  logic [LANES-1:0]                   flags_group;
  logic [LANES-1:0]                   src1_snoop;
  logic [LANES-1:0]                   src2_snoop;
  logic [LANES-1:0]                   flags_snoop;

  // LANE VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d0_valid <= '0;
    end else begin
      d0_valid <= dispatch_valid;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    d0_type <= dispatch_type;
    d0_src1_valid <= dispatch_src1_valid;
    d0_src1_tag <= dispatch_src1_tag;
    d0_src2_valid <= dispatch_src2_valid;
    d0_src2_tag <= dispatch_src2_tag;
    d0_flags_valid <= dispatch_flags_valid;
    d0_flags_tag <= dispatch_flags_tag;
    d0_dst_valid <= dispatch_dst_valid;
    d0_dst_tag <= dispatch_dst_tag;
    d0_rob <= dispatch_rob;
    d0_opcode <= dispatch_opcode;
    d0_latency <= dispatch_latency;
  end

  // SAME-GROUP CHECK
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      src1_group[i] = 1'b0;
      src2_group[i] = 1'b0;
      flags_group[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (dispatch_valid[j] && dispatch_dst_valid[j]) begin
          src1_group[i] = src1_group[i] | (dispatch_dst_tag[j*TAG_W +: TAG_W] == dispatch_src1_tag[i*TAG_W +: TAG_W]);
          src2_group[i] = src2_group[i] | (dispatch_dst_tag[j*TAG_W +: TAG_W] == dispatch_src2_tag[i*TAG_W +: TAG_W]);
          flags_group[i] = flags_group[i] | (dispatch_dst_tag[j*TAG_W +: TAG_W] == dispatch_flags_tag[i*TAG_W +: TAG_W]);
        end
      end
    end
  end

  // SPINE SNOOP
  // The pins are compared with what the spine register takes at the end of this cycle, so D1 finds the snoop of
  // its own cycle in a register.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      src1_snoop[i] = 1'b0;
      src2_snoop[i] = 1'b0;
      flags_snoop[i] = 1'b0;
      for (int b = 0; b < BUSES; b++) begin
        if (spine_next_valid[b]) begin
          src1_snoop[i] = src1_snoop[i] | (spine_next_tag[b*TAG_W +: TAG_W] == dispatch_src1_tag[i*TAG_W +: TAG_W]);
          src2_snoop[i] = src2_snoop[i] | (spine_next_tag[b*TAG_W +: TAG_W] == dispatch_src2_tag[i*TAG_W +: TAG_W]);
          flags_snoop[i] = flags_snoop[i] | (spine_next_tag[b*TAG_W +: TAG_W] == dispatch_flags_tag[i*TAG_W +: TAG_W]);
        end
      end
    end
  end

  // CHECK REGISTERS
  // The checks need only the pins and registers, so they are made in the pin cycle and kept out of D1. A check
  // made while the core is in reset belongs to a lane that the reset has made invalid.
  always_ff @(posedge clk) begin
    d0_src1_group <= src1_group;
    d0_src2_group <= src2_group;
    d0_flags_group <= flags_group;
    d0_src1_snoop <= src1_snoop;
    d0_src2_snoop <= src2_snoop;
    d0_flags_snoop <= flags_snoop;
  end

endmodule
