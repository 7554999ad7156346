// Cycle-accurate behavioural model of the scheduler at the ports of sanya_rs.
module sanya_model
  import sanya_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                        clk,
  input  logic                        rst_n,              // asynchronous, active low
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,         // asynchronous, active low

  // SCAN
  // verilator lint_off UNUSEDSIGNAL
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]      scan_out,

  // DISPATCH
  input  logic [LANES-1:0]            dispatch_valid,
  input  logic [LANES*TYPE_W-1:0]     dispatch_type,
  input  logic [LANES-1:0]            dispatch_src1_valid,
  input  logic [LANES*TAG_W-1:0]      dispatch_src1_tag,
  input  logic [LANES-1:0]            dispatch_src2_valid,
  input  logic [LANES*TAG_W-1:0]      dispatch_src2_tag,
  input  logic [LANES-1:0]            dispatch_flags_valid,
  input  logic [LANES*TAG_W-1:0]      dispatch_flags_tag,
  input  logic [LANES-1:0]            dispatch_dst_valid,
  input  logic [LANES*TAG_W-1:0]      dispatch_dst_tag,
  input  logic [LANES*ROB_W-1:0]      dispatch_rob,
  input  logic [LANES*OPCODE_W-1:0]   dispatch_opcode,
  input  logic [LANES*LATENCY_W-1:0]  dispatch_latency,
  output logic [TILES-1:0]            credit_tile,

  // ISSUE
  output logic [TILES-1:0]            issue_valid,
  output logic [TILES*OPCODE_W-1:0]   issue_opcode,
  output logic [TILES*ROB_W-1:0]      issue_rob,
  output logic [TILES-1:0]            issue_dst_valid,
  output logic [TILES*TAG_W-1:0]      issue_dst_tag,
  output logic [TILES-1:0]            issue_src1_valid,
  output logic [TILES*TAG_W-1:0]      issue_src1_tag,
  output logic [TILES-1:0]            issue_src2_valid,
  output logic [TILES*TAG_W-1:0]      issue_src2_tag,
  output logic [TILES-1:0]            issue_flags_valid,
  output logic [TILES*TAG_W-1:0]      issue_flags_tag,

  // TAG BUSES
  input  logic [LOAD_BUSES-1:0]       tag_in_valid,
  input  logic [LOAD_BUSES*TAG_W-1:0] tag_in_value,
  output logic [TILES-1:0]            tag_out_valid,
  output logic [TILES*TAG_W-1:0]      tag_out_value,

  // RING
  input  logic                        ring_in_valid,
  input  logic                        ring_in_done,
  input  logic                        ring_in_write,
  input  logic [HOP_W-1:0]            ring_in_hop,
  input  logic [RING_ADDR_W-1:0]      ring_in_addr,
  input  logic [RING_DATA_W-1:0]      ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_done,
  output logic                        ring_out_write,
  output logic [HOP_W-1:0]            ring_out_hop,
  output logic [RING_ADDR_W-1:0]      ring_out_addr,
  output logic [RING_DATA_W-1:0]      ring_out_data
);

  // SIZES
  localparam int BUSES = TILES + LOAD_BUSES;    // spine buses, ports first
  localparam int NODES = TILES + 1;             // ring controller, then tiles
  localparam int STATUS_W = 8;

  // TYPES
  // Array elements are copied whole into locals before a field is read or written,
  // and sources are picked by function, because Icarus handles neither member
  // selects on array elements nor variable indices into packed struct members.
  typedef struct packed {
    logic             valid;
    logic [TAG_W-1:0] tag;
  } bus_t;

  typedef struct packed {
    logic             valid;
    logic [TAG_W-1:0] tag;
    logic             ready;
  } source_t;

  typedef struct packed {
    logic                 valid;
    logic [TYPE_W-1:0]    port_type;
    source_t              src1;
    source_t              src2;
    source_t              flags;
    logic                 dst_valid;
    logic [TAG_W-1:0]     dst_tag;
    logic [ROB_W-1:0]     rob;
    logic [OPCODE_W-1:0]  opcode;
    logic [LATENCY_W-1:0] latency;
  } uop_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
  } take_t;

  typedef struct packed {
    logic                   valid;
    logic                   done;
    logic                   write;
    logic [HOP_W-1:0]       hop;
    logic [RING_ADDR_W-1:0] addr;
    logic [RING_DATA_W-1:0] data;
  } packet_t;

  // RESET SYNCHRONIZERS
  logic core_reset_stage1;
  logic core_reset_stage2;
  logic core_rst_n;
  logic ring_reset_stage1;
  logic ring_reset_stage2;
  logic ring_sync_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_stage1 <= 1'b0;
      core_reset_stage2 <= 1'b0;
    end else begin
      core_reset_stage1 <= 1'b1;
      core_reset_stage2 <= core_reset_stage1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_reset_stage1 <= 1'b0;
      ring_reset_stage2 <= 1'b0;
    end else begin
      ring_reset_stage1 <= 1'b1;
      ring_reset_stage2 <= ring_reset_stage1;
    end
  end

  assign core_rst_n = test_mode ? rst_n : core_reset_stage2;
  assign ring_sync_rst_n = test_mode ? ring_rst_n : ring_reset_stage2;

  // CORE STATE
  uop_t                   dispatch_q [LANES];           // D0 lane registers
  bus_t                   load_edge_q [LOAD_BUSES];     // east-edge tag_in registers
  uop_t                   lane_q [LANES];               // D1 lane registers with ready bits
  take_t                  take_q [TILES][2];
  int                     free_q [TILES];               // free count F
  logic [TILES-1:0]       credit_q;
  logic [TILES-1:0]       enable_stage1_q;
  logic [TILES-1:0]       enable_q;                     // core copy E
  logic [STEER_GRACE-1:0] enable_history_q [TILES];     // E of the four cycles before
  logic                   affinity_stage1_q;
  logic                   affinity_q;
  logic [REGS-1:0]        ready_q;
  logic [TILE_W-1:0]      producer_q [REGS];
  bus_t                   spine_q [BUSES];

  // TILE STATE
  uop_t                   entry_q [TILES][ENTRIES];
  logic [ENTRIES-1:0]     older_q [TILES][ENTRIES];     // row j, bit i: entry i is older than j
  bus_t                   pending_now_q [TILES];        // slot of the current cycle
  bus_t                   pending_next_q [TILES];       // slot of the next cycle
  bus_t                   result_q [TILES];             // local broadcast of the previous cycle
  bus_t                   result_before_q [TILES];      // local broadcast two cycles back
  uop_t                   issue_q [TILES];

  // CORE SIDE OF THE CROSSINGS
  logic                   core_in_reset_q;
  logic [NODES-1:0]       request_stage1_q;
  logic [NODES-1:0]       request_synced_q;
  logic [NODES-1:0]       acknowledge_q;
  logic [STATUS_W-1:0]    hold_q [NODES];

  // RING STATE
  packet_t                stage_q [NODES];
  logic                   affinity_ring_q;
  logic [TILES-1:0]       enable_ring_q;
  logic                   core_in_reset_stage1_q;
  logic                   core_in_reset_synced_q;
  logic [NODES-1:0]       request_q;
  logic [NODES-1:0]       acknowledge_stage1_q;
  logic [NODES-1:0]       acknowledge_synced_q;
  logic                   core_flag_stage1_q;           // core_in_reset_q for the handshakes, not reset
  logic                   core_flag_synced_q;
  logic [NODES-1:0]       primed_q;
  logic [STATUS_W-1:0]    shadow_q [NODES];

  // Tile, entry and source indices are passed as int, so their upper bits go unused.
  // verilator lint_off UNUSEDSIGNAL

  // SOURCES
  function automatic source_t source_of(uop_t uop, int s);
    case (s)
      0: return uop.src1;
      1: return uop.src2;
      default: return uop.flags;
    endcase
  endfunction

  function automatic uop_t with_ready(uop_t uop, int s, logic ready);
    case (s)
      0: uop.src1.ready = ready;
      1: uop.src2.ready = ready;
      default: uop.flags.ready = ready;
    endcase
    return uop;
  endfunction

  // DISPATCH LANE FROM THE PINS
  function automatic uop_t dispatch_lane(int i);
    uop_t lane;
    lane.valid = dispatch_valid[i];
    lane.port_type = dispatch_type[i*TYPE_W +: TYPE_W];
    lane.src1 = {dispatch_src1_valid[i], dispatch_src1_tag[i*TAG_W +: TAG_W], 1'b0};
    lane.src2 = {dispatch_src2_valid[i], dispatch_src2_tag[i*TAG_W +: TAG_W], 1'b0};
    lane.flags = {dispatch_flags_valid[i], dispatch_flags_tag[i*TAG_W +: TAG_W], 1'b0};
    lane.dst_valid = dispatch_dst_valid[i];
    lane.dst_tag = dispatch_dst_tag[i*TAG_W +: TAG_W];
    lane.rob = dispatch_rob[i*ROB_W +: ROB_W];
    lane.opcode = dispatch_opcode[i*OPCODE_W +: OPCODE_W];
    lane.latency = dispatch_latency[i*LATENCY_W +: LATENCY_W];
    return lane;
  endfunction

  // An earlier valid lane of the group writes the tag.
  function automatic logic group_writes(int i, logic [TAG_W-1:0] tag);
    uop_t earlier;
    logic hit;
    hit = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      earlier = dispatch_q[j];
      if (j < i && earlier.valid && earlier.dst_valid && earlier.dst_tag == tag) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // TAG SNOOPS
  // A bus register keeps its tag while its valid bit is low.
  function automatic bus_t next_bus(bus_t held, bus_t incoming);
    return incoming.valid ? incoming : {1'b0, held.tag};
  endfunction

  // A hit vector has one bit per physical register, set for each tag carried with valid 1.
  function automatic logic [REGS-1:0] bus_hits(bus_t bus);
    logic [REGS-1:0] hits;
    hits = '0;
    hits[bus.tag] = bus.valid;
    return hits;
  endfunction

  function automatic logic [REGS-1:0] spine_hits();
    logic [REGS-1:0] hits;
    hits = '0;
    for (int b = 0; b < BUSES; b++) begin
      hits = hits | bus_hits(spine_q[b]);
    end
    return hits;
  endfunction

  // Spine input j of tile t carries port (t+1+j) mod 8, then the load buses.
  function automatic int spine_input(int t, int j);
    if (j < TILES - 1) begin
      return (t + 1 + j) % TILES;
    end
    return TILES + j - (TILES - 1);
  endfunction

  function automatic logic [REGS-1:0] tile_spine_hits(int t);
    logic [REGS-1:0] hits;
    hits = '0;
    for (int j = 0; j < SPINE_IN; j++) begin
      hits = hits | bus_hits(spine_q[spine_input(t, j)]);
    end
    return hits;
  endfunction

  // STEERING
  function automatic logic in_steering(int t);
    return enable_q[t] || (|enable_history_q[t]);
  endfunction

  function automatic logic has_room(int t, int steered);
    return (free_q[t] - steered > 0) && (steered < 2);
  endfunction

  function automatic int more_room(int a, int steered_a, int b, int steered_b);
    return (free_q[a] - steered_a >= free_q[b] - steered_b) ? a : b;
  endfunction

  // SELECT
  function automatic logic [ENTRIES-1:0] requests(int t);
    logic [ENTRIES-1:0] request;
    uop_t entry;
    for (int e = 0; e < ENTRIES; e++) begin
      entry = entry_q[t][e];
      request[e] = entry.valid && entry.src1.ready && entry.src2.ready && entry.flags.ready;
    end
    return request;
  endfunction

  function automatic int oldest_request(int t);
    logic [ENTRIES-1:0] request;
    int oldest;
    request = requests(t);
    oldest = -1;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (request[j] && (older_q[t][j] & request) == '0) begin
        oldest = j;
      end
    end
    return oldest;
  endfunction

  function automatic logic slot_free(bus_t pending_now, bus_t pending_next, uop_t entry);
    if (!entry.dst_valid) begin
      return 1'b1;
    end
    case (entry.latency)
      2'd1: return !pending_now.valid;
      2'd2: return !pending_next.valid;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [STATUS_W-1:0] occupancy(int t);
    logic [STATUS_W-1:0] count;
    uop_t entry;
    count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry = entry_q[t][e];
      count = count + STATUS_W'(entry.valid);
    end
    return count;
  endfunction

  // RING NODE
  function automatic logic [RING_DATA_W-1:0] node_read(int node, logic [RING_ADDR_W-1:0] addr);
    logic [RING_DATA_W-1:0] data;
    data = '0;
    if (node == 0) begin
      if (addr == 4'd0) begin
        data[0] = affinity_ring_q;
      end
      if (addr == 4'd1) begin
        data[0] = core_in_reset_synced_q;
        data[15:8] = shadow_q[0];
      end
    end else begin
      if (addr == 4'd0) begin
        data[0] = enable_ring_q[node-1];
      end
      if (addr == 4'd1) begin
        data[OCCUPANCY_W-1:0] = shadow_q[node][OCCUPANCY_W-1:0];
      end
    end
    return data;
  endfunction

  function automatic packet_t ring_node(int node, packet_t packet);
    packet_t out;
    out = packet;
    if (!packet.done) begin
      if (packet.hop != '0) begin
        out.hop = packet.hop - 1'b1;
      end else begin
        out.done = 1'b1;
        if (!packet.write) begin
          out.data = node_read(node, packet.addr);
        end
      end
    end
    return out;
  endfunction

  // verilator lint_on UNUSEDSIGNAL

  // CORE DOMAIN
  always_ff @(posedge clk) begin : core_domain
    uop_t               lane;
    source_t            source;
    logic               group_match;
    logic               source_ready;
    int                 pending_source;
    logic               pending_in_group;
    logic [TAG_W-1:0]   pending_tag;
    int                 kind;
    int                 tile_a;
    int                 tile_b;
    int                 producer;
    int                 target;
    logic               chosen;
    int                 steered [TILES];
    int                 target_of [LANES];
    int                 free_next;
    int                 grant;
    logic               grant_ok;
    uop_t               granted;
    uop_t               entry;
    uop_t               issued;
    bus_t               bus;
    bus_t               broadcast;
    logic [REGS-1:0]    snooped;
    logic [REGS-1:0]    wakeup;
    bus_t               pending_now_next;
    bus_t               pending_next_next;
    logic [ENTRIES-1:0] valid_vector;
    logic [ENTRIES-1:0] older_next [ENTRIES];
    int                 written [2];
    int                 free_seen;
    take_t              take;

    core_in_reset_q <= !core_rst_n;

    if (!core_rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        dispatch_q[i] <= '0;
      end
      for (int l = 0; l < LOAD_BUSES; l++) begin
        load_edge_q[l] <= '0;
      end
      for (int t = 0; t < TILES; t++) begin
        take_q[t][0] <= '0;
        take_q[t][1] <= '0;
        free_q[t] <= ENTRIES;
        enable_history_q[t] <= '0;
      end
      credit_q <= '0;
      enable_stage1_q <= '0;
      enable_q <= '0;
      affinity_stage1_q <= 1'b1;
      affinity_q <= 1'b1;
      ready_q <= '1;
      for (int r = 0; r < REGS; r++) begin
        producer_q[r] <= '0;
      end

      // Tag values and the issue payload keep their last value through reset.
      for (int b = 0; b < BUSES; b++) begin
        bus = spine_q[b];
        bus.valid = 1'b0;
        spine_q[b] <= bus;
      end
      for (int t = 0; t < TILES; t++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          entry_q[t][e] <= '0;
          older_q[t][e] <= '0;
        end
        pending_now_q[t] <= '0;
        pending_next_q[t] <= '0;
        result_q[t] <= '0;
        result_before_q[t] <= '0;
        issued = issue_q[t];
        issued.valid = 1'b0;
        issue_q[t] <= issued;
      end
    end else begin

      // D0 AND EAST EDGE
      for (int i = 0; i < LANES; i++) begin
        dispatch_q[i] <= dispatch_lane(i);
      end
      for (int l = 0; l < LOAD_BUSES; l++) begin
        load_edge_q[l] <= {tag_in_valid[l], tag_in_value[l*TAG_W +: TAG_W]};
      end

      // D1 STEERING
      snooped = spine_hits();
      for (int t = 0; t < TILES; t++) begin
        steered[t] = 0;
        take_q[t][0] <= '0;
        take_q[t][1] <= '0;
      end
      for (int i = 0; i < LANES; i++) begin
        lane = dispatch_q[i];
        target_of[i] = 0;

        // Source ready
        pending_source = -1;
        pending_in_group = 1'b0;
        pending_tag = '0;
        for (int s = 0; s < SOURCES; s++) begin
          source = source_of(lane, s);
          group_match = group_writes(i, source.tag);
          if (!source.valid) begin
            source_ready = 1'b1;
          end else if (group_match) begin
            source_ready = 1'b0;
          end else begin
            source_ready = ready_q[source.tag] || snooped[source.tag];
          end
          lane = with_ready(lane, s, source_ready);
          if (source.valid && !source_ready && pending_source < 0) begin
            pending_source = s;
            pending_in_group = group_match;
            pending_tag = source.tag;
          end
        end
        lane_q[i] <= lane;

        if (lane.valid) begin
          kind = int'(lane.port_type);
          tile_a = 2 * kind;
          tile_b = 2 * kind + 1;

          // Affinity
          chosen = 1'b0;
          target = tile_a;
          if (pending_source >= 0 && !pending_in_group && affinity_q) begin
            producer = int'(producer_q[pending_tag]);
            if (producer / 2 == kind && has_room(producer, steered[producer]) && in_steering(producer)) begin
              target = producer;
              chosen = 1'b1;
            end
          end

          // Balance
          if (!chosen) begin
            if (has_room(tile_a, steered[tile_a]) && in_steering(tile_a)
                && has_room(tile_b, steered[tile_b]) && in_steering(tile_b)) begin
              target = more_room(tile_a, steered[tile_a], tile_b, steered[tile_b]);
            end else if (has_room(tile_a, steered[tile_a]) && in_steering(tile_a)) begin
              target = tile_a;
            end else if (has_room(tile_b, steered[tile_b]) && in_steering(tile_b)) begin
              target = tile_b;
            end else begin
              target = more_room(tile_a, steered[tile_a], tile_b, steered[tile_b]);
            end
          end
          target_of[i] = target;

          // Delivery
          if (has_room(target, steered[target])) begin
            take_q[target][steered[target]] <= {1'b1, 3'(i)};
            steered[target] = steered[target] + 1;
          end
        end
      end

      // FREE COUNTS, CREDITS AND ENABLES
      for (int t = 0; t < TILES; t++) begin
        issued = issue_q[t];
        free_next = free_q[t] - steered[t] + int'(issued.valid);
        free_q[t] <= free_next;
        credit_q[t] <= enable_q[t] && free_next >= CREDIT_THRESHOLD;
        enable_history_q[t] <= {enable_history_q[t][STEER_GRACE-2:0], enable_q[t]};
      end
      enable_stage1_q <= enable_ring_q;
      enable_q <= enable_stage1_q;
      affinity_stage1_q <= affinity_ring_q;
      affinity_q <= affinity_stage1_q;

      // SCOREBOARD
      // Sets are scheduled before clears, so a clear of the same tag in the same cycle wins.
      for (int b = 0; b < BUSES; b++) begin
        bus = spine_q[b];
        if (bus.valid) begin
          ready_q[bus.tag] <= 1'b1;
        end
      end
      for (int i = 0; i < LANES; i++) begin
        lane = dispatch_q[i];
        if (lane.valid && lane.dst_valid) begin
          ready_q[lane.dst_tag] <= 1'b0;
          producer_q[lane.dst_tag] <= TILE_W'(target_of[i]);
        end
      end

      // TILES
      for (int t = 0; t < TILES; t++) begin

        // Select and slot check
        grant = oldest_request(t);
        grant_ok = 1'b0;
        granted = '0;
        if (grant >= 0) begin
          granted = entry_q[t][grant];
          grant_ok = slot_free(pending_now_q[t], pending_next_q[t], granted);
        end

        // Local broadcast and pending slots
        broadcast = pending_now_q[t];
        pending_now_next = pending_next_q[t];
        pending_next_next = '0;
        if (grant_ok && granted.dst_valid) begin
          case (granted.latency)
            2'd1: broadcast = {1'b1, granted.dst_tag};
            2'd2: pending_now_next = {1'b1, granted.dst_tag};
            2'd3: pending_next_next = {1'b1, granted.dst_tag};
            default: ;
          endcase
        end
        pending_now_q[t] <= pending_now_next;
        pending_next_q[t] <= pending_next_next;
        wakeup = tile_spine_hits(t) | bus_hits(broadcast);
        snooped = wakeup | bus_hits(result_q[t]) | bus_hits(result_before_q[t]);

        // Issue and result
        issued = issue_q[t];
        issued.valid = 1'b0;
        if (grant_ok) begin
          issued = granted;
        end
        issue_q[t] <= issued;
        result_q[t] <= next_bus(result_q[t], broadcast);
        result_before_q[t] <= result_q[t];

        // Write slots in the two lowest entries free at the start of the cycle
        for (int e = 0; e < ENTRIES; e++) begin
          entry = entry_q[t][e];
          valid_vector[e] = entry.valid;
          older_next[e] = older_q[t][e];
        end
        written[0] = -1;
        written[1] = -1;
        free_seen = 0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (!valid_vector[e] && free_seen < 2) begin
            written[free_seen] = e;
            free_seen = free_seen + 1;
          end
        end

        // Wakeup, free and write
        for (int e = 0; e < ENTRIES; e++) begin
          entry = entry_q[t][e];
          if (entry.valid) begin
            for (int s = 0; s < SOURCES; s++) begin
              source = source_of(entry, s);
              if (!source.ready && wakeup[source.tag]) begin
                entry = with_ready(entry, s, 1'b1);
              end
            end
          end
          if (grant_ok && e == grant) begin
            entry.valid = 1'b0;
          end
          for (int m = 0; m < 2; m++) begin
            take = take_q[t][m];
            if (take.valid && e == written[m]) begin
              entry = lane_q[take.lane];
              entry.valid = 1'b1;
              for (int s = 0; s < SOURCES; s++) begin
                source = source_of(entry, s);
                if (snooped[source.tag]) begin
                  entry = with_ready(entry, s, 1'b1);
                end
              end
            end
          end
          entry_q[t][e] <= entry;
        end

        // Age matrix
        for (int m = 0; m < 2; m++) begin
          take = take_q[t][m];
          if (take.valid && written[m] >= 0) begin
            for (int r = 0; r < ENTRIES; r++) begin
              older_next[r][written[m]] = 1'b0;
            end
            older_next[written[m]] = valid_vector;
            if (m == 1) begin
              older_next[written[1]][written[0]] = 1'b1;
            end
          end
        end
        for (int e = 0; e < ENTRIES; e++) begin
          older_q[t][e] <= older_next[e];
        end
      end

      // TAG SPINE
      for (int p = 0; p < TILES; p++) begin
        spine_q[p] <= next_bus(spine_q[p], result_q[p]);
      end
      for (int l = 0; l < LOAD_BUSES; l++) begin
        spine_q[TILES+l] <= next_bus(spine_q[TILES+l], load_edge_q[l]);
      end
    end

    // STATUS COPY, CORE SIDE
    // The handshake runs on through a core reset and then copies 0.
    request_stage1_q <= request_q;
    request_synced_q <= request_stage1_q;
    for (int n = 0; n < NODES; n++) begin
      if (request_synced_q[n] != acknowledge_q[n]) begin
        acknowledge_q[n] <= request_synced_q[n];
        if (!core_rst_n) begin
          hold_q[n] <= '0;
        end else begin
          hold_q[n] <= (n == 0) ? credit_q : occupancy(n - 1);
        end
      end
    end
  end

  // RING DOMAIN
  always_ff @(posedge ring_clk) begin : ring_domain
    packet_t packet;
    packet_t stage;

    if (!ring_sync_rst_n) begin
      for (int n = 0; n < NODES; n++) begin
        stage = stage_q[n];
        stage.valid = 1'b0;
        stage_q[n] <= stage;
      end
      affinity_ring_q <= 1'b1;
      enable_ring_q <= '1;
      core_in_reset_stage1_q <= 1'b0;
      core_in_reset_synced_q <= 1'b0;
    end else begin

      // RING NODES
      for (int n = 0; n < NODES; n++) begin
        if (n == 0) begin
          packet = {ring_in_valid, ring_in_done, ring_in_write, ring_in_hop, ring_in_addr, ring_in_data};
        end else begin
          packet = stage_q[n-1];
        end
        stage = stage_q[n];
        stage.valid = 1'b0;
        if (packet.valid) begin
          stage = ring_node(n, packet);
        end
        stage_q[n] <= stage;
        if (packet.valid && !packet.done && packet.hop == '0 && packet.write && packet.addr == 4'd0) begin
          if (n == 0) begin
            affinity_ring_q <= packet.data[0];
          end else begin
            enable_ring_q[n-1] <= packet.data[0];
          end
        end
      end

      // CORE IN RESET
      core_in_reset_stage1_q <= core_in_reset_q;
      core_in_reset_synced_q <= core_in_reset_stage1_q;
    end

    // STATUS COPY, RING SIDE
    // Only a reset of both domains restarts the handshake. The first request after the restart
    // loads nothing, because the hold register may not have been written since power-up.
    acknowledge_stage1_q <= acknowledge_q;
    acknowledge_synced_q <= acknowledge_stage1_q;
    core_flag_stage1_q <= core_in_reset_q;
    core_flag_synced_q <= core_flag_stage1_q;
    for (int n = 0; n < NODES; n++) begin
      if (!ring_sync_rst_n && core_flag_synced_q) begin
        request_q[n] <= 1'b0;
        primed_q[n] <= 1'b0;
        shadow_q[n] <= '0;
      end else if (acknowledge_synced_q[n] == request_q[n]) begin
        request_q[n] <= ~request_q[n];
        primed_q[n] <= 1'b1;
        if (primed_q[n]) begin
          shadow_q[n] <= hold_q[n];
        end
      end
    end
  end

  // OUTPUTS
  assign scan_out = '0;
  assign credit_tile = credit_q;

  for (genvar p = 0; p < TILES; p++) begin : port
    // verilator lint_off UNUSEDSIGNAL
    uop_t issued;
    // verilator lint_on UNUSEDSIGNAL
    bus_t result;

    assign issued = issue_q[p];
    assign result = spine_q[p];

    assign issue_valid[p] = issued.valid;
    assign issue_opcode[p*OPCODE_W +: OPCODE_W] = issued.opcode;
    assign issue_rob[p*ROB_W +: ROB_W] = issued.rob;
    assign issue_dst_valid[p] = issued.dst_valid;
    assign issue_dst_tag[p*TAG_W +: TAG_W] = issued.dst_tag;
    assign issue_src1_valid[p] = issued.src1.valid;
    assign issue_src1_tag[p*TAG_W +: TAG_W] = issued.src1.tag;
    assign issue_src2_valid[p] = issued.src2.valid;
    assign issue_src2_tag[p*TAG_W +: TAG_W] = issued.src2.tag;
    assign issue_flags_valid[p] = issued.flags.valid;
    assign issue_flags_tag[p*TAG_W +: TAG_W] = issued.flags.tag;
    assign tag_out_valid[p] = result.valid;
    assign tag_out_value[p*TAG_W +: TAG_W] = result.tag;
  end

  packet_t ring_out;

  assign ring_out = stage_q[NODES-1];
  assign ring_out_valid = ring_out.valid;
  assign ring_out_done = ring_out.done;
  assign ring_out_write = ring_out.write;
  assign ring_out_hop = ring_out.hop;
  assign ring_out_addr = ring_out.addr;
  assign ring_out_data = ring_out.data;

endmodule
