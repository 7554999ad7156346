// Copies a multi-bit core status value into a ring-domain shadow by request and acknowledge.
// The handshake runs through a reset of either domain alone: a core reset makes the core side
// acknowledge with the value 0, and a ring reset leaves the ring side running. Only while both
// domains are in reset does the ring side restart it from a known state.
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
  logic             core_reset;
  logic             core_reset_synced;
  logic             primed;
  logic             restart;

  // CORE SIDE
  sanya_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  // The hold register changes only when the acknowledge does. In reset the core side still
  // acknowledges every request, with the value 0.
  always_ff @(posedge clk) begin
    if (!rst_n || request_synced != acknowledge) begin
      acknowledge <= request_synced;
    end
    if (request_synced != acknowledge) begin
      hold <= rst_n ? value : '0;
    end
  end

  always_ff @(posedge clk) begin
    core_reset <= !rst_n;
  end

  // RING SIDE
  sanya_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  sanya_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (core_reset),
    .q     (core_reset_synced)
  );

  // With both domains in reset the ring side clears the shadow and the request. Its first
  // request after that only primes the hold register, and the shadow takes the hold register
  // from the second on.
  assign restart = !ring_rst_n && core_reset_synced;

  always_ff @(posedge ring_clk) begin
    if (restart) begin
      request <= 1'b0;
      primed <= 1'b0;
      shadow <= '0;
    end else if (acknowledge_synced == request) begin
      request <= ~request;
      primed <= 1'b1;
      if (primed) begin
        shadow <= hold;
      end
    end
  end

endmodule
