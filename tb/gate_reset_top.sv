`timescale 1ns/1ps

module gate_reset_top;

  localparam realtime CLK_HALF = 0.5555;
  localparam realtime RING_CLK_HALF = 2.5;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RUN_RING_CYCLES = 16;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [1:0]   scan_in = '0;
  wire  [1:0]   scan_out;

  logic [5:0]   dispatch_valid = '0;
  logic [11:0]  dispatch_type = '0;
  logic [5:0]   dispatch_src1_valid = '0;
  logic [47:0]  dispatch_src1_tag = '0;
  logic [5:0]   dispatch_src2_valid = '0;
  logic [47:0]  dispatch_src2_tag = '0;
  logic [5:0]   dispatch_flags_valid = '0;
  logic [47:0]  dispatch_flags_tag = '0;
  logic [5:0]   dispatch_dst_valid = '0;
  logic [47:0]  dispatch_dst_tag = '0;
  logic [47:0]  dispatch_rob = '0;
  logic [71:0]  dispatch_opcode = '0;
  logic [11:0]  dispatch_latency = '0;
  wire  [7:0]   credit_tile;

  wire  [7:0]   issue_valid;
  wire  [95:0]  issue_opcode;
  wire  [63:0]  issue_rob;
  wire  [7:0]   issue_dst_valid;
  wire  [63:0]  issue_dst_tag;
  wire  [7:0]   issue_src1_valid;
  wire  [63:0]  issue_src1_tag;
  wire  [7:0]   issue_src2_valid;
  wire  [63:0]  issue_src2_tag;
  wire  [7:0]   issue_flags_valid;
  wire  [63:0]  issue_flags_tag;

  logic [1:0]   tag_in_valid = '0;
  logic [15:0]  tag_in_value = '0;
  wire  [7:0]   tag_out_valid;
  wire  [63:0]  tag_out_value;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_done = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [3:0]   ring_in_hop = '0;
  logic [3:0]   ring_in_addr = '0;
  logic [15:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire          ring_out_done;
  wire          ring_out_write;
  wire  [3:0]   ring_out_hop;
  wire  [3:0]   ring_out_addr;
  wire  [15:0]  ring_out_data;

  sanya_rs u_design (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(RING_CLK_HALF) ring_clk = ~ring_clk;

  // CHECKS
  int         unknown = 0;
  int         wrong = 0;
  bit         reported[25];
  logic [1:0] core_edges = '0;
  logic [1:0] ring_edges = '0;

  task automatic check(input int index, input string name, input logic value, input logic reset_value, input logic in_reset);
    if ($isunknown(value)) begin
      if (!reported[index]) begin
        $display("unknown: %s is %b at %0.3f ns%s", name, value, $realtime, in_reset ? ", in reset" : "");
        reported[index] = 1'b1;
        unknown++;
      end
    end else if (in_reset && value !== reset_value) begin
      if (!reported[index]) begin
        $display("wrong: %s is %b in reset, %b expected, at %0.3f ns", name, value, reset_value, $realtime);
        reported[index] = 1'b1;
        wrong++;
      end
    end
  endtask

  // The synchronized resets assert with the pins, and a registered output takes its reset
  // value at the first rising edge after that, so checking begins after the second.
  always @(posedge clk) begin
    if (!rst_n && !core_edges[1]) begin
      core_edges <= core_edges + 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && !ring_edges[1]) begin
      ring_edges <= ring_edges + 1'b1;
    end
  end

  // CONTROL OUTPUTS
  // credit_tile lets rename dispatch to a port type.
  // issue_valid starts an execution unit and qualifies the issue payload.
  // tag_out_valid wakes up consumers outside the block and qualifies the tag value.
  // ring_out_valid qualifies the ring packet.
  always @(negedge clk) begin
    if (core_edges[1]) begin
      for (int t = 0; t < 8; t++) begin
        check(t, $sformatf("credit_tile[%0d]", t), credit_tile[t], 1'b0, !rst_n);
        check(8 + t, $sformatf("issue_valid[%0d]", t), issue_valid[t], 1'b0, !rst_n);
        check(16 + t, $sformatf("tag_out_valid[%0d]", t), tag_out_valid[t], 1'b0, !rst_n);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges[1]) begin
      check(24, "ring_out_valid", ring_out_valid, 1'b0, !ring_rst_n);
    end
  end

  // SEQUENCE
  // Every flip-flop starts unknown. Both reset pins are held low for four ring cycles with
  // both clocks running and released together away from either clock's edges, since the
  // top synchronizes them itself.
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (RUN_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    $display("reset check: %0d control outputs unknown, %0d with a wrong reset value", unknown, wrong);
    $display("reset check: %s", unknown == 0 && wrong == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
