module sanya_tb_compare
  import sanya_pkg::*;
(
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        core_enable,
  input  logic                        ring_enable,
  input  longint                      cycle,
  input  longint                      ring_cycle,

  // DESIGN OUTPUTS
  input  logic [TILES-1:0]            design_credit_tile,
  input  logic [TILES-1:0]            design_issue_valid,
  input  logic [TILES*OPCODE_W-1:0]   design_issue_opcode,
  input  logic [TILES*ROB_W-1:0]      design_issue_rob,
  input  logic [TILES-1:0]            design_issue_dst_valid,
  input  logic [TILES*TAG_W-1:0]      design_issue_dst_tag,
  input  logic [TILES-1:0]            design_issue_src1_valid,
  input  logic [TILES*TAG_W-1:0]      design_issue_src1_tag,
  input  logic [TILES-1:0]            design_issue_src2_valid,
  input  logic [TILES*TAG_W-1:0]      design_issue_src2_tag,
  input  logic [TILES-1:0]            design_issue_flags_valid,
  input  logic [TILES*TAG_W-1:0]      design_issue_flags_tag,
  input  logic [TILES-1:0]            design_tag_out_valid,
  input  logic [TILES*TAG_W-1:0]      design_tag_out_value,
  input  logic                        design_ring_out_valid,
  input  logic                        design_ring_out_done,
  input  logic                        design_ring_out_write,
  input  logic [HOP_W-1:0]            design_ring_out_hop,
  input  logic [RING_ADDR_W-1:0]      design_ring_out_addr,
  input  logic [RING_DATA_W-1:0]      design_ring_out_data,

  // MODEL OUTPUTS
  input  logic [TILES-1:0]            model_credit_tile,
  input  logic [TILES-1:0]            model_issue_valid,
  input  logic [TILES*OPCODE_W-1:0]   model_issue_opcode,
  input  logic [TILES*ROB_W-1:0]      model_issue_rob,
  input  logic [TILES-1:0]            model_issue_dst_valid,
  input  logic [TILES*TAG_W-1:0]      model_issue_dst_tag,
  input  logic [TILES-1:0]            model_issue_src1_valid,
  input  logic [TILES*TAG_W-1:0]      model_issue_src1_tag,
  input  logic [TILES-1:0]            model_issue_src2_valid,
  input  logic [TILES*TAG_W-1:0]      model_issue_src2_tag,
  input  logic [TILES-1:0]            model_issue_flags_valid,
  input  logic [TILES*TAG_W-1:0]      model_issue_flags_tag,
  input  logic [TILES-1:0]            model_tag_out_valid,
  input  logic [TILES*TAG_W-1:0]      model_tag_out_value,
  input  logic                        model_ring_out_valid,
  input  logic                        model_ring_out_done,
  input  logic                        model_ring_out_write,
  input  logic [HOP_W-1:0]            model_ring_out_hop,
  input  logic [RING_ADDR_W-1:0]      model_ring_out_addr,
  input  logic [RING_DATA_W-1:0]      model_ring_out_data,

  output int                          mismatches
);

  localparam int REPORT_LIMIT = 20;

  int               count = 0;
  logic [TILES-1:0] issue_seen = '0;     // port has shown issue_valid since power-up
  logic [TILES-1:0] tag_out_seen = '0;
  logic             ring_out_seen = 1'b0;

  assign mismatches = count;

  function automatic void report(longint at, string clock_name, string field, int port,
                                 logic [63:0] design_value, logic [63:0] model_value);
    string place;
    count++;
    if (count > REPORT_LIMIT) return;
    place = (port < 0) ? field : $sformatf("%s[%0d]", field, port);
    $display("MISMATCH %s cycle %0d %s: design 'h%0h model 'h%0h", clock_name, at, place,
             design_value, model_value);
  endfunction

  function automatic void check(longint at, string clock_name, string field, int port,
                                logic [63:0] design_value, logic [63:0] model_value);
    if (design_value !== model_value) report(at, clock_name, field, port, design_value, model_value);
  endfunction

  // CORE OUTPUTS
  always @(negedge clk) begin
    if (core_enable) begin
      check(cycle, "clk", "credit_tile", -1, 64'(design_credit_tile), 64'(model_credit_tile));
      check(cycle, "clk", "issue_valid", -1, 64'(design_issue_valid), 64'(model_issue_valid));
      check(cycle, "clk", "tag_out_valid", -1, 64'(design_tag_out_valid), 64'(model_tag_out_valid));
      issue_seen = issue_seen | design_issue_valid;
      tag_out_seen = tag_out_seen | design_tag_out_valid;

      for (int p = 0; p < TILES; p++) begin
        if (issue_seen[p]) begin
          check(cycle, "clk", "issue_opcode", p, 64'(design_issue_opcode[p*OPCODE_W +: OPCODE_W]),
                64'(model_issue_opcode[p*OPCODE_W +: OPCODE_W]));
          check(cycle, "clk", "issue_rob", p, 64'(design_issue_rob[p*ROB_W +: ROB_W]),
                64'(model_issue_rob[p*ROB_W +: ROB_W]));
          check(cycle, "clk", "issue_dst_valid", p, 64'(design_issue_dst_valid[p]),
                64'(model_issue_dst_valid[p]));
          check(cycle, "clk", "issue_dst_tag", p, 64'(design_issue_dst_tag[p*TAG_W +: TAG_W]),
                64'(model_issue_dst_tag[p*TAG_W +: TAG_W]));
          check(cycle, "clk", "issue_src1_valid", p, 64'(design_issue_src1_valid[p]),
                64'(model_issue_src1_valid[p]));
          check(cycle, "clk", "issue_src1_tag", p, 64'(design_issue_src1_tag[p*TAG_W +: TAG_W]),
                64'(model_issue_src1_tag[p*TAG_W +: TAG_W]));
          check(cycle, "clk", "issue_src2_valid", p, 64'(design_issue_src2_valid[p]),
                64'(model_issue_src2_valid[p]));
          check(cycle, "clk", "issue_src2_tag", p, 64'(design_issue_src2_tag[p*TAG_W +: TAG_W]),
                64'(model_issue_src2_tag[p*TAG_W +: TAG_W]));
          check(cycle, "clk", "issue_flags_valid", p, 64'(design_issue_flags_valid[p]),
                64'(model_issue_flags_valid[p]));
          check(cycle, "clk", "issue_flags_tag", p, 64'(design_issue_flags_tag[p*TAG_W +: TAG_W]),
                64'(model_issue_flags_tag[p*TAG_W +: TAG_W]));
        end
        if (tag_out_seen[p]) begin
          check(cycle, "clk", "tag_out_value", p, 64'(design_tag_out_value[p*TAG_W +: TAG_W]),
                64'(model_tag_out_value[p*TAG_W +: TAG_W]));
        end
      end
    end
  end

  // RING OUTPUTS
  always @(negedge ring_clk) begin
    if (ring_enable) begin
      check(ring_cycle, "ring_clk", "ring_out_valid", -1, 64'(design_ring_out_valid),
            64'(model_ring_out_valid));
      ring_out_seen = ring_out_seen | design_ring_out_valid;
      if (ring_out_seen) begin
        check(ring_cycle, "ring_clk", "ring_out_done", -1, 64'(design_ring_out_done),
              64'(model_ring_out_done));
        check(ring_cycle, "ring_clk", "ring_out_write", -1, 64'(design_ring_out_write),
              64'(model_ring_out_write));
        check(ring_cycle, "ring_clk", "ring_out_hop", -1, 64'(design_ring_out_hop),
              64'(model_ring_out_hop));
        check(ring_cycle, "ring_clk", "ring_out_addr", -1, 64'(design_ring_out_addr),
              64'(model_ring_out_addr));
        check(ring_cycle, "ring_clk", "ring_out_data", -1, 64'(design_ring_out_data),
              64'(model_ring_out_data));
      end
    end
  end

endmodule
