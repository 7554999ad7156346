// Copies a multi-bit core status value into a ring-domain shadow by request and acknowledge.
module sanya_status_copy #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,          // synchronous to clk, active low
  input  logic [WIDTH-1:0] value,          // clk domain
  input  logic             ring_clk,
  input  logic             ring_rst_n,     // synchronous to ring_clk, active low
  output logic [WIDTH-1:0] shadow          // ring_clk domain
);

  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic [WIDTH-1:0] hold;

  // CORE SIDE
  sanya_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      hold <= '0;
    end else if (request_synced != acknowledge) begin
      acknowledge <= request_synced;
      hold <= value;
    end
  end

  // RING SIDE
  sanya_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // The hold register is stable whenever the synchronized acknowledge equals the request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      shadow <= '0;
    end else if (acknowledge_synced == request) begin
      request <= ~request;
      shadow <= hold;
    end
  end

endmodule
