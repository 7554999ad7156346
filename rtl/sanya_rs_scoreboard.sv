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
  input  logic [READS*TAG_W-1:0]      read_tag,
  output logic [READS-1:0]            read_ready,
  output logic [READS*TILE_W-1:0]     read_producer,

  // SETS FROM THE SPINE REGISTER
  input  logic [SETS-1:0]             set_valid,
  input  logic [SETS*TAG_W-1:0]       set_tag,

  // CLEARS FROM D1
  input  logic [CLEARS-1:0]           clear_valid,
  input  logic [CLEARS*TAG_W-1:0]     clear_tag,
  input  logic [CLEARS*TILE_W-1:0]    clear_producer
);

  localparam int COLUMN_W = TAG_W / 2;
  localparam int COLUMNS = 1 << COLUMN_W;
  localparam int ROWS = REGS / COLUMNS;

  logic [REGS-1:0]                    ready;
  logic [TILE_W-1:0][REGS-1:0]        producer;           // one plane per bit

  logic [READS-1:0][ROWS-1:0]         read_row;
  logic [READS-1:0][COLUMNS-1:0]      read_column;
  logic [READS-1:0][ROWS-1:0]         row_ready;
  logic [READS-1:0][TILE_W-1:0][ROWS-1:0] row_producer;

  logic [SETS-1:0][ROWS-1:0]          set_row;
  logic [SETS-1:0][COLUMNS-1:0]       set_column;
  logic [CLEARS-1:0][ROWS-1:0]        pending_row;
  logic [CLEARS-1:0][COLUMNS-1:0]     pending_column;
  logic [REGS-1:0]                    set_hit;
  logic [REGS-1:0]                    pending_any;
  logic [TILE_W-1:0][REGS-1:0]        producer_next;

  logic [CLEARS-1:0]                  pending_valid;      // clears of the previous cycle
  logic [CLEARS-1:0][TAG_W-1:0]       pending_tag;
  logic [CLEARS-1:0][TILE_W-1:0]      pending_producer;
  logic [CLEARS-1:0][REGS-1:0]        pending_hit;
  logic [READS-1:0]                   array_ready;
  logic [READS-1:0][TILE_W-1:0]       array_producer;
  logic [READS-1:0][CLEARS-1:0]       read_pending;
  logic [CLEARS-1:0]                  clear_kept;

  // READ DECODE
  // Each tag is decoded once into a row and a column, and every read bit is an AND-OR over them.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      for (int h = 0; h < ROWS; h++) begin
        read_row[r][h] = read_tag[r*TAG_W+COLUMN_W +: TAG_W-COLUMN_W] == (TAG_W-COLUMN_W)'(h);
      end
      for (int l = 0; l < COLUMNS; l++) begin
        read_column[r][l] = read_tag[r*TAG_W +: COLUMN_W] == COLUMN_W'(l);
      end
    end
  end

  // READ PORTS
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      for (int h = 0; h < ROWS; h++) begin
        row_ready[r][h] = |(read_column[r] & ready[h*COLUMNS +: COLUMNS]);
        for (int b = 0; b < TILE_W; b++) begin
          row_producer[r][b][h] = |(read_column[r] & producer[b][h*COLUMNS +: COLUMNS]);
        end
      end
      array_ready[r] = |(read_row[r] & row_ready[r]);
      for (int b = 0; b < TILE_W; b++) begin
        array_producer[r][b] = |(read_row[r] & row_producer[r][b]);
      end
    end
  end

  // PENDING CLEARS
  // The producer tile is the last result of steering, so each clear is applied to the array one cycle late. Reads
  // see the pending clears through tag compares, which settle well before the array read.
  always_comb begin
    for (int r = 0; r < READS; r++) begin
      for (int k = 0; k < CLEARS; k++) begin
        read_pending[r][k] = pending_valid[k] & (pending_tag[k] == read_tag[r*TAG_W +: TAG_W]);
      end
      read_ready[r] = array_ready[r] & ~(|read_pending[r]);
      for (int b = 0; b < TILE_W; b++) begin
        read_producer[r*TILE_W+b] = ~(|read_pending[r]) & array_producer[r][b];
        for (int k = 0; k < CLEARS; k++) begin
          read_producer[r*TILE_W+b] = read_producer[r*TILE_W+b] | (read_pending[r][k] & pending_producer[k][b]);
        end
      end
    end
  end

  // Of two lanes of a group with one destination only the younger is kept, so the pending clears never share a tag.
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

  always_comb begin
    set_hit = '0;
    pending_any = '0;
    for (int h = 0; h < ROWS; h++) begin
      for (int k = 0; k < SETS; k++) begin
        set_hit[h*COLUMNS +: COLUMNS] = set_hit[h*COLUMNS +: COLUMNS] | ({COLUMNS{set_row[k][h]}} & set_column[k]);
      end
      for (int k = 0; k < CLEARS; k++) begin
        pending_hit[k][h*COLUMNS +: COLUMNS] = {COLUMNS{pending_row[k][h]}} & pending_column[k];
        pending_any[h*COLUMNS +: COLUMNS] = pending_any[h*COLUMNS +: COLUMNS] | pending_hit[k][h*COLUMNS +: COLUMNS];
      end
    end
  end

  // PRODUCER UPDATE
  always_comb begin
    for (int b = 0; b < TILE_W; b++) begin
      producer_next[b] = producer[b] & ~pending_any;
      for (int k = 0; k < CLEARS; k++) begin
        producer_next[b] = producer_next[b] | (pending_hit[k] & {REGS{pending_producer[k][b]}});
      end
    end
  end

  // STATE
  // A set of the cycle in which a clear is pending is younger than that clear, so it wins. A set in the cycle of
  // the D1 clear itself is applied first and then cleared, so the clear wins as it should.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '1;
      producer <= '0;
      pending_valid <= '0;
    end else begin
      ready <= (ready & ~pending_any) | set_hit;
      producer <= producer_next;
      pending_valid <= clear_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CLEARS; k++) begin
      pending_tag[k] <= clear_tag[k*TAG_W +: TAG_W];
      pending_producer[k] <= clear_producer[k*TILE_W +: TILE_W];
    end
  end

endmodule
