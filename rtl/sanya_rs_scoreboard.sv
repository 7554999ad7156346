// Ready bit and producer tile of every physical register.
module sanya_rs_scoreboard
  import sanya_pkg::*;
#(
  parameter int READS = 3 * LANES,
  parameter int SETS = TILES + LOAD_BUSES,
  parameter int CLEARS = LANES
) (
  input  logic                        clk,
  input  logic                        rst_n,              // synchronous to clk, active low

  // READ PORTS
  input  logic [READS*TAG_W-1:0]      read_tag,           // dispatch pins
  input  logic [READS*TYPE_W-1:0]     read_type_d0,       // port type k of the reading lane, D0 registers
  output logic [READS-1:0]            read_ready,         // in D1, as the table stands at the start of D1
  output logic [READS-1:0]            read_first,         // producer is tile 2k
  output logic [READS-1:0]            read_second,        // producer is tile 2k+1

  // SETS FROM THE SPINE REGISTER
  input  logic [SETS-1:0]             set_valid,
  input  logic [SETS*TAG_W-1:0]       set_tag,

  // CLEARS FROM D1
  input  logic [CLEARS-1:0]           clear_valid,
  input  logic [CLEARS*TAG_W-1:0]     clear_tag,
  input  logic [CLEARS*TYPE_W-1:0]    clear_type,         // the producer tile is {type, second}
  input  logic [CLEARS-1:0]           clear_second        // late in D1
);

  localparam int COLUMN_W = TAG_W / 2;
  localparam int COLUMNS = 1 << COLUMN_W;
  localparam int ROWS = REGS / COLUMNS;
  localparam int ROW_W = TAG_W - COLUMN_W;

  logic [SETS-1:0][ROWS-1:0]          set_row;
  logic [SETS-1:0][COLUMNS-1:0]       set_column;
  logic [CLEARS-1:0][ROWS-1:0]        pending_row;
  logic [CLEARS-1:0][COLUMNS-1:0]     pending_column;

  logic [CLEARS-1:0]                  clear_kept;
  logic [CLEARS-1:0]                  pending_valid;      // clears of the previous cycle
  logic [CLEARS-1:0][TAG_W-1:0]       pending_tag;
  logic [CLEARS-1:0][TILE_W-1:0]      pending_producer;

  logic [ROWS-1:0][READS-1:0]         row_read;           // one-hot row of each read
  logic [READS-1:0][COLUMNS-1:0]      read_column;
  logic [ROWS-1:0][SETS-1:0]          row_set;
  logic [ROWS-1:0][CLEARS-1:0]        row_pending;
  logic [ROWS-1:0][READS-1:0]         term_ready;         // D1 terms of each row slice
  logic [ROWS-1:0][READS-1:0][TILE_W-1:0] term_producer;

  logic [READS-1:0][CLEARS-1:0]       read_clear;
  logic [READS-1:0][CLEARS-1:0]       early_clear;        // D0 register

  logic [READS-1:0]                   read_cleared;
  logic [READS-1:0]                   table_ready;
  logic [READS-1:0][TILE_W-1:0]       table_producer;
  logic [READS-1:0][CLEARS-1:0]       clear_pair;         // pending clear k is of the reading lane's type

  // CLEARS OF THE GROUP IN D1
  // Of two lanes of a group with one destination only the younger is kept, so the kept clears never share a tag.
  always_comb begin
    for (int k = 0; k < CLEARS; k++) begin
      clear_kept[k] = clear_valid[k];
      for (int j = k + 1; j < CLEARS; j++) begin
        clear_kept[k] = clear_kept[k] & ~(clear_valid[j] & (clear_tag[j*TAG_W +: TAG_W] == clear_tag[k*TAG_W +: TAG_W]));
      end
    end
  end

  // SET AND CLEAR DECODE
  always_comb begin
    for (int h = 0; h < ROWS; h++) begin
      for (int k = 0; k < SETS; k++) begin
        set_row[k][h] = set_valid[k] & (set_tag[k*TAG_W+COLUMN_W +: TAG_W-COLUMN_W] == (TAG_W-COLUMN_W)'(h));
      end
      for (int k = 0; k < CLEARS; k++) begin
        pending_row[k][h] = pending_valid[k] & (pending_tag[k][TAG_W-1:COLUMN_W] == (TAG_W-COLUMN_W)'(h));
      end
    end
    for (int l = 0; l < COLUMNS; l++) begin
      for (int k = 0; k < SETS; k++) begin
        set_column[k][l] = set_tag[k*TAG_W +: COLUMN_W] == COLUMN_W'(l);
      end
      for (int k = 0; k < CLEARS; k++) begin
        pending_column[k][l] = pending_tag[k][COLUMN_W-1:0] == COLUMN_W'(l);
      end
    end
  end

  // PENDING CLEARS
  // The producer tile is the last result of steering, so each clear reaches the table one cycle late, from the
  // pending registers. A set in the cycle of the D1 clear itself is applied first and cleared a cycle later, so
  // the clear wins as it should.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= clear_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLEARS; k++) begin
      pending_tag[k] <= clear_tag[k*TAG_W +: TAG_W];
      pending_producer[k] <= {clear_type[k*TYPE_W +: TYPE_W], clear_second[k]};
    end
  end

  // READ DECODE
  // The read runs in the pin cycle, which leaves it less than half a cycle. Each tag is decoded into a row and
  // a column. The pin cycle selects the tag's column in all 16 rows and registers the 16 results with the
  // decoded row, and D1 picks the row. The pin cycle thus has one AND-OR of 16 behind the column decode.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      for (int h = 0; h < ROWS; h++) begin
        row_read[h][r] = read_tag[r*TAG_W+COLUMN_W +: ROW_W] == ROW_W'(h);
      end
      for (int l = 0; l < COLUMNS; l++) begin
        read_column[r][l] = read_tag[r*TAG_W +: COLUMN_W] == COLUMN_W'(l);
      end
    end
  end

  // ROW SLICES
  // Each row keeps its table bits beside the reads of that row and their D0 registers, so that a table bit's
  // fan-out to the 18 reads stays within its slice. The next state is formed from registers early in the cycle
  // and takes in the sets of this cycle and the pending clears. Only the clears of the group now in D1 remain.
  for (genvar h = 0; h < ROWS; h++) begin : g_row
    always_comb begin
      for (int k = 0; k < SETS; k++) begin
        row_set[h][k] = set_row[k][h];
      end
      for (int k = 0; k < CLEARS; k++) begin
        row_pending[h][k] = pending_row[k][h];
      end
    end

    sanya_rs_scoreboard_row #(
      .READS          (READS),
      .SETS           (SETS),
      .CLEARS         (CLEARS),
      .COLUMNS        (COLUMNS)
    ) u_row (
      .clk            (clk),
      .rst_n          (rst_n),
      .set_row        (row_set[h]),
      .set_column     (set_column),
      .pending_row    (row_pending[h]),
      .pending_column (pending_column),
      .pending_producer (pending_producer),
      .read_row       (row_read[h]),
      .read_column    (read_column),
      .term_ready     (term_ready[h]),
      .term_producer  (term_producer[h])
    );
  end

  // CLEARS OF THE GROUP IN D1
  // The clears of this cycle are known from registers, so their compares settle before the read. Their targets
  // are known only at the end of the cycle, and D1 takes them from the pending registers.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      for (int k = 0; k < CLEARS; k++) begin
        read_clear[r][k] = clear_kept[k] & (clear_tag[k*TAG_W +: TAG_W] == read_tag[r*TAG_W +: TAG_W]);
      end
    end
  end

  // D0 CLEAR REGISTERS
  // A read made while the core is in reset belongs to a lane that the reset has made invalid, so these need none.
  always_ff @(posedge clk) begin
    early_clear <= read_clear;
  end

  // D1 PAIR MATCH
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      for (int k = 0; k < CLEARS; k++) begin
        clear_pair[r][k] = pending_producer[k][TILE_W-1:1] == read_type_d0[r*TYPE_W +: TYPE_W];
      end
      read_cleared[r] = |early_clear[r];
    end
  end

  // D1 RESULT
  // Only the slice of the registered row gives a term, so the OR of the slices picks the row. A tag cleared by
  // the previous group takes that lane's target from the pending register.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      table_ready[r] = 1'b0;
      table_producer[r] = '0;
      for (int h = 0; h < ROWS; h++) begin
        table_ready[r] = table_ready[r] | term_ready[h][r];
        table_producer[r] = table_producer[r] | term_producer[h][r];
      end
      read_ready[r] = table_ready[r] & ~read_cleared[r];
      read_first[r] = ~read_cleared[r] & (table_producer[r] == {read_type_d0[r*TYPE_W +: TYPE_W], 1'b0});
      read_second[r] = ~read_cleared[r] & (table_producer[r] == {read_type_d0[r*TYPE_W +: TYPE_W], 1'b1});
      for (int k = 0; k < CLEARS; k++) begin
        read_first[r] = read_first[r] | (early_clear[r][k] & clear_pair[r][k] & ~pending_producer[k][0]);
        read_second[r] = read_second[r] | (early_clear[r][k] & clear_pair[r][k] & pending_producer[k][0]);
      end
    end
  end

endmodule
