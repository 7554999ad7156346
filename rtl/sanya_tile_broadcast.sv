// Pending result slots, the local tag broadcast and the registered result tag.
module sanya_tile_broadcast
  import sanya_pkg::*;
#(
  // The parameter overrides the package default of the same name.
  /* verilator lint_off VARHIDDEN */
  parameter int ENTRIES = sanya_pkg::ENTRIES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [ENTRIES-1:0]                    oldest,
  input  logic [ENTRIES-1:0]                    grant,
  input  logic [ENTRIES-1:0][RESULT_SLOTS-1:0]  slot,
  input  logic [ENTRIES-1:0][TAG_W-1:0]         dst_tag,
  output logic [1:0]                            pending_valid,      // [0] this cycle, [1] next cycle
  output logic                                  broadcast_valid,
  output logic [TAG_W-1:0]                      broadcast_tag,
  output logic                                  result_valid,
  output logic [TAG_W-1:0]                      result_tag
);

  logic [1:0][TAG_W-1:0]                        pending_tag;
  logic [ENTRIES-1:0]                           slot_now;
  logic [ENTRIES-1:0][TAG_W-1:0]                now_tag;            // tags that may broadcast this cycle
  logic                                         oldest_now;
  logic [TAG_W-1:0]                             oldest_now_tag;
  logic [TAG_W-1:0]                             granted_tag;
  logic [RESULT_SLOTS-1:0]                      granted_slot;

  // LOCAL BROADCAST
  // This mux is on the wakeup loop. It runs on the oldest request rather than the grant, and its
  // tags are masked from flops beforehand, so it needs no slot check and no final pending mux. An
  // oldest request with slot 0 is refused only while a pending tag holds the cycle, and then its
  // tag is masked.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_now
    assign slot_now[k] = slot[k][0];
    assign now_tag[k] = dst_tag[k] & {TAG_W{slot[k][0] && !pending_valid[0]}};
  end

  assign oldest_now = |(oldest & slot_now);

  always_comb begin
    oldest_now_tag = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      oldest_now_tag |= now_tag[k] & {TAG_W{oldest[k]}};
    end
  end

  assign broadcast_valid = pending_valid[0] || oldest_now;
  assign broadcast_tag = oldest_now_tag | (pending_tag[0] & {TAG_W{pending_valid[0]}});

  // GRANTED RESULT
  always_comb begin
    granted_tag = '0;
    granted_slot = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      granted_tag |= dst_tag[k] & {TAG_W{grant[k]}};
      granted_slot |= slot[k] & {RESULT_SLOTS{grant[k]}};
    end
  end

  // PENDING SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid[0] <= pending_valid[1] || granted_slot[1];
      pending_valid[1] <= granted_slot[2];
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid[1]) begin
      pending_tag[0] <= pending_tag[1];
    end else if (granted_slot[1]) begin
      pending_tag[0] <= granted_tag;
    end
    if (granted_slot[2]) begin
      pending_tag[1] <= granted_tag;
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= broadcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && broadcast_valid) begin
      result_tag <= broadcast_tag;
    end
  end

endmodule
