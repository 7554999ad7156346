// One scheduler entry: the stored micro-op, wakeup of its three sources and its request.
module sanya_tile_entry
  import sanya_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // WRITE
  input  logic                                  write,
  input  logic                                  write_second,       // take 1, else take 0
  input  logic [1:0][SOURCES-1:0]               take_src_valid,
  input  logic [1:0][SOURCES-1:0][TAG_W-1:0]    take_src_tag,
  input  logic [1:0][SOURCES-1:0]               take_src_ready,
  input  logic [1:0][SOURCES-1:0]               take_snoop_ready,   // write-port snoop, one cycle late
  input  logic [1:0]                            take_dst_valid,
  input  logic [1:0][TAG_W-1:0]                 take_dst_tag,
  input  logic [1:0][ROB_W-1:0]                 take_rob,
  input  logic [1:0][OPCODE_W-1:0]              take_opcode,
  input  logic [1:0][RESULT_SLOTS-1:0]          take_slot,

  // WAKEUP
  input  logic [SPINE_IN-1:0]                   spine_valid,
  input  logic [SPINE_IN-1:0][TAG_W-1:0]        spine_tag,
  input  logic                                  broadcast_valid,
  input  logic [TAG_W-1:0]                      broadcast_tag,

  // SELECT
  input  logic                                  grant,
  output logic                                  valid,
  output logic                                  request,
  output logic [RESULT_SLOTS-1:0]               slot,

  // PAYLOAD
  output logic [SOURCES-1:0]                    src_valid,
  output logic [SOURCES-1:0][TAG_W-1:0]         src_tag,
  output logic                                  dst_valid,
  output logic [TAG_W-1:0]                      dst_tag,
  output logic [ROB_W-1:0]                      rob,
  output logic [OPCODE_W-1:0]                   opcode
);

  logic                                         write_clk;
  logic [SOURCES-1:0]                           ready;
  logic [SOURCES-1:0]                           ready_now;          // with the write-port snoop
  logic [1:0]                                   written;            // by take 0 or take 1 last cycle
  logic [SOURCES-1:0]                           wake;

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (write) begin
      valid <= 1'b1;
    end else if (grant) begin
      valid <= 1'b0;
    end
  end

  // PAYLOAD, WRITTEN ONLY AT ALLOCATION
  sanya_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    src_valid <= take_src_valid[write_second];
    src_tag <= take_src_tag[write_second];
    dst_valid <= take_dst_valid[write_second];
    dst_tag <= take_dst_tag[write_second];
    rob <= take_rob[write_second];
    opcode <= take_opcode[write_second];
    slot <= take_slot[write_second];
  end

  // WAKEUP
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      wake[s] = broadcast_valid && src_tag[s] == broadcast_tag;
      for (int j = 0; j < SPINE_IN; j++) begin
        wake[s] |= spine_valid[j] && src_tag[s] == spine_tag[j];
      end
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= {write && write_second, write && !write_second};
    end
  end

  assign ready_now = ready
                   | ({SOURCES{written[0]}} & take_snoop_ready[0])
                   | ({SOURCES{written[1]}} & take_snoop_ready[1]);

  always_ff @(posedge clk) begin
    if (write) begin
      ready <= take_src_ready[write_second];
    end else begin
      ready <= ready_now | wake;
    end
  end

  assign request = valid && &ready_now;

endmodule
