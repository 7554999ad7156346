// D1 steering: source ready, affinity, balance and room counting for the six lanes.
module sanya_rs_steer
  import sanya_pkg::*;
(
  // D0 LANES
  input  logic [LANES-1:0]            d0_valid,
  input  logic [LANES*TYPE_W-1:0]     d0_type,
  input  logic [LANES-1:0]            d0_src1_valid,
  input  logic [LANES-1:0]            d0_src2_valid,
  input  logic [LANES-1:0]            d0_flags_valid,
  input  logic [LANES-1:0]            d0_src1_group,      // source written by an earlier lane of the group
  input  logic [LANES-1:0]            d0_src2_group,
  input  logic [LANES-1:0]            d0_flags_group,
  input  logic [LANES-1:0]            d0_src1_snoop,
  input  logic [LANES-1:0]            d0_src2_snoop,
  input  logic [LANES-1:0]            d0_flags_snoop,

  // SCOREBOARD READ
  input  logic [3*LANES-1:0]          read_ready,         // port 3i + s reads source s of lane i
  input  logic [3*LANES-1:0]          read_first,         // producer is tile 2k of the lane's type k
  input  logic [3*LANES-1:0]          read_second,        // producer is tile 2k+1

  // TILE STATE
  input  logic                        affinity,
  input  logic [TILES-1:0]            in_steering,
  input  logic [TILES-1:0]            room_one,           // free count above 0
  input  logic [TILES-1:0]            room_two,           // free count above 1
  input  logic [TILES/2*5-1:0]        pair_lead,          // per pair, F(2k) - F(2k+1) >= d for d = -2 to 2

  // RESULTS
  output logic [LANES-1:0]            src1_ready,
  output logic [LANES-1:0]            src2_ready,
  output logic [LANES-1:0]            flags_ready,
  output logic [LANES-1:0]            lane_second,        // target is tile 2k+1 of the lane's type k
  output logic [TILES*2-1:0]          take_valid,
  output logic [TILES*2*3-1:0]        take_lane
);

  localparam int PAIRS = TILES / 2;
  localparam int SPREAD = 5;
  localparam int LANE_W = 3;
  localparam int STATES = 9;                                  // delivery state (x, y) is x * 3 + y

  logic [LANES-1:0][SOURCES-1:0]              source_valid;
  logic [LANES-1:0][SOURCES-1:0]              same_group;
  logic [LANES-1:0][SOURCES-1:0]              snoop_hit;
  logic [LANES-1:0][SOURCES-1:0]              source_ready;
  logic [LANES-1:0][SOURCES-1:0]              source_held;    // waiting on another group, unless snooped
  logic [LANES-1:0][SOURCES-1:0]              first_waiting;  // first source still waiting, with affinity on

  logic [LANES-1:0]                           prefer_first;   // affinity to tile 2k of the lane's type k
  logic [LANES-1:0]                           prefer_second;  // affinity to tile 2k+1

  logic [PAIRS-1:0][2:0]                      room_first;     // by lanes already delivered to tile 2k
  logic [PAIRS-1:0][2:0]                      room_second;    // by lanes already delivered to tile 2k+1
  logic [PAIRS-1:0][2:0]                      eligible_first;
  logic [PAIRS-1:0][2:0]                      eligible_second;
  logic [PAIRS-1:0][STATES-1:0]               balance_first;
  logic [LANES-1:0][PAIRS-1:0]                active;
  logic [LANES-1:0][PAIRS-1:0][STATES-1:0]    choose_first;
  logic [LANES-1:0][PAIRS-1:0][STATES-1:0]    deliver_first;
  logic [LANES-1:0][PAIRS-1:0][STATES-1:0]    deliver_second;
  logic [LANES:0][PAIRS-1:0][STATES-1:0]      state;          // one-hot, before lane i
  logic [LANES-1:0][TILES-1:0][1:0]           take_event;

  // SOURCES
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      source_valid[i] = {d0_flags_valid[i], d0_src2_valid[i], d0_src1_valid[i]};
      same_group[i] = {d0_flags_group[i], d0_src2_group[i], d0_src1_group[i]};
      snoop_hit[i] = {d0_flags_snoop[i], d0_src2_snoop[i], d0_src1_snoop[i]};
    end
  end

  // SOURCE READY
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int s = 0; s < SOURCES; s++) begin
        source_ready[i][s] = ~source_valid[i][s] | (~same_group[i][s] & (read_ready[i*SOURCES+s] | snoop_hit[i][s]));
      end
      src1_ready[i] = source_ready[i][0];
      src2_ready[i] = source_ready[i][1];
      flags_ready[i] = source_ready[i][2];
    end
  end

  // AFFINITY
  // Only the first waiting source counts, and a same-group producer gives no affinity.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int s = 0; s < SOURCES; s++) begin
        source_held[i][s] = source_valid[i][s] & ~same_group[i][s] & ~read_ready[i*SOURCES+s];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      prefer_first[i] = 1'b0;
      prefer_second[i] = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        first_waiting[i][s] = affinity & source_held[i][s] & ~snoop_hit[i][s];
        for (int e = 0; e < s; e++) begin
          first_waiting[i][s] = first_waiting[i][s] & source_ready[i][e];
        end
        prefer_first[i] = prefer_first[i] | (first_waiting[i][s] & read_first[i*SOURCES+s]);
        prefer_second[i] = prefer_second[i] | (first_waiting[i][s] & read_second[i*SOURCES+s]);
      end
    end
  end

  // ROOM AND BALANCE PER STATE
  // Every decision is formed from the count registers for each of the nine delivery states of a pair, with x lanes
  // already delivered to tile 2k and y to tile 2k+1. Only the affinity bits arrive late.
  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      room_first[k] = {1'b0, room_two[2*k], room_one[2*k]};
      room_second[k] = {1'b0, room_two[2*k+1], room_one[2*k+1]};
      eligible_first[k] = room_first[k] & {3{in_steering[2*k]}};
      eligible_second[k] = room_second[k] & {3{in_steering[2*k+1]}};
      for (int x = 0; x < 3; x++) begin
        for (int y = 0; y < 3; y++) begin
          if (eligible_first[k][x] != eligible_second[k][y]) begin
            balance_first[k][x*3+y] = eligible_first[k][x];
          end else begin
            balance_first[k][x*3+y] = pair_lead[k*SPREAD+x-y+2];
          end
        end
      end
    end
  end

  // LANE DECISIONS PER STATE
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < PAIRS; k++) begin
        active[i][k] = d0_valid[i] & (d0_type[i*TYPE_W +: TYPE_W] == TYPE_W'(k));
        for (int x = 0; x < 3; x++) begin
          for (int y = 0; y < 3; y++) begin
            choose_first[i][k][x*3+y] = (prefer_first[i] & eligible_first[k][x])
                                      | (~(prefer_second[i] & eligible_second[k][y]) & balance_first[k][x*3+y]);
            deliver_first[i][k][x*3+y] = active[i][k] & choose_first[i][k][x*3+y] & room_first[k][x];
            deliver_second[i][k][x*3+y] = active[i][k] & ~choose_first[i][k][x*3+y] & room_second[k][y];
          end
        end
      end
    end
  end

  // LANE ORDER
  // The one-hot state of each pair passes from lane to lane through a single AND-OR level, which keeps the serial
  // part of the cycle short.
  assign state[0] = {PAIRS{STATES'(1)}};

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    for (genvar k = 0; k < PAIRS; k++) begin : gen_pair
      for (genvar x = 0; x < 3; x++) begin : gen_first
        for (genvar y = 0; y < 3; y++) begin : gen_second
          localparam int BELOW_X = (x > 0) ? x - 1 : 0;
          localparam int BELOW_Y = (y > 0) ? y - 1 : 0;
          assign state[i+1][k][x*3+y] = (state[i][k][x*3+y] & ~deliver_first[i][k][x*3+y] & ~deliver_second[i][k][x*3+y])
                                      | ((x > 0) & state[i][k][BELOW_X*3+y] & deliver_first[i][k][BELOW_X*3+y])
                                      | ((y > 0) & state[i][k][x*3+BELOW_Y] & deliver_second[i][k][x*3+BELOW_Y]);
        end
      end
    end
  end

  // TAKES AND TARGETS
  always_comb begin
    take_event = '0;
    lane_second = '0;
    for (int i = 0; i < LANES; i++) begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int x = 0; x < 3; x++) begin
          for (int y = 0; y < 3; y++) begin
            if (x < 2) begin
              take_event[i][2*k][x] = take_event[i][2*k][x] | (state[i][k][x*3+y] & deliver_first[i][k][x*3+y]);
            end
            if (y < 2) begin
              take_event[i][2*k+1][y] = take_event[i][2*k+1][y] | (state[i][k][x*3+y] & deliver_second[i][k][x*3+y]);
            end
          end
        end
        if (d0_type[i*TYPE_W +: TYPE_W] == TYPE_W'(k)) begin
          lane_second[i] = ~(|(state[i][k] & choose_first[i][k]));
        end
      end
    end

    take_valid = '0;
    take_lane = '0;
    for (int t = 0; t < TILES; t++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int i = 0; i < LANES; i++) begin
          take_valid[2*t+slot] = take_valid[2*t+slot] | take_event[i][t][slot];
          take_lane[(2*t+slot)*LANE_W +: LANE_W] = take_lane[(2*t+slot)*LANE_W +: LANE_W] | ({LANE_W{take_event[i][t][slot]}} & LANE_W'(i));
        end
      end
    end
  end

endmodule
