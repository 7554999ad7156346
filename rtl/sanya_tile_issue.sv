// Issue payload registers that drive the port.
module sanya_tile_issue
  import sanya_pkg::*;
#(
  // The parameter overrides the package default of the same name.
  /* verilator lint_off VARHIDDEN */
  parameter int ENTRIES = sanya_pkg::ENTRIES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [ENTRIES-1:0]                    grant,

  // ENTRY PAYLOAD
  input  logic [ENTRIES-1:0][SOURCES-1:0]       src_valid,
  input  logic [ENTRIES-1:0][SOURCES-1:0][TAG_W-1:0] src_tag,
  input  logic [ENTRIES-1:0]                    dst_valid,
  input  logic [ENTRIES-1:0][TAG_W-1:0]         dst_tag,
  input  logic [ENTRIES-1:0][ROB_W-1:0]         rob,
  input  logic [ENTRIES-1:0][OPCODE_W-1:0]      opcode,

  // PORT
  output logic                                  issue_valid,
  output logic [OPCODE_W-1:0]                   issue_opcode,
  output logic [ROB_W-1:0]                      issue_rob,
  output logic                                  issue_dst_valid,
  output logic [TAG_W-1:0]                      issue_dst_tag,
  output logic [SOURCES-1:0]                    issue_src_valid,
  output logic [SOURCES-1:0][TAG_W-1:0]         issue_src_tag
);

  logic                                         issue;
  logic [SOURCES-1:0]                           selected_src_valid;
  logic [SOURCES-1:0][TAG_W-1:0]                selected_src_tag;
  logic                                         selected_dst_valid;
  logic [TAG_W-1:0]                             selected_dst_tag;
  logic [ROB_W-1:0]                             selected_rob;
  logic [OPCODE_W-1:0]                          selected_opcode;

  assign issue = |grant;

  // PAYLOAD MUX
  always_comb begin
    selected_src_valid = '0;
    selected_src_tag = '0;
    selected_dst_valid = 1'b0;
    selected_dst_tag = '0;
    selected_rob = '0;
    selected_opcode = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (grant[k]) begin
        selected_src_valid |= src_valid[k];
        selected_src_tag |= src_tag[k];
        selected_dst_valid |= dst_valid[k];
        selected_dst_tag |= dst_tag[k];
        selected_rob |= rob[k];
        selected_opcode |= opcode[k];
      end
    end
  end

  // PAYLOAD REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && issue) begin
      issue_src_valid <= selected_src_valid;
      issue_src_tag <= selected_src_tag;
      issue_dst_valid <= selected_dst_valid;
      issue_dst_tag <= selected_dst_tag;
      issue_rob <= selected_rob;
      issue_opcode <= selected_opcode;
    end
  end

endmodule
