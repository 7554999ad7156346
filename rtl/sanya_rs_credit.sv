// Free-entry counts, registered credits and steering windows of the tiles.
module sanya_rs_credit
  import sanya_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,              // synchronous to clk, active low

  // TILE STATE
  input  logic [TILES-1:0]            ring_enable,        // ring_clk domain
  input  logic [TILES*2-1:0]          take_valid,         // D1 deliveries, two per tile
  input  logic [TILES-1:0]            issue_valid,

  // TO RENAME
  output logic [TILES-1:0]            credit_tile,

  // TO STEERING
  output logic [TILES-1:0]            in_steering,
  output logic [TILES-1:0]            room_one,           // free count above 0
  output logic [TILES-1:0]            room_two,           // free count above 1
  output logic [TILES/2*5-1:0]        pair_lead           // per pair, F(2k) - F(2k+1) >= d for d = -2 to 2
);

  localparam int PAIRS = TILES / 2;
  localparam int SPREAD = 5;

  logic [TILES-1:0]                   enable;
  logic [TILES-1:0][STEER_GRACE-1:0]  enable_history;
  logic [TILES-1:0][COUNT_W-1:0]      free_count;
  logic [TILES-1:0][COUNT_W-1:0]      free_next;
  logic [TILES-1:0]                   credit_next;

  // ENABLE SYNCHRONIZERS
  for (genvar t = 0; t < TILES; t++) begin : gen_enable_sync
    sanya_sync #(
      .RESET_VALUE (1'b0)
    ) u_enable_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (ring_enable[t]),
      .q     (enable[t])
    );
  end

  // STEERING WINDOW
  // A tile stays in steering for four cycles after its enable falls, so groups sent on its last credit still land.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_history <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        enable_history[t] <= {enable_history[t][STEER_GRACE-2:0], enable[t]};
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      in_steering[t] = enable[t] | (|enable_history[t]);
    end
  end

  // FREE COUNT AND CREDIT
  // Every outcome is formed from the count register, so only a select waits for the takes of steering.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      case ({take_valid[2*t+1], take_valid[2*t], issue_valid[t]})
        3'b001: begin
          free_next[t] = free_count[t] + COUNT_W'(1);
          credit_next[t] = free_count[t] >= COUNT_W'(CREDIT_THRESHOLD - 1);
        end
        3'b000, 3'b011: begin
          free_next[t] = free_count[t];
          credit_next[t] = free_count[t] >= COUNT_W'(CREDIT_THRESHOLD);
        end
        3'b010, 3'b111: begin
          free_next[t] = free_count[t] - COUNT_W'(1);
          credit_next[t] = free_count[t] >= COUNT_W'(CREDIT_THRESHOLD + 1);
        end
        default: begin
          free_next[t] = free_count[t] - COUNT_W'(2);
          credit_next[t] = free_count[t] >= COUNT_W'(CREDIT_THRESHOLD + 2);
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        free_count[t] <= COUNT_W'(ENTRIES);
      end
      credit_tile <= '0;
    end else begin
      free_count <= free_next;
      credit_tile <= enable & credit_next;
    end
  end

  // ROOM FLAGS
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      room_one[t] = free_count[t] != '0;
      room_two[t] = free_count[t] > COUNT_W'(1);
    end
  end

  // PAIR BALANCE
  // Bit d compares F(a) + 2 with F(b) + d, which is F(a) - F(b) >= d - 2 without a sign.
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      for (int d = 0; d < SPREAD; d++) begin
        pair_lead[k*SPREAD+d] = ({1'b0, free_count[2*k]} + (COUNT_W+1)'(2)) >= ({1'b0, free_count[2*k+1]} + (COUNT_W+1)'(d));
      end
    end
  end

endmodule
