// One row of the ready scoreboard: its table bits, their next state and every read of the row.
module sanya_rs_scoreboard_row
  import sanya_pkg::*;
#(
  parameter int READS = 3 * LANES,
  parameter int SETS = TILES + LOAD_BUSES,
  parameter int CLEARS = LANES,
  parameter int COLUMNS = 16
) (
  input  logic                                    clk,
  input  logic                                    rst_n,              // synchronous to clk, active low

  // SETS AND PENDING CLEARS, DECODED
  input  logic [SETS-1:0]                         set_row,            // set k targets this row
  input  logic [SETS-1:0][COLUMNS-1:0]            set_column,
  input  logic [CLEARS-1:0]                       pending_row,
  input  logic [CLEARS-1:0][COLUMNS-1:0]          pending_column,
  input  logic [CLEARS-1:0][TILE_W-1:0]           pending_producer,

  // READS, DECODED
  input  logic [READS-1:0]                        read_row,           // read r is of this row
  input  logic [READS-1:0][COLUMNS-1:0]           read_column,

  // D1 TERMS
  output logic [READS-1:0]                        term_ready,         // zero unless read r is of this row
  output logic [READS-1:0][TILE_W-1:0]            term_producer
);

  logic [COLUMNS-1:0]                             ready;
  logic [TILE_W-1:0][COLUMNS-1:0]                 producer;           // one plane per bit
  logic [COLUMNS-1:0]                             ready_next;
  logic [TILE_W-1:0][COLUMNS-1:0]                 producer_next;
  logic [COLUMNS-1:0]                             set_hit;
  logic [CLEARS-1:0][COLUMNS-1:0]                 pending_hit;
  logic [COLUMNS-1:0]                             pending_any;

  logic [READS-1:0]                               early_row;          // D0 read registers
  logic [READS-1:0]                               early_ready;
  logic [READS-1:0][TILE_W-1:0]                   early_producer;

  // NEXT STATE
  // A set of this cycle is younger than the pending clear and wins.
  always_comb begin
    set_hit = '0;
    pending_any = '0;
    for (int k = 0; k < SETS; k++) begin
      set_hit = set_hit | ({COLUMNS{set_row[k]}} & set_column[k]);
    end
    for (int k = 0; k < CLEARS; k++) begin
      pending_hit[k] = {COLUMNS{pending_row[k]}} & pending_column[k];
      pending_any = pending_any | pending_hit[k];
    end
    ready_next = (ready & ~pending_any) | set_hit;
    for (int b = 0; b < TILE_W; b++) begin
      producer_next[b] = producer[b] & ~pending_any;
      for (int k = 0; k < CLEARS; k++) begin
        producer_next[b] = producer_next[b] | (pending_hit[k] & {COLUMNS{pending_producer[k][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '1;
      producer <= '0;
    end else begin
      ready <= ready_next;
      producer <= producer_next;
    end
  end

  // READ OF THE NEXT STATE
  // A read made while the core is in reset belongs to a lane that the reset has made invalid, so the read
  // registers need none.
  always_ff @(posedge clk) begin
    for (int r = 0; r < READS; r++) begin
      early_row[r] <= read_row[r];
      early_ready[r] <= |(read_column[r] & ready_next);
      for (int b = 0; b < TILE_W; b++) begin
        early_producer[r][b] <= |(read_column[r] & producer_next[b]);
      end
    end
  end

  // D1 TERMS
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      term_ready[r] = early_row[r] & early_ready[r];
      term_producer[r] = {TILE_W{early_row[r]}} & early_producer[r];
    end
  end

endmodule
