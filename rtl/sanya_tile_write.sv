// Allocation of the two lowest free entries and the write-port snoop of the taken lanes.
module sanya_tile_write
  import sanya_pkg::*;
#(
  // The parameter overrides the package default of the same name.
  /* verilator lint_off VARHIDDEN */
  parameter int ENTRIES = sanya_pkg::ENTRIES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // STEERED LANES
  input  logic [LANES-1:0]                      lane_src1_valid,
  input  logic [LANES-1:0][TAG_W-1:0]           lane_src1_tag,
  input  logic [LANES-1:0]                      lane_src1_ready,
  input  logic [LANES-1:0]                      lane_src2_valid,
  input  logic [LANES-1:0][TAG_W-1:0]           lane_src2_tag,
  input  logic [LANES-1:0]                      lane_src2_ready,
  input  logic [LANES-1:0]                      lane_flags_valid,
  input  logic [LANES-1:0][TAG_W-1:0]           lane_flags_tag,
  input  logic [LANES-1:0]                      lane_flags_ready,
  input  logic [LANES-1:0]                      lane_dst_valid,
  input  logic [LANES-1:0][TAG_W-1:0]           lane_dst_tag,
  input  logic [LANES-1:0][ROB_W-1:0]           lane_rob,
  input  logic [LANES-1:0][OPCODE_W-1:0]        lane_opcode,
  input  logic [LANES-1:0][LATENCY_W-1:0]       lane_latency,
  input  logic [1:0]                            take_valid,
  input  logic [1:0][$clog2(LANES)-1:0]         take_lane,

  // SNOOPED TAGS
  input  logic [SPINE_IN-1:0]                   spine_valid,
  input  logic [SPINE_IN-1:0][TAG_W-1:0]        spine_tag,
  input  logic                                  broadcast_valid,    // local broadcast of this cycle
  input  logic [TAG_W-1:0]                      broadcast_tag,
  input  logic                                  previous_valid,     // local broadcast of the previous cycle
  input  logic [TAG_W-1:0]                      previous_tag,

  // ENTRY STATE
  input  logic [ENTRIES-1:0]                    entry_valid,
  output logic [ENTRIES-1:0]                    write,
  output logic [ENTRIES-1:0]                    write_second,       // entry that take 1 would write

  // TAKEN MICRO-OPS
  output logic [1:0][SOURCES-1:0]               take_src_valid,
  output logic [1:0][SOURCES-1:0][TAG_W-1:0]    take_src_tag,
  output logic [1:0][SOURCES-1:0]               take_src_ready,     // lane ready bits
  output logic [1:0][SOURCES-1:0]               take_snoop_ready,   // snoop of the previous cycle's takes
  output logic [1:0]                            take_dst_valid,
  output logic [1:0][TAG_W-1:0]                 take_dst_tag,
  output logic [1:0][ROB_W-1:0]                 take_rob,
  output logic [1:0][OPCODE_W-1:0]              take_opcode,
  output logic [1:0][RESULT_SLOTS-1:0]          take_slot
);

  logic [LANES-1:0][SOURCES-1:0][TAG_W-1:0]     lane_src_tag;
  logic [LANES-1:0][SOURCES-1:0]                lane_src_ready;
  logic [LANES-1:0][SOURCES-1:0]                lane_src_valid;
  logic [1:0][SOURCES-1:0]                      take_src_snoop;
  logic [1:0][LATENCY_W-1:0]                    take_latency;
  logic [LANES-1:0][SOURCES-1:0]                snoop_hit;
  logic [1:0][SOURCES-1:0]                      broadcast_hit;
  logic                                         earlier_valid;      // local broadcast two cycles back
  logic [TAG_W-1:0]                             earlier_tag;
  logic [ENTRIES-1:0]                           free;
  logic [ENTRIES-1:0]                           free_below;
  logic [ENTRIES-1:0]                           two_free_below;
  logic [ENTRIES-1:0]                           first_free;

  // LANE SELECT
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_src_tag[l] = {lane_flags_tag[l], lane_src2_tag[l], lane_src1_tag[l]};
    assign lane_src_ready[l] = {lane_flags_ready[l], lane_src2_ready[l], lane_src1_ready[l]};
    assign lane_src_valid[l] = {lane_flags_valid[l], lane_src2_valid[l], lane_src1_valid[l]};
  end

  for (genvar t = 0; t < 2; t++) begin : g_take
    logic [LANES-1:0] select;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign select[l] = take_lane[t] == l;
    end

    always_comb begin
      take_src_valid[t] = '0;
      take_src_tag[t] = '0;
      take_src_ready[t] = '0;
      take_src_snoop[t] = '0;
      take_dst_valid[t] = 1'b0;
      take_dst_tag[t] = '0;
      take_rob[t] = '0;
      take_opcode[t] = '0;
      take_latency[t] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (select[l]) begin
          take_src_valid[t] |= lane_src_valid[l];
          take_src_tag[t] |= lane_src_tag[l];
          take_src_ready[t] |= lane_src_ready[l];
          take_src_snoop[t] |= snoop_hit[l];
          take_dst_valid[t] |= lane_dst_valid[l];
          take_dst_tag[t] |= lane_dst_tag[l];
          take_rob[t] |= lane_rob[l];
          take_opcode[t] |= lane_opcode[l];
          take_latency[t] |= lane_latency[l];
        end
      end
    end

    // RESULT SLOT
    for (genvar s = 0; s < RESULT_SLOTS; s++) begin : g_slot
      assign take_slot[t][s] = take_dst_valid[t] && take_latency[t] == LATENCY_W'(s + 1);
    end
  end

  // WRITE-PORT SNOOP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      earlier_valid <= 1'b0;
    end else begin
      earlier_valid <= previous_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (previous_valid) begin
      earlier_tag <= previous_tag;
    end
  end

  // The lanes are compared before the take select, which keeps the lane mux off the input path.
  // Only this cycle's local broadcast, which comes late from select, is compared after it.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_snoop
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      logic [SPINE_IN-1:0] spine_hit;

      for (genvar j = 0; j < SPINE_IN; j++) begin : g_spine
        assign spine_hit[j] = spine_valid[j] && lane_src_tag[l][s] == spine_tag[j];
      end

      assign snoop_hit[l][s] = |spine_hit
                             || (previous_valid && lane_src_tag[l][s] == previous_tag)
                             || (earlier_valid && lane_src_tag[l][s] == earlier_tag);
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_take_snoop
    for (genvar s = 0; s < SOURCES; s++) begin : g_source
      assign broadcast_hit[t][s] = broadcast_valid && take_src_tag[t][s] == broadcast_tag;
    end
  end

  // The snoop result is registered here and folded into the entry in the cycle after the write,
  // the first cycle in which the entry can request. This keeps the lane inputs and the local
  // broadcast off the fan-out to the entries.
  always_ff @(posedge clk) begin
    take_snoop_ready <= take_src_snoop | broadcast_hit;
  end

  // ALLOCATION
  assign free = ~entry_valid;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_free
    if (k == 0) begin : g_lowest
      assign free_below[k] = 1'b0;
      assign two_free_below[k] = 1'b0;
    end else begin : g_upper
      assign free_below[k] = |free[k-1:0];
      assign two_free_below[k] = |(free[k-1:0] & free_below[k-1:0]);
    end
  end

  assign first_free = free & ~free_below;
  assign write_second = free & free_below & ~two_free_below;
  assign write = ({ENTRIES{take_valid[0]}} & first_free) | ({ENTRIES{take_valid[1]}} & write_second);

endmodule
