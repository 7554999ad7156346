// Tag spine register banks, east load-tag registers and the rotated spine inputs of the tiles.
module sanya_rs_spine
  import sanya_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,        // synchronous to clk, active low

  // TILE RESULTS
  input  logic [TILES-1:0]                  result_valid,
  input  logic [TILES*TAG_W-1:0]            result_tag,

  // LOAD RETURNS
  input  logic [LOAD_BUSES-1:0]             tag_in_valid,
  input  logic [LOAD_BUSES*TAG_W-1:0]       tag_in_value,

  // SPINE REGISTER
  output logic [TILES+LOAD_BUSES-1:0]       next_valid,   // its inputs, for the snoop of the pin cycle
  output logic [(TILES+LOAD_BUSES)*TAG_W-1:0] next_tag,
  output logic [TILES+LOAD_BUSES-1:0]       bus_valid,    // west bank: port buses 0 to 7, then load buses
  output logic [(TILES+LOAD_BUSES)*TAG_W-1:0] bus_tag,
  output logic [TILES-1:0]                  out_valid,    // east bank: port buses 0 to 7, for tag_out_*
  output logic [TILES*TAG_W-1:0]            out_tag,

  // TILE INPUTS
  output logic [TILES*SPINE_IN-1:0]         tile_spine_valid,
  output logic [TILES*SPINE_IN*TAG_W-1:0]   tile_spine_tag
);

  localparam int BUSES = TILES + LOAD_BUSES;

  localparam int HALF = TILES / 2;

  logic [LOAD_BUSES-1:0]                    load_valid;
  logic [LOAD_BUSES*TAG_W-1:0]              load_tag;
  logic [BUSES-1:0]                         east_valid;   // east bank
  logic [BUSES*TAG_W-1:0]                   east_tag;

  // EAST LOAD-TAG REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= tag_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LOAD_BUSES; l++) begin
      if (rst_n && tag_in_valid[l]) begin
        load_tag[l*TAG_W +: TAG_W] <= tag_in_value[l*TAG_W +: TAG_W];
      end
    end
  end

  // SPINE REGISTER BANKS
  // Two equal banks load the same inputs. The west bank serves the scoreboard and tiles 0 to 3, the east bank
  // tiles 4 to 7 and tag_out_*, so that neither drives the whole length of the spine. Synthesis is told to keep
  // both (flow/sanya_rs/synth.tcl).
  assign next_valid = {load_valid, result_valid};
  assign next_tag = {load_tag, result_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= '0;
      east_valid <= '0;
    end else begin
      bus_valid <= next_valid;
      east_valid <= next_valid;
    end
  end

  // A tag is loaded only with its valid bit, so tag_out_value holds while its bus is idle.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUSES; b++) begin
      if (rst_n && next_valid[b]) begin
        bus_tag[b*TAG_W +: TAG_W] <= next_tag[b*TAG_W +: TAG_W];
        east_tag[b*TAG_W +: TAG_W] <= next_tag[b*TAG_W +: TAG_W];
      end
    end
  end

  assign out_valid = east_valid[TILES-1:0];
  assign out_tag = east_tag[TILES*TAG_W-1:0];

  // ROTATED TILE INPUTS
  // Input j of tile t is port bus (t + 1 + j) mod 8, then the load buses, so no tile sees its own port here.
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < SPINE_IN; j++) begin
        if (j < TILES - 1) begin
          tile_spine_valid[t*SPINE_IN+j] = t < HALF ? bus_valid[(t+1+j)%TILES] : east_valid[(t+1+j)%TILES];
          tile_spine_tag[(t*SPINE_IN+j)*TAG_W +: TAG_W] = t < HALF ? bus_tag[((t+1+j)%TILES)*TAG_W +: TAG_W]
                                                                  : east_tag[((t+1+j)%TILES)*TAG_W +: TAG_W];
        end else begin
          tile_spine_valid[t*SPINE_IN+j] = t < HALF ? bus_valid[TILES+j-(TILES-1)] : east_valid[TILES+j-(TILES-1)];
          tile_spine_tag[(t*SPINE_IN+j)*TAG_W +: TAG_W] = t < HALF ? bus_tag[(TILES+j-(TILES-1))*TAG_W +: TAG_W]
                                                                  : east_tag[(TILES+j-(TILES-1))*TAG_W +: TAG_W];
        end
      end
    end
  end

endmodule
