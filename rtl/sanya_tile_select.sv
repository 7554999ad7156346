// Age matrix, oldest-ready select and the result-slot check of the grant.
module sanya_tile_select
  import sanya_pkg::*;
#(
  // The parameter overrides the package default of the same name.
  /* verilator lint_off VARHIDDEN */
  parameter int ENTRIES = sanya_pkg::ENTRIES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                                  clk,
  input  logic [ENTRIES-1:0]                    write,
  input  logic [ENTRIES-1:0]                    request,
  input  logic [ENTRIES-1:0][RESULT_SLOTS-1:0]  slot,
  input  logic [1:0]                            pending_valid,      // [0] this cycle, [1] next cycle
  output logic [ENTRIES-1:0]                    oldest,
  output logic [ENTRIES-1:0]                    grant
);

  logic [ENTRIES-1:0][ENTRIES-1:0]              older;              // older[k][i]: entry i is older than entry k
  logic [ENTRIES-1:0]                           blocked;
  logic [ENTRIES-1:0]                           slot_free;

  // AGE MATRIX
  // Only the pairs i < j are stored, as "entry i is older than entry j". A written entry becomes
  // younger than every other entry, which matches the full matrix for every valid pair, and take 0
  // always lands below take 1. The bits have no reset because a pair is written whenever either of
  // its entries is allocated, and an entry never requests before that.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_column
      if (i < j) begin : g_pair
        logic lower_older;

        always_ff @(posedge clk) begin
          if (write[j]) begin
            lower_older <= 1'b1;
          end else if (write[i]) begin
            lower_older <= 1'b0;
          end
        end

        assign older[j][i] = lower_older;
        assign older[i][j] = ~lower_older;
      end else if (i == j) begin : g_self
        assign older[i][i] = 1'b0;
      end
    end
  end

  // OLDEST REQUEST
  for (genvar k = 0; k < ENTRIES; k++) begin : g_oldest
    assign blocked[k] = |(request & older[k]);
  end

  assign oldest = request & ~blocked;

  // RESULT-SLOT CHECK
  for (genvar k = 0; k < ENTRIES; k++) begin : g_slot
    assign slot_free[k] = !(slot[k][0] && pending_valid[0]) && !(slot[k][1] && pending_valid[1]);
  end

  assign grant = oldest & slot_free;

endmodule
