// Ring controller node at hop 0 with the affinity control and the credit status.
module sanya_rs_controller
  import sanya_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                        clk,
  input  logic                        rst_n,              // synchronous to clk, active low
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,         // synchronous to ring_clk, active low

  // CORE SIDE
  input  logic [TILES-1:0]            credit_tile,
  output logic                        affinity,           // clk domain

  // RING
  input  logic                        ring_in_valid,
  input  logic                        ring_in_done,
  input  logic                        ring_in_write,
  input  logic [HOP_W-1:0]            ring_in_hop,
  input  logic [RING_ADDR_W-1:0]      ring_in_addr,
  input  logic [RING_DATA_W-1:0]      ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_done,
  output logic                        ring_out_write,
  output logic [HOP_W-1:0]            ring_out_hop,
  output logic [RING_ADDR_W-1:0]      ring_out_addr,
  output logic [RING_DATA_W-1:0]      ring_out_data
);

  localparam logic [RING_ADDR_W-1:0] CONTROL_ADDR = RING_ADDR_W'(0);
  localparam logic [RING_ADDR_W-1:0] STATUS_ADDR = RING_ADDR_W'(1);

  logic                               affinity_control;   // ring_clk domain
  logic                               core_in_reset;
  logic                               core_in_reset_ring;
  logic [TILES-1:0]                   credit_shadow;
  logic                               answer;
  logic [RING_DATA_W-1:0]             read_data;

  // CORE RESET FLAG
  always_ff @(posedge clk) begin
    core_in_reset <= ~rst_n;
  end

  sanya_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_in_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_in_reset),
    .q     (core_in_reset_ring)
  );

  // CREDIT STATUS
  sanya_status_copy #(
    .WIDTH (TILES)
  ) u_credit_copy (
    .clk        (clk),
    .rst_n      (rst_n),
    .value      (credit_tile),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .shadow     (credit_shadow)
  );

  // AFFINITY CONTROL
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      affinity_control <= 1'b1;
    end else if (answer && ring_in_write && ring_in_addr == CONTROL_ADDR) begin
      affinity_control <= ring_in_data[0];
    end
  end

  sanya_sync #(
    .RESET_VALUE (1'b1)
  ) u_affinity_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (affinity_control),
    .q     (affinity)
  );

  // REGISTER READ
  always_comb begin
    read_data = '0;
    if (ring_in_addr == CONTROL_ADDR) begin
      read_data[0] = affinity_control;
    end
    if (ring_in_addr == STATUS_ADDR) begin
      read_data[0] = core_in_reset_ring;
      read_data[8 +: TILES] = credit_shadow;
    end
  end

  // RING STAGE
  assign answer = ring_in_valid && !ring_in_done && ring_in_hop == '0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && ring_in_valid) begin
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      if (ring_in_done) begin
        ring_out_done <= 1'b1;
        ring_out_hop <= ring_in_hop;
        ring_out_data <= ring_in_data;
      end else if (ring_in_hop != '0) begin
        ring_out_done <= 1'b0;
        ring_out_hop <= ring_in_hop - 1'b1;
        ring_out_data <= ring_in_data;
      end else begin
        ring_out_done <= 1'b1;
        ring_out_hop <= ring_in_hop;
        ring_out_data <= ring_in_write ? ring_in_data : read_data;
      end
    end
  end

endmodule
