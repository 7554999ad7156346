`timescale 1ns/1ps

module gate_scan_shift;

  localparam int CHAINS = 2;

  // The ring clock runs at a period of its own, so that a flip-flop on the wrong clock
  // breaks the pattern of its chain.
  localparam realtime CLK_HALF = 5.0;
  localparam realtime RING_CLK_HALF = 7.0;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int                failures = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(RING_CLK_HALF) ring_clk = ~ring_clk;

  // DESIGN
  // Shift needs the clocks and scan pins only. The functional inputs are left open, since
  // scan_en selects the scan input of every flip-flop.
  /* verilator lint_off PINMISSING */
  `GATE_DESIGN u_design (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
  /* verilator lint_on PINMISSING */

  // ONE CHAIN
  // The chain is flushed with zeros for its expected length plus a quarter, then fed the
  // walking pattern 0011 for twice as long. The length is the delay from the first 1 sent
  // to the first change at scan_out, and every later output bit must then be the bit sent
  // that many cycles earlier, or its complement throughout.
  task automatic shift_chain(input int chain, input string clock_name);
    int    expected;
    int    window;
    int    total;
    int    first;
    int    length;
    int    mismatches;
    logic  inverted;
    string polarity;
    logic  sent[];
    logic  seen[];

    if (!$value$plusargs($sformatf("chain%0d=%%d", chain), expected)) begin
      $fatal(1, "no expected length for chain %0d", chain);
    end
    window = expected + expected / 4 + 16;
    total = 3 * window;
    sent = new[total];
    seen = new[total];

    // SHIFT
    for (int k = 0; k < total; k++) begin
      sent[k] = k < window ? 1'b0 : 1'((k - window) % 4 >= 2);
      if (chain == 0) begin
        @(negedge clk);
      end else begin
        @(negedge ring_clk);
      end
      seen[k] = scan_out[chain];
      scan_in[chain] = sent[k];
    end

    // LENGTH AND POLARITY
    first = -1;
    for (int k = window; k < total; k++) begin
      if (seen[k] !== seen[window - 1]) begin
        first = k;
        break;
      end
    end
    if (first < 0) begin
      $display("chain %0d on %s: no change at scan_out within %0d cycles, %0d flip-flops expected, FAIL",
               chain, clock_name, total, expected);
      failures++;
      return;
    end
    length = first - (window + 2);
    if (length < 1) begin
      $display("chain %0d on %s: scan_out changed %0d cycles after the pattern began, %0d flip-flops expected, FAIL",
               chain, clock_name, first - window, expected);
      failures++;
      return;
    end

    // COMPARE
    inverted = seen[length];
    mismatches = 0;
    for (int k = length; k < total; k++) begin
      if (seen[k] !== (sent[k - length] ^ inverted)) begin
        mismatches++;
      end
    end
    polarity = inverted === 1'b1 ? "inverted" : "not inverted";
    $display("chain %0d on %s: length %0d, %0d flip-flops expected, %s, %0d mismatches in %0d cycles, %s",
             chain, clock_name, length, expected, polarity,
             mismatches, total - length,
             length == expected && mismatches == 0 && !$isunknown(inverted) ? "PASS" : "FAIL");
    if (length != expected || mismatches != 0 || $isunknown(inverted)) begin
      failures++;
    end
  endtask

  // BOTH CHAINS
  initial begin
    fork
      shift_chain(0, "clk");
      shift_chain(1, "ring_clk");
    join
    $display("scan shift: %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
