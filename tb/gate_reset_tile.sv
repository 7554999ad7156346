`timescale 1ns/1ps

module gate_reset_tile;

  localparam realtime CLK_HALF = 0.5555;
  localparam realtime RING_CLK_HALF = 2.5;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RUN_RING_CYCLES = 16;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [1:0]  scan_in = '0;
  wire  [1:0]  scan_out;

  logic [5:0]  lane_src1_valid = '0;
  logic [47:0] lane_src1_tag = '0;
  logic [5:0]  lane_src1_ready = '0;
  logic [5:0]  lane_src2_valid = '0;
  logic [47:0] lane_src2_tag = '0;
  logic [5:0]  lane_src2_ready = '0;
  logic [5:0]  lane_flags_valid = '0;
  logic [47:0] lane_flags_tag = '0;
  logic [5:0]  lane_flags_ready = '0;
  logic [5:0]  lane_dst_valid = '0;
  logic [47:0] lane_dst_tag = '0;
  logic [47:0] lane_rob = '0;
  logic [71:0] lane_opcode = '0;
  logic [11:0] lane_latency = '0;
  logic [1:0]  take_valid = '0;
  logic [5:0]  take_lane = '0;
  logic [8:0]  spine_valid = '0;
  logic [71:0] spine_tag = '0;

  wire         issue_valid;
  wire  [11:0] issue_opcode;
  wire  [7:0]  issue_rob;
  wire         issue_dst_valid;
  wire  [7:0]  issue_dst_tag;
  wire         issue_src1_valid;
  wire  [7:0]  issue_src1_tag;
  wire         issue_src2_valid;
  wire  [7:0]  issue_src2_tag;
  wire         issue_flags_valid;
  wire  [7:0]  issue_flags_tag;
  wire         result_valid;
  wire  [7:0]  result_tag;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_done = 1'b0;
  logic        ring_in_write = 1'b0;
  logic [3:0]  ring_in_hop = '0;
  logic [3:0]  ring_in_addr = '0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire         ring_out_done;
  wire         ring_out_write;
  wire  [3:0]  ring_out_hop;
  wire  [3:0]  ring_out_addr;
  wire  [15:0] ring_out_data;
  wire         ring_enable;

  sanya_tile u_design (.*);

  always #(CLK_HALF) clk = ~clk;
  always #(RING_CLK_HALF) ring_clk = ~ring_clk;

  // CHECKS
  int         unknown = 0;
  int         wrong = 0;
  bit         reported[4];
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

  // A registered output takes its reset value at the first rising edge with the reset low,
  // so checking begins after the second.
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
  // issue_valid frees an entry in the top's count and qualifies the issue payload.
  // result_valid qualifies the result tag for the spine register.
  // ring_out_valid qualifies the ring packet.
  // ring_enable gates the tile's credit and steering at the top.
  always @(negedge clk) begin
    if (core_edges[1]) begin
      check(0, "issue_valid", issue_valid, 1'b0, !rst_n);
      check(1, "result_valid", result_valid, 1'b0, !rst_n);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges[1]) begin
      check(2, "ring_out_valid", ring_out_valid, 1'b0, !ring_rst_n);
      check(3, "ring_enable", ring_enable, 1'b1, !ring_rst_n);
    end
  end

  // SEQUENCE
  // Every flip-flop starts unknown. Both resets are held low for four ring cycles with
  // both clocks running and then released at a falling edge of their own clock, since
  // the tile's resets arrive already synchronized.
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    $display("reset check: %0d control outputs unknown, %0d with a wrong reset value", unknown, wrong);
    $display("reset check: %s", unknown == 0 && wrong == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
