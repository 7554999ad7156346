// Ring stage of a tile with its enable and occupancy registers.
module sanya_tile_ring_node
  import sanya_pkg::*;
(
  // CORE SIDE
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [OCCUPANCY_W-1:0]                occupancy,

  // RING
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic                                  ring_in_valid,
  input  logic                                  ring_in_done,
  input  logic                                  ring_in_write,
  input  logic [HOP_W-1:0]                      ring_in_hop,
  input  logic [RING_ADDR_W-1:0]                ring_in_addr,
  input  logic [RING_DATA_W-1:0]                ring_in_data,
  output logic                                  ring_out_valid,
  output logic                                  ring_out_done,
  output logic                                  ring_out_write,
  output logic [HOP_W-1:0]                      ring_out_hop,
  output logic [RING_ADDR_W-1:0]                ring_out_addr,
  output logic [RING_DATA_W-1:0]                ring_out_data,
  output logic                                  ring_enable
);

  localparam logic [RING_ADDR_W-1:0] CONTROL = RING_ADDR_W'(0);
  localparam logic [RING_ADDR_W-1:0] STATUS = RING_ADDR_W'(1);

  logic [OCCUPANCY_W-1:0]                       occupancy_shadow;
  logic                                         answer;
  logic [RING_DATA_W-1:0]                       read_data;

  // OCCUPANCY COPY
  sanya_status_copy #(
    .WIDTH (OCCUPANCY_W)
  ) u_occupancy_copy (
    .clk        (clk),
    .rst_n      (rst_n),
    .value      (occupancy),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .shadow     (occupancy_shadow)
  );

  // REGISTER READ
  assign answer = !ring_in_done && ring_in_hop == '0;

  always_comb begin
    read_data = '0;
    if (ring_in_addr == CONTROL) begin
      read_data[0] = ring_enable;
    end else if (ring_in_addr == STATUS) begin
      read_data[OCCUPANCY_W-1:0] = occupancy_shadow;
    end
  end

  // CONTROL REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_enable <= 1'b1;
    end else if (ring_in_valid && answer && ring_in_write && ring_in_addr == CONTROL) begin
      ring_enable <= ring_in_data[0];
    end
  end

  // STAGE REGISTER
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && ring_in_valid) begin
      ring_out_done <= ring_in_done || answer;
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      if (ring_in_done || answer) begin
        ring_out_hop <= ring_in_hop;
      end else begin
        ring_out_hop <= ring_in_hop - 1'b1;
      end
      if (answer && !ring_in_write) begin
        ring_out_data <= read_data;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
