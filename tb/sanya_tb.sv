module sanya_tb;
  import sanya_pkg::*;

  // LIMITS AND CODES
  localparam int MAX_UOPS = 1 << 16;
  localparam int ROBS = 1 << ROB_W;
  localparam int REPORT_LIMIT = 30;
  localparam int ABORT_LIMIT = 60;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_OFFSET_NS = 1.3;
  localparam real STATUS_AGE_NS = 8 * RING_PERIOD_NS;   // a STATUS copy is at most this old
  localparam int RESTART_WINDOW = 6;                 // ring cycles of STATUS 0 after a reset of both domains
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam int RESET_OPCODE = 12'hfff;            // only driven while the core is in reset
  localparam int RING_NODES = TILES + 1;
  localparam int CREDIT_LEVEL = 8;                  // free entries that keep a credit high

  // A load tag driven in cycle Y sits in the spine register in Y+2, wakes its consumers at the end of
  // that cycle, and the first consumer is selected in Y+3 and issues in Y+4.
  localparam int LOAD_TO_ISSUE = 4;

  localparam int PENDING = 0;
  localparam int IN_FLIGHT = 1;
  localparam int ISSUED = 2;
  localparam int FLUSHED = 3;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_TAG = 1;
  localparam int SOURCE_UOP = 2;

  localparam int TAG_FREE = 0;
  localparam int TAG_LIVE = 1;
  localparam int TAG_STATIC = 2;
  localparam int TAG_RESERVED = 3;

  localparam int LOAD_AFTER_ISSUE = 0;
  localparam int LOAD_AFTER_DISPATCH = 1;
  localparam int LOAD_HOLD = 2;
  localparam int LOAD_AT = 3;

  localparam int ANSWER_EXACT = 0;
  localparam int ANSWER_CONTROLLER_STATUS = 1;
  localparam int ANSWER_TILE_STATUS = 2;

  // Tags that are never a destination, so they stay ready after reset.
  localparam int STATIC_TAGS [4] = '{8'h55, 8'haa, 8'h33, 8'hcc};

  // Port types per virus group: lanes 0 and 1 carry loads, lanes 2 to 5 their consumers.
  localparam int VIRUS_TYPES [4][6] = '{'{0, 0, 1, 1, 2, 2}, '{3, 3, 0, 0, 1, 1},
                                        '{2, 2, 3, 3, 0, 0}, '{1, 1, 2, 2, 3, 3}};

  // RUN OPTIONS
  string  test_name;
  int     seed;
  int     lag;
  int     run_cycles;
  real    period_ns;
  real    clock_high_ns;
  real    clock_low_ns;
  real    watchdog_ns;
  bit     options_ready = 1'b0;

  // CLOCKS AND CYCLE COUNTS
  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  longint cycle = -1;
  longint ring_cycle = -1;
  real    cycle_start [$];
  real    ring_cycle_start [$];
  event   core_step_done;
  event   ring_step_done;

  // DESIGN INPUTS
  logic                        rst_n;
  logic                        ring_rst_n;
  logic                        scan_en;
  logic                        test_mode;
  logic [SCAN_CHAINS-1:0]      scan_in;
  logic [LANES-1:0]            dispatch_valid;
  logic [LANES*TYPE_W-1:0]     dispatch_type;
  logic [LANES-1:0]            dispatch_src1_valid;
  logic [LANES*TAG_W-1:0]      dispatch_src1_tag;
  logic [LANES-1:0]            dispatch_src2_valid;
  logic [LANES*TAG_W-1:0]      dispatch_src2_tag;
  logic [LANES-1:0]            dispatch_flags_valid;
  logic [LANES*TAG_W-1:0]      dispatch_flags_tag;
  logic [LANES-1:0]            dispatch_dst_valid;
  logic [LANES*TAG_W-1:0]      dispatch_dst_tag;
  logic [LANES*ROB_W-1:0]      dispatch_rob;
  logic [LANES*OPCODE_W-1:0]   dispatch_opcode;
  logic [LANES*LATENCY_W-1:0]  dispatch_latency;
  logic [LOAD_BUSES-1:0]       tag_in_valid;
  logic [LOAD_BUSES*TAG_W-1:0] tag_in_value;
  logic                        ring_in_valid;
  logic                        ring_in_done;
  logic                        ring_in_write;
  logic [HOP_W-1:0]            ring_in_hop;
  logic [RING_ADDR_W-1:0]      ring_in_addr;
  logic [RING_DATA_W-1:0]      ring_in_data;

  // DESIGN OUTPUTS
  logic [SCAN_CHAINS-1:0]      scan_out;
  logic [TILES-1:0]            credit_tile;
  logic [TILES-1:0]            issue_valid;
  logic [TILES*OPCODE_W-1:0]   issue_opcode;
  logic [TILES*ROB_W-1:0]      issue_rob;
  logic [TILES-1:0]            issue_dst_valid;
  logic [TILES*TAG_W-1:0]      issue_dst_tag;
  logic [TILES-1:0]            issue_src1_valid;
  logic [TILES*TAG_W-1:0]      issue_src1_tag;
  logic [TILES-1:0]            issue_src2_valid;
  logic [TILES*TAG_W-1:0]      issue_src2_tag;
  logic [TILES-1:0]            issue_flags_valid;
  logic [TILES*TAG_W-1:0]      issue_flags_tag;
  logic [TILES-1:0]            tag_out_valid;
  logic [TILES*TAG_W-1:0]      tag_out_value;
  logic                        ring_out_valid;
  logic                        ring_out_done;
  logic                        ring_out_write;
  logic [HOP_W-1:0]            ring_out_hop;
  logic [RING_ADDR_W-1:0]      ring_out_addr;
  logic [RING_DATA_W-1:0]      ring_out_data;

  // MODEL OUTPUTS
  logic [SCAN_CHAINS-1:0]      model_scan_out;
  logic [TILES-1:0]            model_credit_tile;
  logic [TILES-1:0]            model_issue_valid;
  logic [TILES*OPCODE_W-1:0]   model_issue_opcode;
  logic [TILES*ROB_W-1:0]      model_issue_rob;
  logic [TILES-1:0]            model_issue_dst_valid;
  logic [TILES*TAG_W-1:0]      model_issue_dst_tag;
  logic [TILES-1:0]            model_issue_src1_valid;
  logic [TILES*TAG_W-1:0]      model_issue_src1_tag;
  logic [TILES-1:0]            model_issue_src2_valid;
  logic [TILES*TAG_W-1:0]      model_issue_src2_tag;
  logic [TILES-1:0]            model_issue_flags_valid;
  logic [TILES*TAG_W-1:0]      model_issue_flags_tag;
  logic [TILES-1:0]            model_tag_out_valid;
  logic [TILES*TAG_W-1:0]      model_tag_out_value;
  logic                        model_ring_out_valid;
  logic                        model_ring_out_done;
  logic                        model_ring_out_write;
  logic [HOP_W-1:0]            model_ring_out_hop;
  logic [RING_ADDR_W-1:0]      model_ring_out_addr;
  logic [RING_DATA_W-1:0]      model_ring_out_data;

  logic core_compare_on = 1'b0;
  logic ring_compare_on = 1'b0;
  int   model_mismatches;

  // DESIGN
  sanya_rs dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .dispatch_valid      (dispatch_valid),
    .dispatch_type       (dispatch_type),
    .dispatch_src1_valid (dispatch_src1_valid),
    .dispatch_src1_tag   (dispatch_src1_tag),
    .dispatch_src2_valid (dispatch_src2_valid),
    .dispatch_src2_tag   (dispatch_src2_tag),
    .dispatch_flags_valid(dispatch_flags_valid),
    .dispatch_flags_tag  (dispatch_flags_tag),
    .dispatch_dst_valid  (dispatch_dst_valid),
    .dispatch_dst_tag    (dispatch_dst_tag),
    .dispatch_rob        (dispatch_rob),
    .dispatch_opcode     (dispatch_opcode),
    .dispatch_latency    (dispatch_latency),
    .credit_tile         (credit_tile),
    .issue_valid         (issue_valid),
    .issue_opcode        (issue_opcode),
    .issue_rob           (issue_rob),
    .issue_dst_valid     (issue_dst_valid),
    .issue_dst_tag       (issue_dst_tag),
    .issue_src1_valid    (issue_src1_valid),
    .issue_src1_tag      (issue_src1_tag),
    .issue_src2_valid    (issue_src2_valid),
    .issue_src2_tag      (issue_src2_tag),
    .issue_flags_valid   (issue_flags_valid),
    .issue_flags_tag     (issue_flags_tag),
    .tag_in_valid        (tag_in_valid),
    .tag_in_value        (tag_in_value),
    .tag_out_valid       (tag_out_valid),
    .tag_out_value       (tag_out_value),
    .ring_in_valid       (ring_in_valid),
    .ring_in_done        (ring_in_done),
    .ring_in_write       (ring_in_write),
    .ring_in_hop         (ring_in_hop),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_done       (ring_out_done),
    .ring_out_write      (ring_out_write),
    .ring_out_hop        (ring_out_hop),
    .ring_out_addr       (ring_out_addr),
    .ring_out_data       (ring_out_data)
  );

  // REFERENCE MODEL
  sanya_model model (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (model_scan_out),
    .dispatch_valid      (dispatch_valid),
    .dispatch_type       (dispatch_type),
    .dispatch_src1_valid (dispatch_src1_valid),
    .dispatch_src1_tag   (dispatch_src1_tag),
    .dispatch_src2_valid (dispatch_src2_valid),
    .dispatch_src2_tag   (dispatch_src2_tag),
    .dispatch_flags_valid(dispatch_flags_valid),
    .dispatch_flags_tag  (dispatch_flags_tag),
    .dispatch_dst_valid  (dispatch_dst_valid),
    .dispatch_dst_tag    (dispatch_dst_tag),
    .dispatch_rob        (dispatch_rob),
    .dispatch_opcode     (dispatch_opcode),
    .dispatch_latency    (dispatch_latency),
    .credit_tile         (model_credit_tile),
    .issue_valid         (model_issue_valid),
    .issue_opcode        (model_issue_opcode),
    .issue_rob           (model_issue_rob),
    .issue_dst_valid     (model_issue_dst_valid),
    .issue_dst_tag       (model_issue_dst_tag),
    .issue_src1_valid    (model_issue_src1_valid),
    .issue_src1_tag      (model_issue_src1_tag),
    .issue_src2_valid    (model_issue_src2_valid),
    .issue_src2_tag      (model_issue_src2_tag),
    .issue_flags_valid   (model_issue_flags_valid),
    .issue_flags_tag     (model_issue_flags_tag),
    .tag_in_valid        (tag_in_valid),
    .tag_in_value        (tag_in_value),
    .tag_out_valid       (model_tag_out_valid),
    .tag_out_value       (model_tag_out_value),
    .ring_in_valid       (ring_in_valid),
    .ring_in_done        (ring_in_done),
    .ring_in_write       (ring_in_write),
    .ring_in_hop         (ring_in_hop),
    .ring_in_addr        (ring_in_addr),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (model_ring_out_valid),
    .ring_out_done       (model_ring_out_done),
    .ring_out_write      (model_ring_out_write),
    .ring_out_hop        (model_ring_out_hop),
    .ring_out_addr       (model_ring_out_addr),
    .ring_out_data       (model_ring_out_data)
  );

  // DESIGN AGAINST MODEL
  sanya_tb_compare compare (
    .clk                     (clk),
    .ring_clk                (ring_clk),
    .core_enable             (core_compare_on),
    .ring_enable             (ring_compare_on),
    .cycle                   (cycle),
    .ring_cycle              (ring_cycle),
    .design_credit_tile      (credit_tile),
    .design_issue_valid      (issue_valid),
    .design_issue_opcode     (issue_opcode),
    .design_issue_rob        (issue_rob),
    .design_issue_dst_valid  (issue_dst_valid),
    .design_issue_dst_tag    (issue_dst_tag),
    .design_issue_src1_valid (issue_src1_valid),
    .design_issue_src1_tag   (issue_src1_tag),
    .design_issue_src2_valid (issue_src2_valid),
    .design_issue_src2_tag   (issue_src2_tag),
    .design_issue_flags_valid(issue_flags_valid),
    .design_issue_flags_tag  (issue_flags_tag),
    .design_tag_out_valid    (tag_out_valid),
    .design_tag_out_value    (tag_out_value),
    .design_ring_out_valid   (ring_out_valid),
    .design_ring_out_done    (ring_out_done),
    .design_ring_out_write   (ring_out_write),
    .design_ring_out_hop     (ring_out_hop),
    .design_ring_out_addr    (ring_out_addr),
    .design_ring_out_data    (ring_out_data),
    .model_credit_tile       (model_credit_tile),
    .model_issue_valid       (model_issue_valid),
    .model_issue_opcode      (model_issue_opcode),
    .model_issue_rob         (model_issue_rob),
    .model_issue_dst_valid   (model_issue_dst_valid),
    .model_issue_dst_tag     (model_issue_dst_tag),
    .model_issue_src1_valid  (model_issue_src1_valid),
    .model_issue_src1_tag    (model_issue_src1_tag),
    .model_issue_src2_valid  (model_issue_src2_valid),
    .model_issue_src2_tag    (model_issue_src2_tag),
    .model_issue_flags_valid (model_issue_flags_valid),
    .model_issue_flags_tag   (model_issue_flags_tag),
    .model_tag_out_valid     (model_tag_out_valid),
    .model_tag_out_value     (model_tag_out_value),
    .model_ring_out_valid    (model_ring_out_valid),
    .model_ring_out_done     (model_ring_out_done),
    .model_ring_out_write    (model_ring_out_write),
    .model_ring_out_hop      (model_ring_out_hop),
    .model_ring_out_addr     (model_ring_out_addr),
    .model_ring_out_data     (model_ring_out_data),
    .mismatches              (model_mismatches)
  );

  // RANDOM NUMBERS
  // A private generator keeps every run the same whatever the simulator seeds.
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % unsigned'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // MICRO-OP RECORDS
  typedef struct {
    int     state;
    int     utype;
    int     latency;
    bit     dst_valid;
    int     dst_tag;
    bit     source_valid [3];
    int     source_tag [3];
    int     source_producer [3];
    bit     source_tracked [3];
    int     rob;
    int     opcode;
    bit     group_start;
    bit     exempt;                 // dispatched without credit on purpose
    longint not_before;
    longint dispatch_cycle;
    longint issue_cycle;
    longint flush_cycle;
    int     port;
    int     load_mode;
    longint load_value;
    int     load_bus;
    longint return_due;
    longint return_cycle;
    int     tile;                   // tile the scenario places it in, or -1
  } uop_t;

  typedef struct {
    int     utype;
    int     latency;
    bit     dst_valid;
    int     source_kind [3];
    int     source_value [3];
    int     opcode;
    bit     group_start;
    bit     exempt;
    longint not_before;
    int     load_mode;
    longint load_value;
    int     load_bus;
    int     dst_tag;                // -1 takes a tag from the free list
    int     tile;
  } request_t;

  uop_t   uops [MAX_UOPS];
  int     next_id;
  int     pending [$];
  int     rob_owner [ROBS];
  int     in_flight;
  int     lsu_queue [$];
  int     returned_loads [$];
  bit     expect_valid [TILES][8];
  int     expect_uop [TILES][8];
  logic [TILES-1:0] credit_history [$];

  // TAG STATE
  int     tag_state [REGS];
  int     tag_producer [REGS];
  int     tag_readers [REGS];
  bit     tag_retired [REGS];
  bit     tag_done [REGS];
  int     tag_pointer;
  int     free_tags;
  int     live_pool [$];
  int     live_limit;

  // RUN STATE
  int     errors;
  bit     checks_on;
  bit     ring_checks_on;
  longint issued_total;
  longint dispatched_total;
  longint issued_on_port [TILES];
  bit     finishing;

  // CORE RESET STATE
  bit     core_assert_request;
  bit     core_release_request;
  longint core_assert_cycle;
  longint core_release_cycle;
  bit     garbage_in_reset;
  int     flushed_last;
  real    core_pin_at [$];
  bit     core_pin_value [$];

  // TRAFFIC STATE
  bit     traffic_on;
  bit     traffic_light;
  int     burst_mode;
  int     burst_left;
  int     favoured_type;
  int     latency_mix;
  bit     long_waits;
  int     deep_tag;                 // a long load that a long-wait burst piles consumers behind

  // VIRUS STATE
  bit     virus_on;
  int     virus_slack;
  longint virus_first;
  longint virus_last;
  longint virus_window_first;
  longint virus_window_last;
  longint virus_group;
  longint virus_issued;
  longint virus_short_cycles;
  int     virus_min_issue;
  int     virus_max_issue;
  longint virus_toggles;
  logic [TILES*TAG_W-1:0] virus_last_tag_out;
  int     virus_slot_base [10];
  bit     virus_slot_second [10];

  // RING STATE
  typedef struct {
    bit     valid;
    bit     done;
    bit     write;
    int     hop;
    int     addr;
    int     data;
    longint not_before;
    bit     in_reset;               // sent even while the ring is in reset
    int     expected;               // exact STATUS data, or -1 for the copy-age rule
  } ring_packet_t;

  typedef struct {
    longint arrival;
    bit     done;
    bit     write;
    int     hop;
    int     addr;
    int     data;
    int     kind;
    int     node;
    real    node_at;
  } ring_answer_t;

  typedef struct {
    int     node;
    real    at;
    bit     value;
  } control_change_t;

  typedef struct {
    int     tile;
    int     value;
    real    node_at;
  } status_read_t;

  ring_packet_t    ring_requests [$];
  ring_answer_t    ring_expected [$];
  control_change_t control_changes [$];
  status_read_t    tile_status_reads [$];
  status_read_t    controller_status_reads [$];
  bit     control_value [RING_NODES];
  bit     ring_assert_request;
  bit     ring_release_request;
  longint ring_assert_cycle;
  longint ring_release_cycle;
  real    ring_pin_at [$];
  bit     ring_pin_value [$];
  bit     ring_background;
  longint ring_answers;
  int     reset_flag_checks;
  int     credit_copy_checks;
  int     restart_reads;

  // Times are kept in nanoseconds whatever time unit the simulator was given.
  function automatic real now_ns();
    return $realtime / 1.0ns;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string describe(int id);
    return $sformatf("rob %0d (type %0d, latency %0d, dispatched in cycle %0d)", uops[id].rob,
                     uops[id].utype, uops[id].latency, uops[id].dispatch_cycle);
  endfunction

  // SIGNAL HISTORIES
  function automatic bit core_pin_at_time(real at);
    bit value = 1'b0;
    foreach (core_pin_at[i]) if (core_pin_at[i] <= at) value = core_pin_value[i];
    return value;
  endfunction

  function automatic bit core_pin_steady(real from, real to);
    foreach (core_pin_at[i]) if (core_pin_at[i] > from && core_pin_at[i] <= to) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit ring_pin_steady_high(real from, real to);
    if (!ring_pin_at_time(from)) return 1'b0;
    foreach (ring_pin_at[i]) if (ring_pin_at[i] > from && ring_pin_at[i] <= to) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit ring_pin_at_time(real at);
    bit value = 1'b0;
    foreach (ring_pin_at[i]) if (ring_pin_at[i] <= at) value = ring_pin_value[i];
    return value;
  endfunction

  function automatic bit core_pin_low_between(real from, real to);
    if (!core_pin_at_time(from)) return 1'b1;
    foreach (core_pin_at[i]) if (core_pin_at[i] > from && core_pin_at[i] <= to && !core_pin_value[i]) return 1'b1;
    return 1'b0;
  endfunction

  // A reset of both domains restarts the status copies, and a STATUS read then returns 0 for the first
  // RESTART_WINDOW ring cycles after the synchronized ring reset rises, two ring edges after its pin.
  function automatic bit in_restart_window(real node_at);
    real fall = -1.0;
    real rise = -1.0;
    real released_at;
    foreach (ring_pin_at[i]) begin
      if (ring_pin_at[i] > node_at) break;
      if (!ring_pin_value[i]) begin
        fall = ring_pin_at[i];
        rise = -1.0;
      end else if (fall >= 0.0 && rise < 0.0) begin
        rise = ring_pin_at[i];
      end
    end
    if (rise < 0.0) return 1'b0;
    released_at = rise + 1.5 * RING_PERIOD_NS;
    if (node_at > released_at + RESTART_WINDOW * RING_PERIOD_NS + 0.01) return 1'b0;
    return core_pin_low_between(fall - 2.0 * period_ns, released_at);
  endfunction

  function automatic bit control_at(int node, real at);
    bit value = 1'b1;
    foreach (control_changes[i]) begin
      if (control_changes[i].node == node && control_changes[i].at <= at) value = control_changes[i].value;
    end
    return value;
  endfunction

  function automatic bit control_zero_throughout(int node, real from, real to);
    if (control_at(node, from)) return 1'b0;
    foreach (control_changes[i]) begin
      if (control_changes[i].node == node && control_changes[i].at > from && control_changes[i].at <= to
          && control_changes[i].value) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic real start_of(longint at);
    if (at < 0) return 0.0;
    if (at < cycle_start.size()) return cycle_start[at];
    return cycle_start[cycle_start.size() - 1] + real'(at - cycle_start.size() + 1) * period_ns;
  endfunction

  // TAGS
  function automatic bit is_static_tag(int tag);
    foreach (STATIC_TAGS[i]) if (STATIC_TAGS[i] == tag) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void reset_tags();
    free_tags = 0;
    for (int tag = 0; tag < REGS; tag++) begin
      tag_state[tag] = is_static_tag(tag) ? TAG_STATIC : TAG_FREE;
      tag_producer[tag] = -1;
      tag_readers[tag] = 0;
      tag_retired[tag] = 1'b1;
      tag_done[tag] = 1'b1;
      if (tag_state[tag] == TAG_FREE) free_tags++;
    end
    live_pool.delete();
    foreach (virus_slot_second[i]) virus_slot_second[i] = 1'b0;
  endfunction

  function automatic void take_tag(int tag, int producer);
    if (tag_state[tag] == TAG_FREE) free_tags--;
    tag_state[tag] = TAG_LIVE;
    tag_producer[tag] = producer;
    tag_readers[tag] = 0;
    tag_retired[tag] = 1'b0;
    tag_done[tag] = 1'b0;
  endfunction

  function automatic void try_free(int tag);
    if (tag_state[tag] != TAG_LIVE) return;
    if (!tag_retired[tag] || tag_readers[tag] != 0 || !tag_done[tag]) return;
    tag_state[tag] = TAG_FREE;
    tag_producer[tag] = -1;
    free_tags++;
  endfunction

  function automatic void retire_tag(int tag);
    if (tag_state[tag] != TAG_LIVE) return;
    tag_retired[tag] = 1'b1;
    try_free(tag);
  endfunction

  function automatic void retire_live_pool();
    foreach (live_pool[i]) retire_tag(live_pool[i]);
    live_pool.delete();
  endfunction

  function automatic int allocate_tag();
    for (int step = 0; step < REGS; step++) begin
      int tag = (tag_pointer + step) % REGS;
      if (tag_state[tag] == TAG_FREE) begin
        tag_pointer = (tag + 1) % REGS;
        return tag;
      end
    end
    return -1;
  endfunction

  // A complementary pair (tag, ~tag) is reserved at once so that the bus can alternate between them.
  function automatic int allocate_pair(int start);
    for (int step = 0; step < REGS / 2; step++) begin
      int base = (start + step) % (REGS / 2);
      int other = (REGS - 1) - base;
      if (tag_state[base] == TAG_FREE && tag_state[other] == TAG_FREE) begin
        tag_state[base] = TAG_RESERVED;
        tag_state[other] = TAG_RESERVED;
        free_tags -= 2;
        return base;
      end
    end
    return -1;
  endfunction

  function automatic void add_live(int tag);
    live_pool.push_back(tag);
    while (live_pool.size() > live_limit) retire_tag(live_pool.pop_front());
  endfunction

  // MICRO-OP REQUESTS
  function automatic request_t new_request(int utype, int latency);
    request_t request;
    request.utype = utype;
    request.latency = latency;
    request.dst_valid = 1'b1;
    foreach (request.source_kind[s]) begin
      request.source_kind[s] = SOURCE_NONE;
      request.source_value[s] = 0;
    end
    request.opcode = random_below(RESET_OPCODE);
    request.group_start = 1'b0;
    request.exempt = 1'b0;
    request.not_before = 0;
    request.load_mode = LOAD_AFTER_ISSUE;
    request.load_value = 1;
    request.load_bus = -1;
    request.dst_tag = -1;
    request.tile = -1;
    return request;
  endfunction

  function automatic bit can_push(int count, int tags);
    if (next_id + count >= MAX_UOPS) return 1'b0;
    if (free_tags < tags) return 1'b0;
    for (int i = 0; i < count; i++) if (rob_owner[(next_id + i) % ROBS] >= 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int push(request_t request);
    int id = next_id;
    int rob = id % ROBS;
    if (id >= MAX_UOPS) begin
      fail("bench: micro-op table full");
      return -1;
    end
    if (rob_owner[rob] >= 0) begin
      fail($sformatf("bench: reorder tag %0d is still in flight", rob));
      return -1;
    end
    next_id++;
    rob_owner[rob] = id;
    uops[id].state = PENDING;
    uops[id].utype = request.utype;
    uops[id].latency = request.latency;
    uops[id].rob = rob;
    uops[id].opcode = request.opcode;
    uops[id].group_start = request.group_start;
    uops[id].exempt = request.exempt;
    uops[id].not_before = request.not_before;
    uops[id].dispatch_cycle = -1;
    uops[id].issue_cycle = -1;
    uops[id].flush_cycle = -1;
    uops[id].port = -1;
    uops[id].load_mode = request.load_mode;
    uops[id].load_value = request.load_value;
    uops[id].load_bus = request.load_bus;
    uops[id].return_due = NEVER;
    uops[id].return_cycle = -1;
    uops[id].tile = request.tile;

    // SOURCES
    for (int s = 0; s < 3; s++) begin
      int tag = random_below(REGS);
      uops[id].source_valid[s] = 1'b0;
      uops[id].source_producer[s] = -1;
      uops[id].source_tracked[s] = 1'b0;
      if (request.source_kind[s] == SOURCE_TAG) begin
        tag = request.source_value[s];
        uops[id].source_valid[s] = 1'b1;
      end else if (request.source_kind[s] == SOURCE_UOP) begin
        int producer = request.source_value[s];
        tag = uops[producer].dst_tag;
        uops[id].source_valid[s] = 1'b1;
        if (!uops[producer].dst_valid || tag_producer[tag] != producer)
          fail($sformatf("bench: source of micro-op %0d refers to a retired producer", id));
      end
      uops[id].source_tag[s] = tag;
      if (uops[id].source_valid[s]) begin
        if (tag_state[tag] == TAG_LIVE) begin
          uops[id].source_producer[s] = tag_producer[tag];
          uops[id].source_tracked[s] = 1'b1;
          tag_readers[tag]++;
        end else if (tag_state[tag] != TAG_STATIC) begin
          fail($sformatf("bench: micro-op %0d reads tag %0h, which has no mapping", id, tag));
        end
      end
    end

    // DESTINATION
    uops[id].dst_valid = request.dst_valid;
    uops[id].dst_tag = random_below(REGS);
    if (request.dst_valid) begin
      int tag = (request.dst_tag >= 0) ? request.dst_tag : allocate_tag();
      if (tag < 0) begin
        fail("bench: no free destination tag");
        uops[id].dst_valid = 1'b0;
      end else begin
        uops[id].dst_tag = tag;
        take_tag(tag, id);
        if (request.dst_tag < 0) add_live(tag);
      end
    end

    pending.push_back(id);
    return id;
  endfunction

  // ISSUE CHECKS
  function automatic void check_source(int id, int s, int port, longint at);
    int producer = uops[id].source_producer[s];
    longint bound;
    if (producer < 0) return;
    if (uops[producer].state != ISSUED) begin
      fail($sformatf("port %0d issued %s before the producer of its source %0d (%s) issued", port,
                     describe(id), s, describe(producer)));
      return;
    end
    if (uops[producer].latency == 0) begin
      if (uops[producer].return_cycle < 0) begin
        fail($sformatf("port %0d issued %s before its load tag %0h returned", port, describe(id),
                       uops[producer].dst_tag));
        return;
      end
      bound = uops[producer].return_cycle + LOAD_TO_ISSUE;
    end else begin
      bound = uops[producer].issue_cycle + uops[producer].latency + ((uops[producer].port == port) ? 0 : 2);
    end
    if (at < bound) begin
      fail($sformatf("port %0d issued %s in cycle %0d, before its source %0d (tag %0h from %s on port %0d) allows cycle %0d",
                     port, describe(id), at, s, uops[id].source_tag[s], describe(producer),
                     uops[producer].port, bound));
    end
  endfunction

  function automatic void check_steering(int id, int port, longint at);
    real from = start_of(uops[id].dispatch_cycle - 3) - 4.0 * period_ns;
    real to = start_of(uops[id].dispatch_cycle + 1);
    if (uops[id].exempt) return;
    if (control_zero_throughout(port + 1, from, to)) begin
      fail($sformatf("port %0d issued %s, steered while the tile had been disabled for more than the grace cycles",
                     port, describe(id)));
    end
  endfunction

  function automatic void handle_issue(int port, longint at);
    int rob = int'(issue_rob[port*ROB_W +: ROB_W]);
    int opcode = int'(issue_opcode[port*OPCODE_W +: OPCODE_W]);
    int id;
    logic [2:0] valid;
    logic [2:0][TAG_W-1:0] tag;

    if (opcode == RESET_OPCODE) begin
      fail($sformatf("port %0d issued rob %0d, a micro-op driven while the core was in reset", port, rob));
      return;
    end
    id = rob_owner[rob];
    if (id < 0 || uops[id].state != IN_FLIGHT) begin
      fail($sformatf("port %0d issued rob %0d, which is not in flight", port, rob));
      return;
    end

    // PAYLOAD
    valid = {issue_flags_valid[port], issue_src2_valid[port], issue_src1_valid[port]};
    tag = {issue_flags_tag[port*TAG_W +: TAG_W], issue_src2_tag[port*TAG_W +: TAG_W],
           issue_src1_tag[port*TAG_W +: TAG_W]};
    if (port / 2 != uops[id].utype)
      fail($sformatf("port %0d issued %s, which is not of its type", port, describe(id)));
    if (opcode != uops[id].opcode)
      fail($sformatf("port %0d issued %s with opcode %0h, dispatched %0h", port, describe(id), opcode,
                     uops[id].opcode));
    if (issue_dst_valid[port] != uops[id].dst_valid
        || (uops[id].dst_valid && int'(issue_dst_tag[port*TAG_W +: TAG_W]) != uops[id].dst_tag))
      fail($sformatf("port %0d issued %s with destination %0b/%0h, dispatched %0b/%0h", port, describe(id),
                     issue_dst_valid[port], issue_dst_tag[port*TAG_W +: TAG_W], uops[id].dst_valid,
                     uops[id].dst_tag));
    for (int s = 0; s < 3; s++) begin
      if (valid[s] != uops[id].source_valid[s] || (valid[s] && int'(tag[s]) != uops[id].source_tag[s]))
        fail($sformatf("port %0d issued %s with source %0d as %0b/%0h, dispatched %0b/%0h", port, describe(id),
                       s, valid[s], tag[s], uops[id].source_valid[s], uops[id].source_tag[s]));
    end

    // ORDER AND LATENCY
    if (at < uops[id].dispatch_cycle + 4)
      fail($sformatf("port %0d issued %s in cycle %0d, earlier than four cycles after dispatch", port,
                     describe(id), at));
    for (int s = 0; s < 3; s++) if (uops[id].source_valid[s]) check_source(id, s, port, at);
    check_steering(id, port, at);
    if (uops[id].tile >= 0 && port != uops[id].tile)
      fail($sformatf("port %0d issued %s, which the bench placed in tile %0d", port, describe(id), uops[id].tile));

    uops[id].state = ISSUED;
    uops[id].issue_cycle = at;
    uops[id].port = port;
    rob_owner[rob] = -1;
    in_flight--;
    issued_total++;
    issued_on_port[port]++;
    for (int s = 0; s < 3; s++) begin
      if (uops[id].source_tracked[s]) begin
        tag_readers[uops[id].source_tag[s]]--;
        try_free(uops[id].source_tag[s]);
      end
    end

    // RESULT
    if (uops[id].dst_valid && uops[id].latency != 0) begin
      int slot = int'((at + uops[id].latency) % 8);
      if (expect_valid[port][slot])
        fail($sformatf("port %0d has two results for cycle %0d", port, at + uops[id].latency));
      expect_valid[port][slot] = 1'b1;
      expect_uop[port][slot] = id;
    end
    if (uops[id].dst_valid && uops[id].latency == 0) begin
      case (uops[id].load_mode)
        LOAD_AFTER_ISSUE:    uops[id].return_due = at + uops[id].load_value;
        LOAD_AFTER_DISPATCH: uops[id].return_due = uops[id].dispatch_cycle + uops[id].load_value;
        LOAD_AT:             uops[id].return_due = uops[id].load_value;
        default:             uops[id].return_due = NEVER;
      endcase
      if (uops[id].return_due <= at) uops[id].return_due = at + 1;
      lsu_queue.push_back(id);
    end
  endfunction

  function automatic void check_tag_out(longint at);
    int slot = int'(at % 8);
    for (int port = 0; port < TILES; port++) begin
      int value = int'(tag_out_value[port*TAG_W +: TAG_W]);
      if (expect_valid[port][slot]) begin
        int id = expect_uop[port][slot];
        if (!tag_out_valid[port] || value != uops[id].dst_tag)
          fail($sformatf("tag_out[%0d] shows %0b/%0h, expected tag %0h of %s issued in cycle %0d", port,
                         tag_out_valid[port], value, uops[id].dst_tag, describe(id), uops[id].issue_cycle));
        tag_done[uops[id].dst_tag] = 1'b1;
        try_free(uops[id].dst_tag);
        expect_valid[port][slot] = 1'b0;
      end else if (tag_out_valid[port]) begin
        fail($sformatf("tag_out[%0d] shows tag %0h with no result due", port, value));
      end
    end
  endfunction

  // CORE RESET
  // In test mode the synchronizers pass the reset pins straight through.
  function automatic int release_delay();
    return test_mode ? 0 : 2;
  endfunction

  function automatic bit core_accepting(longint at);
    return rst_n && at >= core_release_cycle + release_delay();
  endfunction

  function automatic bit core_outputs_held(longint at);
    if (at < core_assert_cycle + 1) return 1'b0;
    if (core_release_cycle < core_assert_cycle) return 1'b1;
    return at <= core_release_cycle + release_delay();
  endfunction

  function automatic void flush_core(longint at);
    flushed_last = in_flight + pending.size();
    foreach (pending[i]) uops[pending[i]].state = FLUSHED;
    for (int id = 0; id < next_id; id++) begin
      if (uops[id].state == IN_FLIGHT) begin
        uops[id].state = FLUSHED;
        uops[id].flush_cycle = at;
      end
    end
    pending.delete();
    lsu_queue.delete();
    returned_loads.delete();
    foreach (rob_owner[i]) rob_owner[i] = -1;
    foreach (expect_valid[p, s]) expect_valid[p][s] = 1'b0;
    in_flight = 0;
    reset_tags();
  endfunction

  function automatic void apply_core_reset(longint at);
    if (core_assert_request) begin
      core_assert_request = 1'b0;
      rst_n = 1'b0;
      core_assert_cycle = at;
      core_pin_at.push_back(now_ns());
      core_pin_value.push_back(1'b0);
      flush_core(at);
    end else if (core_release_request) begin
      core_release_request = 1'b0;
      rst_n = 1'b1;
      core_release_cycle = at;
      core_pin_at.push_back(now_ns());
      core_pin_value.push_back(1'b1);
    end
  endfunction

  // OBSERVE THE CORE PORTS
  function automatic void observe_core(longint at);
    credit_history.push_back(checks_on ? credit_tile : '0);
    if (!checks_on) return;

    if (core_outputs_held(at) && (credit_tile != '0 || issue_valid != '0 || tag_out_valid != '0))
      fail($sformatf("core in reset but credit_tile %b, issue_valid %b, tag_out_valid %b", credit_tile,
                     issue_valid, tag_out_valid));

    for (int t = 0; t < TILES; t++) begin
      if (credit_tile[t] && control_zero_throughout(t + 1, start_of(at) - 4.0 * period_ns, start_of(at)))
        fail($sformatf("credit_tile[%0d] is 1 although the tile has been disabled", t));
    end

    check_tag_out(at);
    for (int port = 0; port < TILES; port++) if (issue_valid[port]) handle_issue(port, at);

    foreach (returned_loads[i]) begin
      int tag = uops[returned_loads[i]].dst_tag;
      tag_done[tag] = 1'b1;
      try_free(tag);
    end
    returned_loads.delete();

    if (virus_on && at >= virus_window_first && at < virus_window_last) begin
      int count = $countones(issue_valid);
      virus_issued += count;
      if (count < virus_min_issue) virus_min_issue = count;
      if (count > virus_max_issue) virus_max_issue = count;
      virus_toggles += $countones(tag_out_value ^ virus_last_tag_out);
    end
    virus_last_tag_out = tag_out_value;
  endfunction

  // LOAD RETURNS
  function automatic void lsu_step(longint at);
    bit [LOAD_BUSES-1:0] used = '0;
    int keep [$];
    tag_in_valid = '0;
    if (!core_accepting(at)) begin
      if (garbage_in_reset && checks_on) begin
        tag_in_valid = LOAD_BUSES'(random_word());
        tag_in_value = (LOAD_BUSES*TAG_W)'(random_word());
      end
      return;
    end
    foreach (lsu_queue[i]) begin
      int id = lsu_queue[i];
      int bus = uops[id].load_bus;
      if (uops[id].return_due > at) begin
        keep.push_back(id);
        continue;
      end
      if (bus < 0) bus = used[0] ? 1 : 0;
      if (used[bus]) begin
        keep.push_back(id);
        continue;
      end
      used[bus] = 1'b1;
      tag_in_valid[bus] = 1'b1;
      tag_in_value[bus*TAG_W +: TAG_W] = TAG_W'(uops[id].dst_tag);
      uops[id].return_cycle = at;
      returned_loads.push_back(id);
    end
    lsu_queue = keep;
  endfunction

  // RENAME
  function automatic bit type_credit(int utype, longint at);
    if (at < 0 || at >= credit_history.size()) return 1'b0;
    return credit_history[at][2*utype] | credit_history[at][2*utype+1];
  endfunction

  function automatic void drive_lane(int lane, int id);
    dispatch_valid[lane] = 1'b1;
    dispatch_type[lane*TYPE_W +: TYPE_W] = TYPE_W'(uops[id].utype);
    dispatch_src1_valid[lane] = uops[id].source_valid[0];
    dispatch_src1_tag[lane*TAG_W +: TAG_W] = TAG_W'(uops[id].source_tag[0]);
    dispatch_src2_valid[lane] = uops[id].source_valid[1];
    dispatch_src2_tag[lane*TAG_W +: TAG_W] = TAG_W'(uops[id].source_tag[1]);
    dispatch_flags_valid[lane] = uops[id].source_valid[2];
    dispatch_flags_tag[lane*TAG_W +: TAG_W] = TAG_W'(uops[id].source_tag[2]);
    dispatch_dst_valid[lane] = uops[id].dst_valid;
    dispatch_dst_tag[lane*TAG_W +: TAG_W] = TAG_W'(uops[id].dst_tag);
    dispatch_rob[lane*ROB_W +: ROB_W] = ROB_W'(uops[id].rob);
    dispatch_opcode[lane*OPCODE_W +: OPCODE_W] = OPCODE_W'(uops[id].opcode);
    dispatch_latency[lane*LATENCY_W +: LATENCY_W] = LATENCY_W'(uops[id].latency);
  endfunction

  function automatic void drive_idle_lane(int lane, bit garbage);
    dispatch_valid[lane] = garbage ? 1'(random_word()) : 1'b0;
    dispatch_type[lane*TYPE_W +: TYPE_W] = TYPE_W'(random_word());
    dispatch_src1_valid[lane] = 1'(random_word());
    dispatch_src1_tag[lane*TAG_W +: TAG_W] = TAG_W'(random_word());
    dispatch_src2_valid[lane] = 1'(random_word());
    dispatch_src2_tag[lane*TAG_W +: TAG_W] = TAG_W'(random_word());
    dispatch_flags_valid[lane] = 1'(random_word());
    dispatch_flags_tag[lane*TAG_W +: TAG_W] = TAG_W'(random_word());
    dispatch_dst_valid[lane] = 1'(random_word());
    dispatch_dst_tag[lane*TAG_W +: TAG_W] = TAG_W'(random_word());
    dispatch_rob[lane*ROB_W +: ROB_W] = ROB_W'(random_word());
    dispatch_opcode[lane*OPCODE_W +: OPCODE_W] = garbage ? OPCODE_W'(RESET_OPCODE) : OPCODE_W'(random_word());
    dispatch_latency[lane*LATENCY_W +: LATENCY_W] = LATENCY_W'(random_word());
  endfunction

  function automatic void rename_step(longint at);
    int lanes = 0;
    int per_type [4] = '{0, 0, 0, 0};
    dispatch_valid = '0;
    if (!core_accepting(at)) begin
      for (int lane = 0; lane < LANES; lane++) drive_idle_lane(lane, garbage_in_reset && checks_on);
      return;
    end

    while (lanes < LANES && pending.size() > 0) begin
      int id = pending[0];
      int utype = uops[id].utype;
      if (uops[id].not_before > at) break;
      if (uops[id].group_start && lanes > 0) break;
      if (per_type[utype] == 2) break;
      if (!uops[id].exempt && !type_credit(utype, at - lag)) break;

      // Rename may rely on the credit of the previous cycle or of the one before, and on nothing older.
      if (!uops[id].exempt) begin
        assert (type_credit(utype, at - 1) || type_credit(utype, at - 2))
        else fail($sformatf("bench: type %0d dispatched without credit", utype));
      end

      drive_lane(lanes, id);
      uops[id].state = IN_FLIGHT;
      uops[id].dispatch_cycle = at;
      void'(pending.pop_front());
      per_type[utype]++;
      lanes++;
      in_flight++;
      dispatched_total++;
    end

    assert (per_type[0] <= 2 && per_type[1] <= 2 && per_type[2] <= 2 && per_type[3] <= 2)
    else fail("bench: more than two micro-ops of one type in a cycle");

    if (virus_on && at >= virus_first && at < virus_last && lanes < LANES) virus_short_cycles++;
    for (int lane = lanes; lane < LANES; lane++) drive_idle_lane(lane, 1'b0);
  endfunction

  // RANDOM TRAFFIC
  function automatic int random_source_tag();
    if (long_waits && deep_tag >= 0 && tag_state[deep_tag] == TAG_LIVE && !tag_retired[deep_tag] && chance(70))
      return deep_tag;
    if (live_pool.size() > 0 && chance(75)) begin
      int depth = (live_pool.size() < 12) ? live_pool.size() : 12;
      return live_pool[live_pool.size() - 1 - random_below(depth)];
    end
    return STATIC_TAGS[random_below(4)];
  endfunction

  function automatic void push_random_uop();
    request_t request;
    int id;
    int roll = random_below(100);
    int latency;
    int utype = (favoured_type >= 0 && chance(70)) ? favoured_type : random_below(4);
    // Latency mixes 0 to 3 are balanced, long results, many loads and no loads.
    case (latency_mix)
      0:       latency = (roll < 20) ? 0 : (roll < 65) ? 1 : (roll < 82) ? 2 : 3;
      1:       latency = (roll < 10) ? 0 : (roll < 25) ? 1 : (roll < 60) ? 2 : 3;
      2:       latency = (roll < 40) ? 0 : 1 + random_below(3);
      default: latency = 1 + random_below(3);
    endcase
    request = new_request(utype, latency);
    request.dst_valid = chance(90);
    if (chance(80)) begin
      request.source_kind[0] = SOURCE_TAG;
      request.source_value[0] = random_source_tag();
    end
    if (chance(55)) begin
      request.source_kind[1] = SOURCE_TAG;
      request.source_value[1] = random_source_tag();
    end
    if (chance(40)) begin
      request.source_kind[2] = SOURCE_TAG;
      request.source_value[2] = random_source_tag();
    end
    roll = random_below(100);
    request.load_value = (roll < 70) ? random_between(1, 8) : (roll < 95) ? random_between(9, 30)
                                                           : random_between(31, 80);
    if (long_waits && latency == 0 && request.dst_valid && chance(50)) request.load_value = random_between(40, 150);
    id = push(request);
    if (id >= 0 && uops[id].latency == 0 && uops[id].dst_valid && uops[id].load_value >= 40) deep_tag = uops[id].dst_tag;
  endfunction

  function automatic void random_traffic(longint at);
    int width;
    if (burst_left == 0) begin
      int roll = random_below(100);
      burst_mode = (roll < 10) ? 0 : (roll < 40 || traffic_light) ? 1 : 2;
      burst_left = random_between(10, 60);
      latency_mix = random_below(4);
      long_waits = chance(35);
      favoured_type = (long_waits || chance(30)) ? random_below(4) : -1;
      deep_tag = -1;
    end
    burst_left--;
    width = (burst_mode == 2) ? LANES : (burst_mode == 1) ? random_between(0, 2) : 0;
    for (int i = 0; i < width; i++) begin
      if (pending.size() >= 12 || !can_push(1, 8)) break;
      push_random_uop();
    end
  endfunction

  // VIRUS TRAFFIC
  function automatic int virus_tag(int slot);
    int tag;
    if (!virus_slot_second[slot]) begin
      int base = allocate_pair(virus_slot_base[slot] + 1);
      if (base < 0) return -1;
      virus_slot_base[slot] = base;
      tag = base;
    end else begin
      tag = (REGS - 1) - virus_slot_base[slot];
    end
    virus_slot_second[slot] = !virus_slot_second[slot];
    return tag;
  endfunction

  function automatic void virus_traffic(longint at);
    int phase = int'(virus_group % 4);
    int load_id [2];
    int ids [6];
    if (at < virus_first || at >= virus_last) return;
    if (pending.size() != 0 || !can_push(6, 8)) return;

    for (int lane = 0; lane < LANES; lane++) begin
      request_t request = new_request(VIRUS_TYPES[phase][lane], (lane < 2) ? 0 : 1);
      int slot = (lane < 2) ? 8 + lane : 2 * VIRUS_TYPES[phase][lane] + (lane % 2);
      bit second = virus_slot_second[slot];
      request.group_start = (lane == 0);
      request.dst_tag = virus_tag(slot);
      if (request.dst_tag < 0) begin
        fail("bench: virus ran out of tag pairs");
        return;
      end
      request.opcode = second ? 12'haaa : 12'h555;
      if (lane < 2) begin
        request.source_kind[0] = SOURCE_TAG;
        request.source_value[0] = second ? 8'haa : 8'h55;
        request.source_kind[1] = SOURCE_TAG;
        request.source_value[1] = second ? 8'hcc : 8'h33;
        request.load_mode = LOAD_AFTER_DISPATCH;
        request.load_value = virus_slack - 2;
        request.load_bus = lane;
      end else begin
        request.source_kind[0] = SOURCE_UOP;
        request.source_value[0] = load_id[lane % 2];
        request.source_kind[1] = SOURCE_TAG;
        request.source_value[1] = second ? 8'haa : 8'h55;
        request.source_kind[2] = SOURCE_TAG;
        request.source_value[2] = second ? 8'hcc : 8'h33;
      end
      ids[lane] = push(request);
      if (lane < 2) load_id[lane] = ids[lane];
    end
    foreach (ids[i]) if (ids[i] >= 0) retire_tag(uops[ids[i]].dst_tag);
    virus_group++;
  endfunction

  // CORE CYCLE
  function automatic void core_step();
    longint at = cycle;
    observe_core(at);
    apply_core_reset(at);
    lsu_step(at);
    if (traffic_on && core_accepting(at)) random_traffic(at);
    if (virus_on) virus_traffic(at);
    rename_step(at);
  endfunction

  always @(posedge clk) begin
    if (options_ready) begin
      cycle = cycle + 1;
      cycle_start.push_back(now_ns());
    end
  end

  always @(negedge clk) begin
    if (options_ready && cycle >= 0) begin
      core_step();
      if (errors + model_mismatches > ABORT_LIMIT && !finishing) begin
        $display("ERROR too many failures, run stopped in cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish(0);
      end
    end
    ->core_step_done;
  end

  // RING MASTER
  function automatic bit ring_accepting(longint at);
    return ring_rst_n && at >= ring_release_cycle + release_delay();
  endfunction

  function automatic bit ring_outputs_held(longint at);
    if (at < ring_assert_cycle + 1) return 1'b0;
    if (ring_release_cycle < ring_assert_cycle) return 1'b1;
    return at <= ring_release_cycle + release_delay();
  endfunction

  function automatic void check_controller_status(int data, real node_at);
    real window_start = node_at - STATUS_AGE_NS - 8.0 * period_ns;
    bit found = 1'b0;
    status_read_t read;
    read.tile = -1;
    read.value = data;
    read.node_at = node_at;
    controller_status_reads.push_back(read);
    if ((data & 16'h00fe) != 0) fail($sformatf("controller STATUS reserved bits set: %04h", data));

    // core_in_reset, once both resets have been steady long enough to cross
    if (core_pin_steady(node_at - 4.0 * RING_PERIOD_NS - 4.0 * period_ns, node_at)
        && ring_pin_steady_high(node_at - 4.0 * RING_PERIOD_NS, node_at)) begin
      bit expected = !core_pin_at_time(node_at);
      reset_flag_checks++;
      if ((data & 1) != expected)
        fail($sformatf("controller STATUS core_in_reset reads %0d, expected %0d", data & 1, expected));
    end

    // credit copy
    if ((data & 16'hff00) == 0 && in_restart_window(node_at)) begin
      restart_reads++;
    end else begin
      credit_copy_checks++;
      for (longint x = credit_history.size() - 1; x >= 0; x--) begin
        if (start_of(x) > node_at) continue;
        if (start_of(x) < window_start) break;
        if (int'(credit_history[x]) == ((data >> 8) & 8'hff)) found = 1'b1;
      end
      if (!found)
        fail($sformatf("controller STATUS credit copy %02h was not shown by credit_tile in the last %0.0f ns",
                       (data >> 8) & 8'hff, STATUS_AGE_NS));
    end
  endfunction

  function automatic void observe_ring(longint at);
    if (!ring_checks_on) return;
    if (ring_outputs_held(at) && ring_out_valid) fail("ring_out_valid is 1 while the ring is in reset");

    while (ring_expected.size() > 0 && ring_expected[0].arrival < at) begin
      fail($sformatf("ring packet due in ring cycle %0d never arrived", ring_expected[0].arrival));
      void'(ring_expected.pop_front());
    end

    if (ring_out_valid) begin
      if (ring_expected.size() == 0 || ring_expected[0].arrival != at) begin
        fail($sformatf("unexpected ring packet in ring cycle %0d", at));
      end else begin
        ring_answer_t answer = ring_expected.pop_front();
        int data = int'(ring_out_data);
        ring_answers++;
        if (ring_out_done != answer.done || ring_out_write != answer.write || int'(ring_out_hop) != answer.hop
            || int'(ring_out_addr) != answer.addr)
          fail($sformatf("ring answer done %0d write %0d hop %0d addr %0d, expected %0d %0d %0d %0d",
                         ring_out_done, ring_out_write, ring_out_hop, ring_out_addr, answer.done,
                         answer.write, answer.hop, answer.addr));
        case (answer.kind)
          ANSWER_EXACT: begin
            if (data != answer.data)
              fail($sformatf("ring answer from node %0d addr %0d data %04h in ring cycle %0d, expected %04h",
                             answer.node, answer.addr, data, at, answer.data));
          end
          ANSWER_CONTROLLER_STATUS: check_controller_status(data, answer.node_at);
          default: begin
            status_read_t read;
            if ((data & 16'hffc0) != 0)
              fail($sformatf("tile %0d STATUS reserved bits set: %04h", answer.node - 1, data));
            read.tile = answer.node - 1;
            read.value = data & 16'h003f;
            read.node_at = answer.node_at;
            tile_status_reads.push_back(read);
          end
        endcase
      end
    end else if (ring_expected.size() > 0 && ring_expected[0].arrival == at) begin
      fail($sformatf("ring packet due in ring cycle %0d did not arrive", at));
      void'(ring_expected.pop_front());
    end
  endfunction

  function automatic void apply_ring_reset(longint at);
    real reset_at = ring_cycle_start[at] + RING_PERIOD_NS;
    if (ring_assert_request) begin
      control_change_t kept [$];
      ring_assert_request = 1'b0;
      ring_rst_n = 1'b0;
      ring_assert_cycle = at;
      ring_pin_at.push_back(now_ns());
      ring_pin_value.push_back(1'b0);
      ring_expected.delete();

      // Writes still on the ring are lost, and every control returns to 1.
      foreach (control_changes[i]) if (control_changes[i].at <= reset_at) kept.push_back(control_changes[i]);
      control_changes = kept;
      for (int node = 0; node < RING_NODES; node++) begin
        control_change_t change;
        change.node = node;
        change.at = reset_at;
        change.value = 1'b1;
        control_changes.push_back(change);
        control_value[node] = 1'b1;
      end
    end else if (ring_release_request) begin
      ring_release_request = 1'b0;
      ring_rst_n = 1'b1;
      ring_release_cycle = at;
      ring_pin_at.push_back(now_ns());
      ring_pin_value.push_back(1'b1);
    end
  endfunction

  function automatic void send_ring(longint at);
    ring_packet_t packet;
    ring_answer_t answer;
    if (ring_background && ring_requests.size() == 0 && ring_accepting(at) && chance(20)) begin
      packet.valid = 1'b1;
      packet.done = 1'b0;
      packet.write = 1'b0;
      packet.hop = random_below(RING_NODES);
      packet.addr = chance(80) ? random_below(2) : random_below(16);
      packet.data = random_below(1 << 16);
      packet.not_before = 0;
      packet.in_reset = 1'b0;
      packet.expected = -1;
      ring_requests.push_back(packet);
    end
    ring_in_valid = 1'b0;
    if (ring_requests.size() == 0 || ring_requests[0].not_before > at) return;
    if (!ring_requests[0].in_reset && !ring_accepting(at)) return;

    packet = ring_requests.pop_front();
    ring_in_valid = packet.valid;
    ring_in_done = packet.done;
    ring_in_write = packet.write;
    ring_in_hop = HOP_W'(packet.hop);
    ring_in_addr = RING_ADDR_W'(packet.addr);
    ring_in_data = RING_DATA_W'(packet.data);
    if (!packet.valid || !ring_accepting(at)) return;

    answer.arrival = at + RING_NODES;
    answer.done = packet.done;
    answer.write = packet.write;
    answer.hop = packet.hop;
    answer.addr = packet.addr;
    answer.data = packet.data;
    answer.kind = ANSWER_EXACT;
    answer.node = -1;
    answer.node_at = 0.0;
    if (!packet.done && packet.hop >= RING_NODES) begin
      answer.hop = packet.hop - RING_NODES;
    end else if (!packet.done) begin
      answer.node = packet.hop;
      answer.node_at = ring_cycle_start[at] + real'(packet.hop + 1) * RING_PERIOD_NS;
      answer.hop = 0;
      answer.done = 1'b1;
      if (packet.write) begin
        if (packet.addr == 0) begin
          control_change_t change;
          control_value[packet.hop] = packet.data[0];
          change.node = packet.hop;
          change.at = answer.node_at;
          change.value = packet.data[0];
          control_changes.push_back(change);
        end
      end else if (packet.addr == 0) begin
        answer.data = int'(control_value[packet.hop]);
      end else if (packet.addr == 1 && packet.expected >= 0) begin
        answer.data = packet.expected;
      end else if (packet.addr == 1) begin
        answer.kind = (packet.hop == 0) ? ANSWER_CONTROLLER_STATUS : ANSWER_TILE_STATUS;
      end else begin
        answer.data = 0;
      end
    end
    ring_expected.push_back(answer);
  endfunction

  always @(posedge ring_clk) begin
    if (options_ready) begin
      ring_cycle = ring_cycle + 1;
      ring_cycle_start.push_back(now_ns());
    end
  end

  always @(negedge ring_clk) begin
    if (options_ready && ring_cycle >= 0) begin
      observe_ring(ring_cycle);
      apply_ring_reset(ring_cycle);
      send_ring(ring_cycle);
    end
    ->ring_step_done;
  end

  function automatic void ring_send(bit write, int hop, int addr, int data, bit done = 1'b0,
                                    longint not_before = 0, bit in_reset = 1'b0, int expected = -1);
    ring_packet_t packet;
    packet.valid = 1'b1;
    packet.done = done;
    packet.write = write;
    packet.hop = hop;
    packet.addr = addr;
    packet.data = data;
    packet.not_before = not_before;
    packet.in_reset = in_reset;
    packet.expected = expected;
    ring_requests.push_back(packet);
  endfunction

  function automatic void ring_write(int node, int addr, int data);
    ring_send(1'b1, node, addr, data);
  endfunction

  function automatic void ring_read(int node, int addr);
    ring_send(1'b0, node, addr, random_below(1 << 16));
  endfunction

  // TILE OCCUPANCY FROM THE ISSUE RECORD
  // An entry is valid from three cycles after dispatch to the cycle before its issue. A micro-op that a
  // core reset flushes is counted in its tile if the bench placed it, and otherwise as unknown, which
  // widens the count that every tile may show.
  int occupancy [TILES][];
  int unknown_occupancy [];

  function automatic void build_occupancy();
    longint last = cycle + 2;
    foreach (occupancy[t]) occupancy[t] = new[last + 2];
    unknown_occupancy = new[last + 2];
    for (int id = 0; id < next_id; id++) begin
      longint first = uops[id].dispatch_cycle + 3;
      if (uops[id].dispatch_cycle < 0) continue;
      if (uops[id].state == ISSUED) begin
        if (uops[id].issue_cycle > first) begin
          occupancy[uops[id].port][first]++;
          occupancy[uops[id].port][uops[id].issue_cycle]--;
        end
      end else if (uops[id].state == FLUSHED && uops[id].flush_cycle + 1 > first) begin
        if (uops[id].tile >= 0) begin
          occupancy[uops[id].tile][first]++;
          occupancy[uops[id].tile][uops[id].flush_cycle + 1]--;
        end else begin
          unknown_occupancy[first]++;
          unknown_occupancy[uops[id].flush_cycle + 1]--;
        end
      end
    end
    for (longint x = 1; x < last + 2; x++) begin
      foreach (occupancy[t]) occupancy[t][x] += occupancy[t][x-1];
      unknown_occupancy[x] += unknown_occupancy[x-1];
    end
  endfunction

  function automatic void check_tile_status_reads();
    int checked = 0;
    int deepest [TILES];
    int crowded = 0;
    build_occupancy();
    foreach (tile_status_reads[i]) begin
      status_read_t read = tile_status_reads[i];
      real window_start = read.node_at - STATUS_AGE_NS - 8.0 * period_ns;
      bit found = 1'b0;
      if (read.value == 0 && in_restart_window(read.node_at)) begin
        restart_reads++;
        continue;
      end
      for (longint x = cycle_start.size() - 1; x >= 0; x--) begin
        int known;
        if (cycle_start[x] > read.node_at) continue;
        if (cycle_start[x] < window_start) break;
        known = occupancy[read.tile][x];
        if (read.value >= known && read.value <= known + unknown_occupancy[x]) found = 1'b1;
      end
      checked++;
      if (!found)
        fail($sformatf("tile %0d STATUS read %0d entries at %0.1f ns, which the tile did not hold in the last %0.0f ns",
                       read.tile, read.value, read.node_at, STATUS_AGE_NS));
    end
    $display("INFO STATUS reads checked: %0d occupancy, %0d credit copy, %0d core_in_reset, %0d zero after both resets",
             checked, credit_copy_checks, reset_flag_checks, restart_reads);
    foreach (occupancy[t]) begin
      deepest[t] = 0;
      foreach (occupancy[t][x]) begin
        if (occupancy[t][x] > deepest[t]) deepest[t] = occupancy[t][x];
        if (occupancy[t][x] > ENTRIES - CREDIT_LEVEL) crowded++;
      end
    end
    $display("INFO deepest fill per tile %0d %0d %0d %0d %0d %0d %0d %0d of %0d, %0d tile-cycles above %0d",
             deepest[0], deepest[1], deepest[2], deepest[3], deepest[4], deepest[5], deepest[6], deepest[7],
             ENTRIES, crowded, ENTRIES - CREDIT_LEVEL);
  endfunction

  // SCENARIO HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(core_step_done);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(ring_step_done);
  endtask

  task automatic wait_for_issue(int id, int limit = 3000);
    int waited = 0;
    while (uops[id].state != ISSUED && waited < limit) begin
      @(core_step_done);
      waited++;
    end
    if (uops[id].state != ISSUED) fail($sformatf("%s did not issue within %0d cycles", describe(id), limit));
  endtask

  task automatic wait_for_dispatch(int id, int limit = 3000);
    int waited = 0;
    while (uops[id].state == PENDING && waited < limit) begin
      @(core_step_done);
      waited++;
    end
    if (uops[id].state == PENDING) fail($sformatf("micro-op %0d was not dispatched within %0d cycles", id, limit));
  endtask

  task automatic wait_until_idle(int limit = 4000);
    int waited = 0;
    while ((pending.size() != 0 || in_flight != 0 || lsu_queue.size() != 0 || returned_loads.size() != 0)
           && waited < limit) begin
      @(core_step_done);
      waited++;
    end
    if (pending.size() != 0 || in_flight != 0 || lsu_queue.size() != 0) begin
      int reported = 0;
      fail($sformatf("not idle after %0d cycles: %0d pending, %0d in flight, %0d loads out", limit,
                     pending.size(), in_flight, lsu_queue.size()));
      for (int id = 0; id < next_id && reported < 8; id++) begin
        if (uops[id].state == IN_FLIGHT) begin
          fail($sformatf("lost: %s", describe(id)));
          reported++;
        end
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_ring_idle(int limit = 400);
    int waited = 0;
    while ((ring_requests.size() != 0 || ring_expected.size() != 0) && waited < limit) begin
      @(ring_step_done);
      waited++;
    end
    if (ring_requests.size() != 0 || ring_expected.size() != 0) fail("ring master did not finish");
  endtask

  task automatic wait_for_credits(int limit = 400);
    int waited = 0;
    while (credit_history[credit_history.size() - 1] != '1 && waited < limit) begin
      @(core_step_done);
      waited++;
    end
    if (credit_history[credit_history.size() - 1] != '1) fail("credits did not all rise");
  endtask

  // A control write crosses into the core through two flip-flops, so the task waits for the ring to
  // go idle and then eight cycles more.
  task automatic ring_write_settled(int node, int addr, int data);
    ring_write(node, addr, data);
    wait_ring_idle();
    wait_cycles(8);
  endtask

  function automatic int push_load(int utype, int mode = LOAD_HOLD, longint value = 1);
    request_t request = new_request(utype, 0);
    request.group_start = 1'b1;
    request.load_mode = mode;
    request.load_value = value;
    return push(request);
  endfunction

  function automatic int push_op(int utype, int latency, int producer = -1, bit dst_valid = 1'b1,
                                 bit group_start = 1'b1, longint not_before = 0);
    request_t request = new_request(utype, latency);
    request.dst_valid = dst_valid;
    request.group_start = group_start;
    request.not_before = not_before;
    if (producer >= 0) begin
      request.source_kind[0] = SOURCE_UOP;
      request.source_value[0] = producer;
    end
    return push(request);
  endfunction

  // A held load returns from the next cycle on.
  function automatic void release_load(int id, longint at = 0);
    longint when = (at > 0) ? at : cycle + 1;
    uops[id].load_mode = LOAD_AT;
    uops[id].load_value = when;
    if (uops[id].state == ISSUED) uops[id].return_due = (when > uops[id].issue_cycle) ? when
                                                                                   : uops[id].issue_cycle + 1;
  endfunction

  function automatic void expect_issue_at(int id, longint expected, string what);
    if (uops[id].state != ISSUED)
      fail($sformatf("%s: %s has not issued", what, describe(id)));
    else if (uops[id].issue_cycle != expected)
      fail($sformatf("%s: %s issued in cycle %0d, expected %0d", what, describe(id), uops[id].issue_cycle,
                     expected));
  endfunction

  function automatic void expect_same_port(int id, int other, string what);
    if (uops[id].port != uops[other].port)
      fail($sformatf("%s: %s issued on port %0d, expected port %0d", what, describe(id), uops[id].port,
                     uops[other].port));
  endfunction

  function automatic void expect_other_port(int id, int other, string what);
    if (uops[id].port == uops[other].port)
      fail($sformatf("%s: %s issued on port %0d, expected the other tile", what, describe(id), uops[id].port));
  endfunction

  function automatic longint later(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  task automatic retire_and_wait();
    retire_live_pool();
    wait_until_idle();
  endtask

  // A full-width burst before a reset leaves results and payloads in flight at the reset edge.
  task automatic heavy_burst(int length);
    burst_mode = 2;
    burst_left = length + 10;
    favoured_type = -1;
    wait_cycles(length);
  endtask

  // CORE RESET IN MID-TRAFFIC
  // The probe is dispatched in the first cycle after the reset ends, before any credit can have risen.
  // Rename may not do this, but the tiles are empty then and the probe cannot overrun one.
  task automatic core_reset_pulse(int hold, bit probe);
    bit traffic = traffic_on;
    int probe_id = -1;
    heavy_burst(40);
    garbage_in_reset = 1'b1;
    traffic_on = 1'b0;
    core_assert_request = 1'b1;
    wait_cycles(1);
    $display("INFO core reset asserted in cycle %0d, %0d micro-ops flushed", core_assert_cycle, flushed_last);
    if (hold > 1) wait_cycles(hold - 1);
    core_release_request = 1'b1;
    if (probe) begin
      request_t request = new_request(control_value[1] && control_value[2] ? 0 : 3, 1);
      request.exempt = 1'b1;
      request.group_start = 1'b1;
      request.not_before = cycle + 3;
      probe_id = push(request);
    end
    wait_cycles(1);
    $display("INFO core reset released in cycle %0d", core_release_cycle);
    if (probe) begin
      wait_for_issue(probe_id, 40);
      if (uops[probe_id].dispatch_cycle != core_release_cycle + 2)
        fail($sformatf("probe dispatched in cycle %0d, expected the first cycle after reset, %0d",
                       uops[probe_id].dispatch_cycle, core_release_cycle + 2));
      expect_issue_at(probe_id, uops[probe_id].dispatch_cycle + 4, "dispatch in the first cycle after core reset");
    end else begin
      wait_cycles(3);
    end
    garbage_in_reset = 1'b0;
    traffic_on = traffic;
  endtask

  // CORE RESET WHILE EVERY TILE BROADCASTS
  // Each tile holds single-cycle producers behind two held loads, which return in one cycle, so every
  // tile selects and broadcasts in each of the following STORM_DEPTH cycles. The reset pin falls in one
  // of them, the controller STATUS is read in every ring cycle from then on, and a probe is dispatched
  // in the first cycle after the reset ends.
  localparam int STORM_DEPTH = 6;

  task automatic reset_while_broadcasting(int hold, int into);
    int gates [2];
    int last;
    int probe_id;
    longint returns;
    request_t request;
    bit traffic = traffic_on;
    bit background = ring_background;
    traffic_on = 1'b0;
    ring_background = 1'b0;
    retire_and_wait();
    wait_ring_idle();

    gates[0] = push_load(0);
    gates[1] = push_load(1);
    for (int i = 0; i < STORM_DEPTH; i++)
      for (int utype = 0; utype < 4; utype++)
        for (int lane = 0; lane < 2; lane++) last = push_op(utype, 1, gates[(utype == 0) ? 1 : 0], 1'b1, 1'b0);
    wait_for_dispatch(last);
    wait_for_issue(gates[0]);
    wait_for_issue(gates[1]);
    wait_cycles(3);
    returns = cycle + 2;
    release_load(gates[0], returns);
    release_load(gates[1], returns);
    wait_cycles(int'(returns + 3 + into - 1 - cycle));

    for (int i = 0; i < 16; i++) ring_read(0, 1);
    garbage_in_reset = 1'b1;
    core_assert_request = 1'b1;
    wait_cycles(1);
    if (hold > 1) wait_cycles(hold - 1);
    core_release_request = 1'b1;
    request = new_request(control_value[1] && control_value[2] ? 0 : 3, 1);
    request.exempt = 1'b1;
    request.group_start = 1'b1;
    request.not_before = cycle + 1 + release_delay();
    probe_id = push(request);
    wait_cycles(1);
    $display("INFO core reset from cycle %0d to %0d while every tile broadcasts, %0s", core_assert_cycle,
             core_release_cycle, test_mode ? "test mode" : "synchronized");
    wait_for_issue(probe_id, 40);
    if (uops[probe_id].dispatch_cycle != core_release_cycle + release_delay())
      fail($sformatf("probe dispatched in cycle %0d, expected the first cycle after reset, %0d",
                     uops[probe_id].dispatch_cycle, core_release_cycle + release_delay()));
    expect_issue_at(probe_id, uops[probe_id].dispatch_cycle + 4, "dispatch in the first cycle after core reset");
    garbage_in_reset = 1'b0;
    wait_ring_idle();
    traffic_on = traffic;
    ring_background = background;
  endtask

  // HANDSHAKE RESTART SWEEP
  // The credit copy restarts its handshake after every core reset, in a phase of its round that the
  // ports do not show. Each pause is one cycle longer than the one before, so over more pulses than a
  // round has cycles the reset meets every phase, and the controller STATUS is read in every ring
  // cycle throughout for the model to compare.
  task automatic handshake_sweep(int pulses);
    bit traffic = traffic_on;
    bit background = ring_background;
    traffic_on = 1'b0;
    ring_background = 1'b0;
    retire_and_wait();
    wait_ring_idle();
    for (int pulse = 0; pulse < pulses; pulse++) begin
      int pause = 40 + pulse;
      for (int i = 0; i * RING_PERIOD_NS < (pause + 2) * period_ns; i++) ring_read(0, 1);
      core_assert_request = 1'b1;
      wait_cycles(1);
      core_release_request = 1'b1;
      wait_cycles(1 + pause);
    end
    wait_ring_idle();
    traffic_on = traffic;
    ring_background = background;
  endtask

  // RING RESET IN MID-TRAFFIC
  task automatic ring_reset_pulse(int hold, int probe_node);
    ring_assert_request = 1'b1;
    wait_ring_cycles(1);
    $display("INFO ring reset asserted in ring cycle %0d", ring_assert_cycle);
    ring_send(1'b0, probe_node, 0, 0, 1'b0, 0, 1'b1);
    ring_send(1'b1, probe_node, 0, 0, 1'b0, 0, 1'b1);
    if (hold > 1) wait_ring_cycles(hold - 1);
    wait_ring_idle();
    ring_release_request = 1'b1;
    wait_ring_cycles(1);
    $display("INFO ring reset released in ring cycle %0d", ring_release_cycle);

    // The packet of the last reset cycle is dropped, the next one is answered.
    ring_send(1'b1, probe_node, 0, 0, 1'b0, ring_release_cycle + 1, 1'b1);
    ring_send(1'b0, probe_node, 0, 0, 1'b0, ring_release_cycle + 2, 1'b1);
    ring_send(1'b0, 0, 0, 0, 1'b0, ring_release_cycle + 3);
    wait_ring_idle();
  endtask

  // STATUS COPY ACROSS RESETS
  localparam int RESET_RING_CYCLES = 40;
  localparam int FIRST_READS = 8;                   // STATUS reads checked after each reset

  // Type 0 goes to tile 0 while both tiles of the type are empty, and the consumers of its load follow
  // the load there. The tile's STATUS must show them before the task returns.
  task automatic hold_in_tile_zero(int count, output int load);
    int last = -1;
    request_t request = new_request(0, 0);
    request.group_start = 1'b1;
    request.load_mode = LOAD_HOLD;
    request.tile = 0;
    load = push(request);
    wait_for_issue(load);

    for (int i = 0; i < count; i++) begin
      request = new_request(0, 1);
      request.group_start = (i % 2 == 0);
      request.source_kind[0] = SOURCE_UOP;
      request.source_value[0] = load;
      request.tile = 0;
      last = push(request);
    end
    wait_for_dispatch(last);

    wait_cycles(int'(STATUS_AGE_NS / period_ns) + 8);
    ring_send(1'b0, 1, 1, 0, 1'b0, 0, 1'b0, count);
    wait_ring_idle();
  endtask

  // The first count reads of a node answered in ring cycles that start at or after from.
  function automatic void expect_first_reads(status_read_t reads [$], int tile, real from, int count,
                                             int expected, string what);
    int seen = 0;
    string node = (tile < 0) ? "controller" : $sformatf("tile %0d", tile);
    foreach (reads[i]) begin
      if (reads[i].tile != tile || reads[i].node_at - RING_PERIOD_NS < from - 0.01) continue;
      if (seen == count) break;
      seen++;
      if (reads[i].value != expected)
        fail($sformatf("%s: %s STATUS read %0h in ring cycle %0d after it, expected %0h", what, node,
                       reads[i].value, int'($floor((reads[i].node_at - from) / RING_PERIOD_NS + 0.01)), expected));
    end
    if (seen < count) fail($sformatf("%s: only %0d %s STATUS reads were answered after it", what, seen, node));
  endfunction

  // Two held loads of a type in one group go to tiles 2k and 2k+1, and a consumer of each follows its
  // load, so both tiles of the type hold a micro-op until the loads return.
  function automatic void fill_type(int utype, output int loads [2]);
    request_t request;
    for (int lane = 0; lane < 2; lane++) begin
      request = new_request(utype, 0);
      request.group_start = (lane == 0);
      request.load_mode = LOAD_HOLD;
      request.tile = 2 * utype + lane;
      loads[lane] = push(request);
    end
    for (int lane = 0; lane < 2; lane++) begin
      request = new_request(utype, 1);
      request.group_start = (lane == 0);
      request.source_kind[0] = SOURCE_UOP;
      request.source_value[0] = loads[lane];
      request.tile = 2 * utype + lane;
      void'(push(request));
    end
  endfunction

  // Tile 0 holds six micro-ops behind a held load whose tag returns two ring cycles into a ring reset.
  // The status copies run on through a ring reset alone, so the first reads after it show tile 0 empty
  // and the credits that stayed high. The reset starts in the given phase of the copy's round, in
  // which req rises and falls once in six ring cycles, and the first packet after it reads the
  // controller or tile 0.
  task automatic ring_reset_emptying_tile(int phase, bit controller_first);
    int load;
    longint asserted;
    longint released;
    longint first;
    string what;
    hold_in_tile_zero(6, load);

    // RESET WHILE THE TILE EMPTIES
    while (ring_cycle % 6 != phase) wait_ring_cycles(1);
    ring_assert_request = 1'b1;
    wait_ring_cycles(1);
    asserted = cycle;
    wait_ring_cycles(2);
    release_load(load);
    wait_ring_cycles(RESET_RING_CYCLES - 3);
    ring_release_request = 1'b1;
    wait_ring_cycles(1);
    released = cycle;

    // FIRST READS
    first = ring_release_cycle + release_delay();
    if (controller_first) ring_send(1'b0, 0, 1, 0, 1'b0, first);
    for (int i = 0; i < FIRST_READS; i++) ring_send(1'b0, 1, 1, 0, 1'b0, first + int'(controller_first) + i);
    wait_ring_idle();
    for (longint x = asserted; x <= released; x++) begin
      if (credit_history[x] != '1)
        fail($sformatf("bench: credit_tile %b in cycle %0d of the ring reset", credit_history[x], x));
    end

    what = $sformatf("ring reset alone from ring cycle %0d", ring_assert_cycle);
    if (controller_first) expect_first_reads(controller_status_reads, -1, ring_cycle_start[first], 1, 16'hff00, what);
    expect_first_reads(tile_status_reads, 0, ring_cycle_start[first], FIRST_READS, 0, what);
    retire_and_wait();
  endtask

  // Tile 0 holds three micro-ops when the core reset pin falls, offset clk cycles after a ring cycle
  // of fixed phase, so that over 28 offsets the reset meets every phase of the copy's round of six
  // ring cycles. Only the few clk cycles after req rises, before the core side acknowledges, catch a
  // copy that stalls through the reset. Tile 0 STATUS is read in every ring cycle around the release.
  // The pin rises in a fixed ring cycle after the anchor, not a fixed time after it fell, because a
  // copy that restarts on the release would otherwise shift its phase with the offset and meet the
  // next pulse in the same place.
  task automatic core_reset_holding_tile(int offset);
    int load;
    longint anchor;
    real released_at;
    hold_in_tile_zero(3, load);

    // RESET AT THE OFFSET
    while (ring_cycle % 6 != 0) wait_ring_cycles(1);
    anchor = ring_cycle;
    wait_cycles(offset);
    garbage_in_reset = 1'b1;
    core_assert_request = 1'b1;
    wait_cycles(1);
    while (ring_cycle < anchor + RESET_RING_CYCLES + 2) wait_ring_cycles(1);
    for (int i = 0; i < FIRST_READS + 8; i++) ring_read(1, 1);
    wait_ring_cycles(4);
    core_release_request = 1'b1;
    wait_cycles(1);
    released_at = start_of(core_release_cycle + release_delay());
    garbage_in_reset = 1'b0;
    wait_ring_idle();

    expect_first_reads(tile_status_reads, 0, released_at, FIRST_READS, 0,
                       $sformatf("core reset alone from cycle %0d", core_assert_cycle));
    retire_and_wait();
  endtask

  // Both tiles of a type take a micro-op as soon as a core reset ends, and one of them is read in every
  // ring cycle around the release, so that a copy that resumes early or late shows against the model.
  task automatic refill_after_core_reset(int tile);
    int loads [2];
    core_assert_request = 1'b1;
    wait_cycles(1);
    wait_ring_cycles(RESET_RING_CYCLES / 4);
    for (int i = 0; i < 16; i++) ring_read(tile + 1, 1);
    wait_ring_cycles(2);
    core_release_request = 1'b1;
    fill_type(tile / 2, loads);
    wait_cycles(1);
    wait_ring_idle();

    foreach (loads[lane]) release_load(loads[lane]);
    retire_and_wait();
  endtask

  // Both reset pins fall, the core pin with the ring pin (core_fall -1) or core_fall clk cycles after
  // the start, and the core pin rises core_rise clk cycles after the start, which is two ring cycles
  // before the ring pin rises. With tile -1 the controller STATUS is read in every ring cycle after the
  // ring reset, and the task returns the number of leading reads whose credit copy is 0, or -1 when
  // credit_tile was not 1s throughout from the ring release on. Otherwise both tiles of the tile's
  // type take a micro-op once the core reset ends, and the tile's STATUS is read instead.
  task automatic both_resets(int core_fall, int core_rise, int tile, output int zeros);
    int loads [2];
    longint first = 0;
    real ring_rise_at = 0.0;
    real answered_from;
    string values = "";
    bit counting = 1'b1;
    bit credits_high = 1'b1;
    zeros = 0;

    if (core_fall < 0) core_assert_request = 1'b1;
    ring_assert_request = 1'b1;
    wait_ring_cycles(RESET_RING_CYCLES / 4);
    fork
      begin
        wait_ring_cycles(1);
        ring_release_request = 1'b1;
        wait_ring_cycles(1);
        ring_rise_at = now_ns();
        first = ring_release_cycle + release_delay();
        for (int i = 0; i < 12; i++) ring_send(1'b0, tile + 1, 1, 0, 1'b0, first + i);
      end
      begin
        if (core_fall >= 0) begin
          wait_cycles(core_fall);
          core_assert_request = 1'b1;
          wait_cycles(1);
        end
        wait_cycles(core_rise - core_fall - 1);
        core_release_request = 1'b1;
        if (tile >= 0) fill_type(tile / 2, loads);
        wait_cycles(1);
      end
    join
    wait_ring_idle();

    if (tile >= 0) begin
      foreach (loads[lane]) release_load(loads[lane]);
      retire_and_wait();
      zeros = -1;
      return;
    end

    // ZERO READS
    answered_from = ring_cycle_start[first];
    foreach (controller_status_reads[i]) begin
      status_read_t read = controller_status_reads[i];
      if (read.node_at - RING_PERIOD_NS < answered_from - 0.01) continue;
      values = {values, $sformatf(" %02h", (read.value >> 8) & 8'hff)};
      if (((read.value >> 8) & 8'hff) != 0) counting = 1'b0;
      if (counting) zeros++;
    end
    for (longint x = credit_history.size() - 1; x >= 0 && start_of(x) >= answered_from; x--)
      if (credit_history[x] != '1) credits_high = 1'b0;
    $display("INFO both resets: core pin low from %0.1f to %0.1f ns of the ring pin rise, credit copy after it%s%s",
             core_pin_at[core_pin_at.size() - 2] - ring_rise_at, core_pin_at[core_pin_at.size() - 1] - ring_rise_at,
             values, credits_high ? "" : ", credits low after the release");
    if (!credits_high) zeros = -1;
    wait_for_credits();
  endtask

  // The core pin rises from two ring cycles before to two after the ring pin, or falls for two clk
  // cycles at the same points, so that the restart of the copies meets the ring release in every
  // phase. The longest run of zero reads is reported.
  task automatic restart_sweep();
    int zeros;
    int longest = 0;
    for (int rise = 0; rise <= 20; rise++) begin
      both_resets(-1, rise, -1, zeros);
      if (zeros > longest) longest = zeros;
    end
    for (int fall = 0; fall <= 18; fall++) begin
      both_resets(fall, fall + 2, -1, zeros);
      if (zeros > longest) longest = zeros;
    end
    $display("INFO both resets: with the credits high, the credit copy read 0 for at most %0d ring cycles after it",
             longest);

    // Tiles refilled at once, around the same points
    for (int tile = 0; tile < TILES; tile++) begin
      for (int fall = 0; fall < 6; fall++) both_resets(fall, fall + 2, tile, zeros);
      for (int rise = 0; rise <= 12; rise += 4) both_resets(-1, rise, tile, zeros);
    end
  endtask

  // VIRUS RUN
  task automatic test_virus();
    int dispatch_cycles = (run_cycles > 0) ? run_cycles : 1500;
    real rate;
    longint occupied = 0;
    int most_occupied = 0;
    // Consumers wait for their load a slack of 3 mod 4 cycles, so each tile selects in three different
    // phases of the four-group type rotation and exactly six micro-ops issue every cycle. The slack is the
    // longest that keeps every tile's free count at or above the credit threshold.
    virus_slack = 3;
    while (virus_slack + 4 <= 2 * ENTRIES - 19 && virus_slack + 4 <= 35) virus_slack += 4;
    virus_first = cycle + 2;
    virus_last = virus_first + dispatch_cycles;
    virus_window_first = virus_first + virus_slack + 8;
    virus_window_last = virus_last;
    virus_min_issue = LANES + TILES;
    virus_max_issue = 0;
    virus_on = 1'b1;
    $display("INFO virus: loads return %0d cycles after dispatch, window cycles %0d to %0d", virus_slack - 2,
             virus_window_first, virus_window_last);
    wait_cycles(int'(virus_last - cycle) + 2);
    wait_until_idle();
    virus_on = 1'b0;

    rate = real'(virus_issued) / real'(virus_window_last - virus_window_first);
    build_occupancy();
    for (longint x = virus_window_first; x < virus_window_last; x++) begin
      foreach (occupancy[t]) begin
        occupied += occupancy[t][x];
        if (occupancy[t][x] > most_occupied) most_occupied = occupancy[t][x];
      end
    end
    $display("INFO virus: %0.1f valid entries per tile on average, at most %0d of %0d",
             real'(occupied) / real'(TILES) / real'(virus_window_last - virus_window_first), most_occupied, ENTRIES);
    $display("INFO virus: %0d micro-ops issued in the window, %0d to %0d per cycle, %0d short dispatch cycles",
             virus_issued, virus_min_issue, virus_max_issue, virus_short_cycles);
    $display("INFO virus: tag_out toggles %0.2f bits per port per cycle",
             real'(virus_toggles) / real'(TILES) / real'(virus_window_last - virus_window_first));
    $display("FIGURE uops_per_cycle %0.3f", rate);
    $display("FIGURE steady_start_ns %0.1f", start_of(virus_window_first));
    $display("FIGURE steady_end_ns %0.1f", start_of(virus_window_last));
    if (virus_short_cycles != 0) fail($sformatf("virus: rename sent fewer than six micro-ops in %0d cycles",
                                                virus_short_cycles));
  endtask

  // RANDOM TRAFFIC RUN
  task automatic test_random();
    int length = (run_cycles > 0) ? run_cycles : 3000;
    traffic_on = 1'b1;
    ring_background = 1'b1;
    wait_cycles(length / 3);
    ring_write(0, 0, 0);
    $display("INFO affinity off from cycle %0d", cycle);
    wait_cycles(length / 3);
    ring_write(0, 0, 1);
    $display("INFO affinity on from cycle %0d", cycle);
    wait_cycles(length / 3);
  endtask

  // LATENCY RUN
  task automatic test_latency();
    int load;
    int chain [6];
    int producer;
    int same_tile;
    int other_tile;
    int gate;
    int latency_two;
    int latency_one;
    int latency_three;
    int no_result;
    int long_result;
    int short_result;
    int dependent;

    // BACK-TO-BACK DEPENDENTS IN ONE TILE
    load = push_load(3);
    wait_for_issue(load);
    chain[0] = push_op(0, 1, load);
    for (int link = 1; link < 6; link++) begin
      wait_cycles(1);
      chain[link] = push_op(0, 1, chain[link-1]);
    end
    wait_for_dispatch(chain[5]);
    wait_cycles(3);
    release_load(load);
    wait_for_issue(chain[5]);
    expect_issue_at(chain[0], uops[load].return_cycle + LOAD_TO_ISSUE, "head of the chain after its load");
    for (int link = 1; link < 6; link++) begin
      expect_same_port(chain[link], chain[0], "dependent chain");
      expect_issue_at(chain[link], uops[chain[link-1]].issue_cycle + 1, "back-to-back dependent in one tile");
    end
    wait_until_idle();

    // CONSUMERS IN THE SAME AND IN ANOTHER TILE, PER LATENCY
    for (int latency = 1; latency <= 3; latency++) begin
      load = push_load(3);
      wait_for_issue(load);
      producer = push_op(0, latency, load);
      wait_cycles(1);
      same_tile = push_op(0, 1, producer);
      other_tile = push_op(1, 1, producer, 1'b1, 1'b0);
      wait_for_dispatch(other_tile);
      wait_cycles(3);
      release_load(load);
      wait_for_issue(same_tile);
      wait_for_issue(other_tile);
      expect_issue_at(producer, uops[load].return_cycle + LOAD_TO_ISSUE, "producer after its load");
      expect_same_port(same_tile, producer, "consumer placed with its producer");
      expect_issue_at(same_tile, uops[producer].issue_cycle + latency, $sformatf("same-tile consumer, latency %0d", latency));
      expect_issue_at(other_tile, uops[producer].issue_cycle + latency + 2,
                      $sformatf("consumer in another tile, latency %0d", latency));
      wait_until_idle();
    end

    // SAME TYPE IN THE OTHER TILE WITH AFFINITY OFF
    ring_write_settled(0, 0, 0);
    load = push_load(3);
    wait_for_issue(load);
    producer = push_op(0, 1, load);
    wait_cycles(1);
    other_tile = push_op(0, 1, producer);
    wait_for_dispatch(other_tile);
    wait_cycles(3);
    release_load(load);
    wait_for_issue(other_tile);
    expect_other_port(other_tile, producer, "balance with affinity off");
    expect_issue_at(other_tile, uops[producer].issue_cycle + 3, "consumer in the other tile of its type");
    wait_until_idle();
    ring_write_settled(0, 0, 1);

    // SLOT REFUSAL KEEPS OLDEST-FIRST
    load = push_load(3);
    wait_for_issue(load);
    gate = push_op(0, 1, load);
    wait_cycles(1);
    latency_two = push_op(0, 2, gate);
    wait_cycles(1);
    latency_one = push_op(0, 1, gate);
    wait_cycles(1);
    latency_three = push_op(0, 3, gate);
    wait_cycles(1);
    no_result = push_op(0, 1, gate, 1'b0);
    wait_for_dispatch(no_result);
    wait_cycles(3);
    release_load(load);
    wait_for_issue(no_result);
    expect_issue_at(gate, uops[load].return_cycle + LOAD_TO_ISSUE, "gate after its load");
    expect_issue_at(latency_two, uops[gate].issue_cycle + 1, "latency-2 entry takes the next slot");
    expect_issue_at(latency_one, uops[latency_two].issue_cycle + 2, "latency-1 entry refused while the slot is held");
    expect_issue_at(latency_three, uops[latency_one].issue_cycle + 1, "younger latency-3 entry waits for the refused one");
    expect_issue_at(no_result, uops[latency_three].issue_cycle + 1, "younger entry without a result waits too");
    expect_same_port(latency_two, gate, "mixed latencies on one port");
    expect_same_port(latency_one, gate, "mixed latencies on one port");
    expect_same_port(latency_three, gate, "mixed latencies on one port");
    expect_same_port(no_result, gate, "mixed latencies on one port");
    wait_until_idle();

    // THE ONE-TILE EXCEPTION
    load = push_load(3);
    wait_for_issue(load);
    gate = push_op(0, 1, load);
    wait_cycles(1);
    long_result = push_op(0, 3, gate);
    wait_cycles(1);
    short_result = push_op(0, 1, gate);
    wait_cycles(1);
    dependent = push_op(0, 1, short_result);
    wait_for_dispatch(dependent);
    wait_cycles(3);
    release_load(load);
    wait_for_issue(dependent);
    expect_issue_at(long_result, uops[gate].issue_cycle + 1, "latency-3 entry");
    expect_issue_at(short_result, uops[long_result].issue_cycle + 1, "producer behind it");
    expect_issue_at(dependent, uops[short_result].issue_cycle + 2, "dependent waits while a latency-3 result holds its slot");
    expect_same_port(long_result, gate, "exception case on one port");
    expect_same_port(short_result, gate, "exception case on one port");
    expect_same_port(dependent, gate, "exception case on one port");
    wait_until_idle();
  endtask

  // CREDIT LOOP RUN
  function automatic int count_in_flight(int first);
    int count = 0;
    for (int id = first; id < next_id; id++) if (uops[id].state == IN_FLIGHT) count++;
    return count;
  endfunction

  // A fill of two a cycle passes the threshold exactly only when the free count starts an even
  // distance above it, so a group of one goes first otherwise.
  function automatic void single_group_if_odd(int free_count);
    if ((free_count - CREDIT_LEVEL) % 2 == 1 && pending.size() > 1) uops[pending[1]].group_start = 1'b1;
  endfunction

  task automatic test_credit();
    int load;
    int first;
    int filled;
    int on_port [TILES];
    int landing = 2 * (lag + 2);                             // groups that rely on the last credit
    int single_fill = ENTRIES - CREDIT_LEVEL + landing;      // worst case of the credit loop, one tile
    int balanced_fill = ENTRIES - CREDIT_LEVEL + lag + 2;    // per tile, both tiles of the type open
    longint last_credit;
    int before_threshold;
    int after_threshold;
    int producer;
    int fill [$];
    int filler_before;
    int first_consumer;
    int filler_between;
    int second_consumer;

    // ONE TILE HELD AT THE THRESHOLD, THE OTHER DISABLED
    ring_write_settled(3, 0, 0);
    load = push_load(0);
    wait_for_issue(load);
    first = next_id;
    for (int i = 0; i < 2 * ENTRIES + 2; i++) void'(push_op(1, 1, load, 1'b0, 1'b0));
    single_group_if_odd(ENTRIES);
    wait_cycles(40);
    filled = count_in_flight(first);
    $display("INFO credit: %0d micro-ops steered into tile 3 alone", filled);
    if (filled != single_fill)
      fail($sformatf("tile 3 took %0d micro-ops with rename lag %0d, expected exactly %0d", filled, lag,
                     single_fill));

    // The last credit of 1 is seen in s+1, where s ends with exactly the threshold free.
    last_credit = -1;
    for (longint x = credit_history.size() - 1; x >= 0 && last_credit < 0; x--)
      if (credit_history[x][3]) last_credit = x;
    before_threshold = 0;
    after_threshold = 0;
    for (int id = first; id < next_id; id++) begin
      if (uops[id].state != IN_FLIGHT) continue;
      if (uops[id].dispatch_cycle < last_credit - 1) before_threshold++;
      else after_threshold++;
    end
    $display("INFO credit: last credit of tile 3 in cycle %0d, %0d micro-ops steered before it, %0d in flight after",
             last_credit, before_threshold, after_threshold);
    if (before_threshold != ENTRIES - CREDIT_LEVEL || after_threshold != landing)
      fail($sformatf("tile 3 left %0d free entries at its last credit with %0d micro-ops in flight, expected %0d and %0d",
                     ENTRIES - before_threshold, after_threshold, CREDIT_LEVEL, landing));

    // ENABLE TILE 2 WHILE TILE 3 IS FULL
    single_group_if_odd(ENTRIES);
    ring_write_settled(3, 0, 1);
    wait_cycles(40);
    filled = count_in_flight(first);
    $display("INFO credit: %0d micro-ops in both tiles of type 1", filled);
    if (lag == 2 && filled != 2 * ENTRIES)
      fail($sformatf("tiles 2 and 3 took %0d micro-ops, expected exactly %0d", filled, 2 * ENTRIES));
    release_load(load);
    retire_and_wait();
    for (int id = first; id < first + filled; id++) begin
      int expected_port = (id - first < ENTRIES) ? 3 : 2;
      if (lag == 2 && uops[id].port != expected_port)
        fail($sformatf("fill micro-op %0d issued on port %0d, expected %0d", id - first, uops[id].port,
                       expected_port));
    end

    // BOTH TILES FILLED TOGETHER
    load = push_load(0);
    wait_for_issue(load);
    first = next_id;
    for (int i = 0; i < 2 * ENTRIES; i++) void'(push_op(1, 1, load, 1'b0, 1'b0));
    wait_cycles(40);
    filled = count_in_flight(first);
    $display("INFO credit: %0d micro-ops steered into tiles 2 and 3 together", filled);
    if (filled != 2 * balanced_fill)
      fail($sformatf("tiles 2 and 3 took %0d micro-ops together, expected %0d", filled, 2 * balanced_fill));
    release_load(load);
    retire_and_wait();
    foreach (on_port[t]) on_port[t] = 0;
    for (int id = first; id < first + filled; id++) on_port[uops[id].port]++;
    if (on_port[2] != balanced_fill || on_port[3] != balanced_fill)
      fail($sformatf("balanced fill split %0d/%0d, expected %0d each", on_port[2], on_port[3], balanced_fill));

    // TWO CONSUMERS OF ONE PRODUCER IN ONE GROUP, ONE FREE ENTRY
    load = push_load(0);
    wait_for_issue(load);
    producer = push_op(1, 1, load);
    wait_cycles(1);
    for (int i = 0; i < ENTRIES - 2; i++) fill.push_back(push_op(1, 1, producer, 1'b0, 1'b0));
    wait_for_dispatch(fill[fill.size() - 1]);
    wait_cycles(2);
    filler_before = push_op(2, 1, -1, 1'b1, 1'b1);
    first_consumer = push_op(1, 1, producer, 1'b0, 1'b0);
    filler_between = push_op(3, 1, -1, 1'b1, 1'b0);
    second_consumer = push_op(1, 1, producer, 1'b0, 1'b0);
    wait_for_dispatch(second_consumer);
    if (uops[second_consumer].dispatch_cycle != uops[first_consumer].dispatch_cycle) fail("bench: the two consumers were split");
    wait_cycles(3);
    release_load(load);
    retire_and_wait();
    foreach (fill[i]) expect_same_port(fill[i], producer, "consumer placed with its producer");
    expect_same_port(first_consumer, producer, "first consumer takes the last entry");
    expect_other_port(second_consumer, producer, "second consumer finds no room");
    expect_issue_at(second_consumer, uops[producer].issue_cycle + 3, "second consumer in the other tile");
    expect_issue_at(first_consumer, uops[producer].issue_cycle + ENTRIES - 1, "first consumer behind the filled entries");
  endtask

  // FULL-TILE WORKOUT
  function automatic int held_load(int utype, int anchor, int wake, int dst_tag);
    request_t request = new_request(utype, 0);
    request.load_mode = LOAD_HOLD;
    request.dst_tag = dst_tag;
    if (anchor >= 0) begin
      request.source_kind[0] = SOURCE_UOP;
      request.source_value[0] = anchor;
    end
    if (wake >= 0) begin
      request.source_kind[1] = SOURCE_UOP;
      request.source_value[1] = wake;
    end
    return push(request);
  endfunction

  function automatic int waiting_op(int utype, int latency, int anchor, int wake, int producer, int dst_tag);
    request_t request = new_request(utype, latency);
    request.dst_tag = dst_tag;
    request.source_kind[0] = SOURCE_UOP;
    request.source_value[0] = anchor;
    if (wake >= 0) begin
      request.source_kind[1] = SOURCE_UOP;
      request.source_value[1] = wake;
    end
    if (producer >= 0) begin
      request.source_kind[2] = SOURCE_UOP;
      request.source_value[2] = producer;
    end
    return push(request);
  endfunction

  function automatic void expect_order(int ids [$], int tile, string what);
    foreach (ids[i]) begin
      if (uops[ids[i]].state != ISSUED) begin
        fail($sformatf("%s: %s has not issued", what, describe(ids[i])));
      end else begin
        if (uops[ids[i]].port != tile)
          fail($sformatf("%s: %s issued on port %0d, expected %0d", what, describe(ids[i]), uops[ids[i]].port, tile));
        if (i > 0 && uops[ids[i-1]].state == ISSUED && uops[ids[i]].issue_cycle <= uops[ids[i-1]].issue_cycle)
          fail($sformatf("%s: %s issued in cycle %0d, not after %s", what, describe(ids[i]),
                         uops[ids[i]].issue_cycle, describe(ids[i-1])));
      end
    end
  endfunction

  // The tile is filled to every entry three times. The first generation waits on one held load and
  // drains oldest-first from entry 0 while the second refills each entry as it frees. The second is
  // then woken one entry at a time from the top, and the third, written into each entry as it frees,
  // has the oldest micro-op in the highest entry. Each entry above 0 issues latencies 1, 2 and 3, and
  // a consumer waits for every result. The loads in entry 0 anchor each generation to the tile.
  task automatic tile_workout(int tile);
    int utype = tile / 2;
    int wake_type = (utype + 2) % 4;
    int consumer_type = (utype + 1) % 4;
    int anchor;
    int pair [2];
    int tags [ENTRIES];
    int wake [ENTRIES];
    int first_gen [$];
    int second_gen [$];
    int third_gen [$];
    int top_down [$];
    int consumer;
    int waited;
    longint first_wake;
    request_t request;

    // ANCHOR LOAD
    // Two loads of the type in one group are steered to tiles 2k and 2k+1.
    for (int lane = 0; lane < 2; lane++) begin
      request = new_request(utype, 0);
      request.group_start = (lane == 0);
      request.load_mode = (lane == tile % 2) ? LOAD_HOLD : LOAD_AFTER_ISSUE;
      pair[lane] = push(request);
    end
    anchor = pair[tile % 2];
    wait_for_issue(pair[0]);
    wait_for_issue(pair[1]);
    if (uops[anchor].port != tile)
      fail($sformatf("workout: anchor load issued on port %0d, expected %0d", uops[anchor].port, tile));

    // WAKE LOADS AND TAG PAIRS
    // An entry's first and second micro-ops take complementary destination tags.
    for (int j = 0; j < ENTRIES; j++) begin
      request = new_request(wake_type, 0);
      request.load_mode = LOAD_HOLD;
      wake[j] = push(request);
      tags[j] = allocate_pair(random_below(REGS / 2));
      if (tags[j] < 0) fail("bench: workout ran out of tag pairs");
    end

    // FIRST GENERATION
    first_gen.push_back(held_load(utype, anchor, -1, tags[0]));
    for (int j = 1; j < ENTRIES; j++) first_gen.push_back(waiting_op(utype, 1 + j % 3, anchor, -1, -1, tags[j]));
    for (int j = 1; j < ENTRIES; j++) consumer = push_op(consumer_type, 1, first_gen[j], 1'b0, 1'b0);
    wait_for_dispatch(consumer);

    // A STATUS copy is at most eight ring cycles old, so the read waits for the full tile to cross.
    wait_cycles(int'(STATUS_AGE_NS / period_ns) + 8);
    ring_read(tile + 1, 1);
    wait_ring_idle();
    if (tile_status_reads.size() == 0 || tile_status_reads[$].tile != tile
        || tile_status_reads[$].value != ENTRIES)
      fail($sformatf("workout: tile %0d STATUS did not show all %0d entries valid", tile, ENTRIES));

    // FORWARD DRAIN WITH REFILL
    release_load(anchor);
    waited = 0;
    while (second_gen.size() < ENTRIES && waited < 20 * ENTRIES) begin
      int j = second_gen.size();
      if (uops[first_gen[j]].state == ISSUED) begin
        if (j == 0) second_gen.push_back(held_load(utype, first_gen[0], wake[0], REGS - 1 - tags[0]));
        else second_gen.push_back(waiting_op(utype, 1 + (j + 1) % 3, first_gen[0], wake[j], -1, REGS - 1 - tags[j]));
      end else begin
        wait_cycles(1);
        waited++;
      end
    end
    if (second_gen.size() < ENTRIES) fail($sformatf("workout: tile %0d did not drain", tile));
    wait_for_dispatch(second_gen[second_gen.size() - 1]);
    expect_order(first_gen, tile, "forward drain");

    // TOP-DOWN WAKEUP WITH REFILL
    // Wakes are spaced so that each freed entry is written again before the next one frees.
    release_load(first_gen[0]);
    wait_cycles(4);
    first_wake = cycle + 2;
    for (int j = ENTRIES - 1; j >= 0; j--) release_load(wake[j], first_wake + (ENTRIES - 1 - j) * 6);
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      wait_for_issue(second_gen[j], 200);
      expect_issue_at(second_gen[j], uops[wake[j]].return_cycle + LOAD_TO_ISSUE, "top-down wakeup");
      if (j == 0) third_gen.push_front(waiting_op(utype, 1 + (j + 2) % 3, second_gen[0], -1, -1, -1));
      else third_gen.push_front(waiting_op(utype, 1 + (j + 2) % 3, second_gen[0], -1, (j > 1) ? second_gen[j-1] : -1, -1));
    end
    for (int j = 0; j < ENTRIES; j++) consumer = push_op(consumer_type, 1, third_gen[j], 1'b0, 1'b0);
    wait_for_dispatch(consumer);

    // Each refill is written in D2, two cycles after dispatch, and must find only its own entry free.
    for (int j = ENTRIES - 1; j > 0; j--) begin
      if (uops[third_gen[j]].dispatch_cycle + 2 >= uops[second_gen[j-1]].issue_cycle)
        fail($sformatf("bench: refill of entry %0d written after entry %0d was freed", j, j - 1));
    end

    // REVERSE DRAIN
    release_load(second_gen[0]);
    for (int j = ENTRIES - 1; j >= 0; j--) top_down.push_back(third_gen[j]);
    wait_for_issue(third_gen[0], 200);
    expect_order(top_down, tile, "reverse drain");
    for (int j = 0; j < ENTRIES; j++) begin
      retire_tag(tags[j]);
      retire_tag(REGS - 1 - tags[j]);
    end
    retire_and_wait();
    $display("INFO workout of tile %0d done in cycle %0d", tile, cycle);
  endtask

  // WAKEUP AND ENTRY REUSE RUN
  task automatic test_wakeup();
    int load;
    int first;
    int older;
    int reused;
    int far_consumer;
    int near_consumer;
    int producer;
    int consumer;
    request_t request;

    // ENTRY REUSE, TWO ENTRIES WOKEN BY ONE LOAD TAG
    load = push_load(0);
    wait_for_issue(load);
    first = push_op(1, 1);
    wait_cycles(1);
    request = new_request(1, 1);
    request.group_start = 1'b1;
    request.source_kind[0] = SOURCE_UOP;
    request.source_value[0] = first;
    request.source_kind[1] = SOURCE_UOP;
    request.source_value[1] = load;
    older = push(request);
    wait_cycles(1);
    reused = push(request);
    wait_for_dispatch(reused);
    wait_cycles(6);
    release_load(load);
    wait_for_issue(reused);
    expect_same_port(older, first, "older waiting entry");
    expect_same_port(reused, first, "entry reused after its micro-op issued");
    expect_issue_at(older, uops[load].return_cycle + LOAD_TO_ISSUE, "older entry woken by the load");
    expect_issue_at(reused, uops[older].issue_cycle + 1, "younger entry in the reused slot");
    wait_until_idle();

    // LATE LOAD RETURN
    load = push_load(2, LOAD_AFTER_ISSUE, 60);
    wait_cycles(1);
    far_consumer = push_op(3, 1, load);
    near_consumer = push_op(2, 1, load, 1'b1, 1'b0);
    wait_for_issue(far_consumer);
    wait_for_issue(near_consumer);
    expect_issue_at(far_consumer, uops[load].return_cycle + LOAD_TO_ISSUE, "consumer in another tile of a late load");
    expect_issue_at(near_consumer, uops[load].return_cycle + LOAD_TO_ISSUE, "consumer in the load's tile of a late load");
    wait_until_idle();

    // LOAD RETURN AROUND THE CONSUMER'S DISPATCH
    for (int offset = -3; offset <= 3; offset++) begin
      longint returns;
      load = push_load(3);
      wait_for_issue(load);
      returns = cycle + 6;
      release_load(load, returns);
      consumer = push_op(1, 1, load, 1'b1, 1'b1, returns + offset);
      wait_for_issue(consumer);
      expect_issue_at(consumer, later(uops[consumer].dispatch_cycle + 4, uops[load].return_cycle + LOAD_TO_ISSUE),
                      $sformatf("load returned %0d cycles from its consumer's dispatch", -offset));
      retire_and_wait();
    end

    // ANOTHER PORT'S RESULT AROUND THE CONSUMER'S DISPATCH
    for (int offset = 0; offset <= 7; offset++) begin
      producer = push_op(0, 1, -1, 1'b1, 1'b1, cycle + 1);
      consumer = push_op(1, 1, producer, 1'b1, offset == 0 ? 1'b0 : 1'b1, cycle + 1 + offset);
      wait_for_issue(consumer);
      expect_issue_at(producer, uops[producer].dispatch_cycle + 4, "independent producer");
      expect_issue_at(consumer, later(uops[consumer].dispatch_cycle + 4, uops[producer].issue_cycle + 3),
                      $sformatf("consumer in another tile dispatched %0d cycles after its producer", offset));
      retire_and_wait();
    end

    // OWN PORT'S RESULT AROUND THE CONSUMER'S DISPATCH
    for (int latency = 1; latency <= 3; latency += 2) begin
      for (int offset = 0; offset <= 8; offset++) begin
        longint bound;
        producer = push_op(0, latency, -1, 1'b1, 1'b1, cycle + 1);
        consumer = push_op(0, 1, producer, 1'b1, offset == 0 ? 1'b0 : 1'b1, cycle + 1 + offset);
        wait_for_issue(consumer);
        if (offset == 0) expect_other_port(consumer, producer, "consumer in its producer's group");
        else expect_same_port(consumer, producer, "consumer placed with its producer");
        bound = uops[producer].issue_cycle + latency + ((uops[consumer].port == uops[producer].port) ? 0 : 2);
        expect_issue_at(consumer, later(uops[consumer].dispatch_cycle + 4, bound),
                        $sformatf("same-type consumer dispatched %0d cycles after a latency-%0d producer",
                                  offset, latency));
        retire_and_wait();
      end
    end

    // EVERY ENTRY OF EVERY TILE
    for (int tile = 0; tile < TILES; tile++) tile_workout(tile);
  endtask

  // WRITE-PORT RUN
  // Two micro-ops of one type in one group go to tiles 2k and 2k+1 while both have equal room, so
  // tiles 0 to 5 take one group and tiles 6 and 7 the next.
  function automatic request_t tile_request(int tile, int latency, int dst_tag);
    request_t request = new_request(tile / 2, latency);
    request.group_start = (tile == 0 || tile == LANES);
    request.dst_tag = dst_tag;
    return request;
  endfunction

  // Every port broadcasts a tag, which is freed and given to a held load in another tile. A consumer of
  // that load is then written while its tile's spine input still shows the old tag with valid low, and
  // must wait for the load. Input -1 stands for the tile's own last broadcast. The lane and source of
  // the consumer turn with the tile and the input.
  task automatic stale_spine_tag(int spine_input);
    int tags [TILES];
    int old_producer [TILES];
    int load [TILES];
    int consumer [TILES];
    request_t request;

    // OLD PRODUCERS, ONE PER PORT
    for (int port = 0; port < TILES; port++) begin
      tags[port] = allocate_tag();
      old_producer[port] = push(tile_request(port, 1, tags[port]));
    end
    for (int port = 0; port < TILES; port++) begin
      wait_for_issue(old_producer[port], 100);
      if (uops[old_producer[port]].port != port)
        fail($sformatf("stale tag: old producer of tag %0h issued on port %0d, expected %0d", tags[port],
                       uops[old_producer[port]].port, port));
    end
    foreach (tags[port]) retire_tag(tags[port]);
    wait_until_idle();

    // NEW PRODUCERS
    for (int tile = 0; tile < TILES; tile++) begin
      int port = (spine_input < 0) ? tile : (tile + 1 + spine_input) % TILES;
      if (tag_state[tags[port]] != TAG_FREE) fail($sformatf("bench: tag %0h was not freed", tags[port]));
      request = tile_request(tile, 0, tags[port]);
      request.load_mode = LOAD_HOLD;
      load[tile] = push(request);
    end
    for (int tile = 0; tile < TILES; tile++) begin
      wait_for_issue(load[tile], 100);
      if (uops[load[tile]].port != tile)
        fail($sformatf("stale tag: new producer %s issued on port %0d, expected %0d", describe(load[tile]),
                       uops[load[tile]].port, tile));
    end

    // CONSUMERS
    // Lanes ahead of the consumer carry micro-ops of other types without sources or results.
    for (int tile = 0; tile < TILES; tile++) begin
      int lane = (spine_input + 1 + tile + LANES) % LANES;
      int source = (spine_input + tile + 3) % 3;
      for (int i = 0; i < lane; i++) begin
        request = new_request((tile / 2 + 1 + i / 2) % 4, 1);
        request.dst_valid = 1'b0;
        request.group_start = (i == 0);
        void'(push(request));
      end
      request = new_request(tile / 2, 1);
      request.dst_valid = 1'b0;
      request.group_start = (lane == 0);
      request.source_kind[source] = SOURCE_UOP;
      request.source_value[source] = load[tile];
      consumer[tile] = push(request);
    end
    wait_for_dispatch(consumer[TILES - 1]);
    wait_cycles(6);

    // LOAD RETURNS
    foreach (load[tile]) release_load(load[tile]);
    for (int tile = 0; tile < TILES; tile++) begin
      wait_for_issue(consumer[tile], 100);
      if (uops[consumer[tile]].port != tile)
        fail($sformatf("stale tag: consumer %s issued on port %0d, expected %0d", describe(consumer[tile]),
                       uops[consumer[tile]].port, tile));
      expect_issue_at(consumer[tile], uops[load[tile]].return_cycle + LOAD_TO_ISSUE,
                      $sformatf("consumer written while spine input %0d held its old tag", spine_input));
    end
    foreach (tags[port]) retire_tag(tags[port]);
    wait_until_idle();
  endtask

  // Tile 0 is filled from entry 0 up, each entry behind its own held load, while tile 1 is disabled
  // so that type 0 goes to tile 0 alone. The entries first_free and second_free are emptied and then
  // width micro-ops are written in one cycle into the lowest free entries. The take named by
  // ready_take (2 for both) is ready when it is written and the other waits on the same source for a
  // held load, so an entry that took the wrong take's ready bits or age would issue at a different
  // time. The ready take's source is a static tag (WAKE_STATIC), a load whose tag is in the spine
  // register in the write cycle (WAKE_SPINE), or a tile 0 micro-op broadcast two cycles before the
  // write (WAKE_LOCAL).
  localparam int PAIR_FILL = 12;
  localparam int WAKE_STATIC = 0;
  localparam int WAKE_SPINE = 1;
  localparam int WAKE_LOCAL = 2;

  task automatic paired_write(int first_free, int second_free, int width, int ready_take, int wake = WAKE_STATIC);
    int gate [PAIR_FILL];
    int filler [PAIR_FILL];
    int pair_gate;
    int waker = -1;
    int pair [2];
    longint dispatch_at;
    request_t request;

    // FILL
    for (int entry = 0; entry < PAIR_FILL; entry++) gate[entry] = push_load(2 + entry % 2);
    for (int entry = 0; entry < PAIR_FILL; entry++) filler[entry] = push_op(0, 1, gate[entry], 1'b0, entry % 2 == 0);
    wait_for_dispatch(filler[PAIR_FILL - 1]);
    wait_cycles(3);

    // EMPTY THE CHOSEN ENTRIES
    for (int entry = 0; entry < PAIR_FILL; entry++) begin
      if (entry == first_free || entry == second_free) release_load(gate[entry]);
    end
    for (int entry = 0; entry < PAIR_FILL; entry++) begin
      if (entry == first_free || entry == second_free) wait_for_issue(filler[entry], 100);
    end

    // WAKEUP OF THE READY TAKE
    // The local producer is selected two cycles before the write, so its entry is free again by then.
    dispatch_at = cycle + 10;
    if (wake == WAKE_SPINE) begin
      waker = push_load(2);
      release_load(waker, dispatch_at);
    end
    pair_gate = push_load(3);
    if (wake == WAKE_LOCAL) waker = push_op(0, 1, -1, 1'b1, 1'b1, dispatch_at - 3);

    // WRITES IN ONE CYCLE
    for (int take = 0; take < width; take++) begin
      bit ready = (take == ready_take || ready_take == 2);
      request = new_request(0, 1);
      request.group_start = (take == 0);
      request.not_before = dispatch_at;
      request.source_kind[0] = SOURCE_UOP;
      request.source_value[0] = pair_gate;
      if (ready && wake == WAKE_STATIC) begin
        request.source_kind[0] = SOURCE_TAG;
        request.source_value[0] = STATIC_TAGS[0];
        request.source_kind[1] = SOURCE_TAG;
        request.source_value[1] = STATIC_TAGS[1];
      end else if (ready) begin
        request.source_value[0] = waker;
      end
      pair[take] = push(request);
    end
    wait_for_dispatch(pair[width - 1]);
    wait_cycles(6);
    if (uops[pair[0]].dispatch_cycle != dispatch_at || uops[pair[width - 1]].dispatch_cycle != dispatch_at)
      fail($sformatf("bench: paired write dispatched in cycles %0d and %0d, expected %0d together",
                     uops[pair[0]].dispatch_cycle, uops[pair[width - 1]].dispatch_cycle, dispatch_at));
    if (wake == WAKE_SPINE && uops[waker].return_cycle != dispatch_at)
      fail($sformatf("bench: waking load returned in cycle %0d, expected %0d", uops[waker].return_cycle, dispatch_at));
    if (wake == WAKE_LOCAL) expect_issue_at(waker, dispatch_at + 1, "local producer of a paired write");
    for (int take = 0; take < width; take++) begin
      if (ready_take == 2) expect_issue_at(pair[take], dispatch_at + 4 + take, "ready pair, take 0 older");
      else if (take == ready_take) expect_issue_at(pair[take], dispatch_at + 4, "ready take of a paired write");
      else if (uops[pair[take]].state == ISSUED) fail($sformatf("paired write: %s issued before its load", describe(pair[take])));
    end

    // DRAIN
    release_load(pair_gate);
    for (int entry = 0; entry < PAIR_FILL; entry++) begin
      if (entry != first_free && entry != second_free) release_load(gate[entry]);
    end
    retire_and_wait();
    for (int entry = 0; entry < PAIR_FILL; entry++)
      if (uops[filler[entry]].port != 0) fail($sformatf("paired write: filler %s left tile 0", describe(filler[entry])));
    for (int take = 0; take < width; take++)
      if (uops[pair[take]].port != 0) fail($sformatf("paired write: %s left tile 0", describe(pair[take])));
    if (width == 2 && ready_take < 0 && uops[pair[1]].issue_cycle <= uops[pair[0]].issue_cycle)
      fail($sformatf("paired write: take 1 %s issued before or with take 0", describe(pair[1])));
  endtask

  task automatic test_write();
    for (int spine_input = -1; spine_input < TILES - 1; spine_input++) stale_spine_tag(spine_input);

    ring_write_settled(2, 0, 0);
    paired_write(-1, -1, 2, -1);
    paired_write(9, -1, 1, -1);
    paired_write(9, -1, 2, 0);
    paired_write(9, 10, 2, 1);
    paired_write(9, 11, 2, 0, WAKE_SPINE);
    paired_write(8, 9, 2, -1);
    paired_write(0, 9, 2, -1);
    paired_write(8, 9, 2, 2);
    paired_write(5, 9, 2, 2, WAKE_LOCAL);
    for (int wake = WAKE_STATIC; wake <= WAKE_LOCAL; wake++) begin
      paired_write(8, 9, 2, 0, wake);
      paired_write(7, 9, 2, 1, wake);
      paired_write(0, 9, 2, 0, wake);
      paired_write(9, 10, 2, 0, wake);
    end
    paired_write(4, 9, 2, 1, WAKE_LOCAL);
    paired_write(8, 10, 2, 0, WAKE_SPINE);
    paired_write(7, 8, 2, 1, WAKE_LOCAL);
    ring_write_settled(2, 0, 1);
  endtask

  // SCOREBOARD CLEAR RUN
  // A decode fault in the scoreboard aliases a cleared tag to tags that share its upper or its lower
  // four bits, so the run looks at the 256 tags as 16 rows (upper bits) of 16 columns (lower bits).
  // Every tag is produced and broadcast first. In each round the six lanes of one group clear one
  // column in six rows, lane k in row (round + k) mod 16, so that over the rounds every lane clears
  // in every row.
  localparam int TABLE_COLUMNS = 16;
  localparam int TABLE_ROWS = REGS / TABLE_COLUMNS;
  localparam int READY_ROUNDS = 16;

  task automatic produce_every_tag();
    int count = 0;
    request_t request;
    for (int tag = 0; tag < REGS; tag++) begin
      if (is_static_tag(tag)) continue;
      request = new_request(count % 4, 1);
      request.dst_tag = tag;
      void'(push(request));
      count++;
    end
    wait_until_idle();
    for (int tag = 0; tag < REGS; tag++) begin
      if (!is_static_tag(tag) && !tag_done[tag]) fail($sformatf("bench: tag %0h was not broadcast", tag));
    end
  endtask

  function automatic int push_clear(int utype, int lane, int tag, longint at);
    request_t request = new_request(utype, 1);
    request.group_start = (lane == 0);
    request.not_before = at;
    request.dst_tag = tag;
    if (is_static_tag(tag)) fail($sformatf("bench: clear of static tag %0h", tag));
    return push(request);
  endfunction

  function automatic void expect_group_at(int ids [LANES], longint at, string what);
    foreach (ids[lane]) begin
      if (uops[ids[lane]].dispatch_cycle != at)
        fail($sformatf("bench: %s lane %0d dispatched in cycle %0d, expected %0d", what, lane,
                       uops[ids[lane]].dispatch_cycle, at));
    end
  endfunction

  // Readers go one of each type per group, so no tile is written twice in a cycle and each reader
  // whose tags are all ready issues four cycles after its dispatch. The first group reads the table
  // after the clears have reached it.
  task automatic ready_round(int round);
    int column = (round + TABLE_COLUMNS / 2) % TABLE_COLUMNS;
    int rows [LANES];
    int clears [LANES];
    int readers [$];
    int tags [$];
    longint clear_at = cycle + 2;
    request_t request;

    // CLEARING GROUP
    for (int lane = 0; lane < LANES; lane++) begin
      rows[lane] = (round + lane) % TABLE_ROWS;
      clears[lane] = push_clear((round + lane / 2) % 4, lane, rows[lane] * TABLE_COLUMNS + column, clear_at);
    end

    // TAGS THAT MUST STAY READY
    for (int row = 0; row < TABLE_ROWS; row++) begin
      if ((row - round + TABLE_ROWS) % TABLE_ROWS >= LANES) tags.push_back(row * TABLE_COLUMNS + column);
    end
    foreach (rows[lane]) begin
      for (int other = 0; other < TABLE_COLUMNS; other++)
        if (other != column) tags.push_back(rows[lane] * TABLE_COLUMNS + other);
    end

    // READERS
    while (tags.size() > 0) begin
      request = new_request(readers.size() % 4, 1);
      request.dst_valid = 1'b0;
      request.group_start = (readers.size() % 4 == 0);
      request.not_before = clear_at + 2;
      for (int s = 0; s < 3 && tags.size() > 0; s++) begin
        request.source_kind[s] = SOURCE_TAG;
        request.source_value[s] = tags.pop_front();
      end
      readers.push_back(push(request));
    end

    // CHECKS
    foreach (readers[i]) begin
      wait_for_issue(readers[i], 60);
      expect_issue_at(readers[i], uops[readers[i]].dispatch_cycle + 4,
                      $sformatf("reader of tags %0h %0h %0h after column %0h was cleared in rows %0d to %0d",
                                uops[readers[i]].source_tag[0], uops[readers[i]].source_tag[1],
                                uops[readers[i]].source_tag[2], column, rows[0], rows[LANES - 1]));
    end
    expect_group_at(clears, clear_at, "clearing group");
    wait_until_idle();
  endtask

  // The tags of one column outside the six clearing rows belong to held loads in tile 3. Each load
  // is the second type 1 lane of its group, behind one without a result, so balance sends it to
  // tile 3. The clears come from the other types. A reader of each load must follow it into tile 3,
  // whereas a reader that found another type's tile as the producer would be balanced into tile 2.
  task automatic producer_round(int first_row, int column);
    int rows [LANES];
    int clears [LANES];
    int loads [$];
    int readers [$];
    longint clear_at;
    longint returns;
    request_t request;

    // HELD LOADS IN TILE 3
    for (int row = 0; row < TABLE_ROWS; row++) begin
      if (row >= first_row && row < first_row + LANES) continue;
      request = new_request(1, 1);
      request.dst_valid = 1'b0;
      request.group_start = 1'b1;
      void'(push(request));
      request = new_request(1, 0);
      request.load_mode = LOAD_HOLD;
      request.dst_tag = row * TABLE_COLUMNS + column;
      loads.push_back(push(request));
    end
    foreach (loads[j]) begin
      wait_for_issue(loads[j], 100);
      if (uops[loads[j]].port != 3)
        fail($sformatf("bench: held load %s issued on port %0d, expected 3", describe(loads[j]), uops[loads[j]].port));
    end

    // CLEARING GROUP
    clear_at = cycle + 2;
    for (int lane = 0; lane < LANES; lane++) begin
      rows[lane] = first_row + lane;
      clears[lane] = push_clear((lane < 2) ? 0 : lane / 2 + 1, lane, rows[lane] * TABLE_COLUMNS + column, clear_at);
    end

    // READERS, TWO PER GROUP
    foreach (loads[j]) begin
      request = new_request(1, 1);
      request.dst_valid = 1'b0;
      request.group_start = (j % 2 == 0);
      request.not_before = clear_at + 2;
      request.source_kind[0] = SOURCE_UOP;
      request.source_value[0] = loads[j];
      readers.push_back(push(request));
    end
    wait_for_dispatch(readers[readers.size() - 1]);
    expect_group_at(clears, clear_at, "clearing group");

    // RETURNS, ONE PER CYCLE
    returns = cycle + 4;
    foreach (loads[j]) release_load(loads[j], returns + j);
    foreach (readers[j]) begin
      wait_for_issue(readers[j], 100);
      expect_same_port(readers[j], loads[j], $sformatf("reader of tag %0h after column %0h was cleared in rows %0d to %0d",
                                                       uops[loads[j]].dst_tag, column, rows[0], rows[LANES - 1]));
      expect_issue_at(readers[j], uops[loads[j]].return_cycle + LOAD_TO_ISSUE, "reader of a held load");
    end
    wait_until_idle();
  endtask

  task automatic test_scoreboard();
    produce_every_tag();
    for (int round = 0; round < READY_ROUNDS; round++) ready_round(round);
    producer_round(0, 7);
    producer_round(LANES, 9);
    for (int tag = 0; tag < REGS; tag++) retire_tag(tag);
    $display("INFO scoreboard: %0d clearing groups done in cycle %0d", READY_ROUNDS + 2, cycle);
  endtask

  // TILE ENABLE RUN
  task automatic test_enable();
    int length = (run_cycles > 0) ? run_cycles : 2400;
    traffic_on = 1'b1;
    ring_background = 1'b1;
    wait_cycles(150);
    for (int round = 0; round < 6; round++) begin
      int tile = random_below(TILES);
      ring_write(tile + 1, 0, 0);
      ring_read(tile + 1, 0);
      $display("INFO tile %0d disabled at cycle %0d", tile, cycle);
      wait_cycles(random_between(80, 160));
      if (round == 2) begin
        ring_write((tile ^ 1) + 1, 0, 0);
        $display("INFO tile %0d disabled as well, type %0d held", tile ^ 1, tile / 2);
        wait_cycles(120);
        ring_write((tile ^ 1) + 1, 0, 1);
      end
      ring_write(tile + 1, 0, 1);
      ring_read(tile + 1, 0);
      wait_cycles(random_between(60, 140));
    end
    wait_cycles(length - 150 - 6 * 250 > 0 ? length - 150 - 6 * 250 : 0);
  endtask

  // RING ACCESS RUN
  task automatic test_ring();
    traffic_on = 1'b1;
    traffic_light = 1'b1;
    wait_cycles(60);

    // RESET VALUES
    for (int node = 0; node < RING_NODES; node++) ring_read(node, 0);
    wait_ring_idle();

    // WRITE THEN READ IN CONSECUTIVE RING CYCLES
    for (int node = 0; node < RING_NODES; node++) begin
      ring_write(node, 0, 0);
      ring_read(node, 0);
      ring_write(node, 0, 16'hffff);
      ring_read(node, 0);
    end
    wait_ring_idle();

    // RESERVED BITS, ADDRESSES AND READ-ONLY STATUS
    ring_write(4, 0, 16'hfffe);
    ring_read(4, 0);
    ring_write(4, 0, 16'h0001);
    ring_read(4, 0);
    for (int addr = 2; addr < 16; addr++) begin
      ring_write(addr % RING_NODES, addr, 16'h5a5a);
      ring_read(addr % RING_NODES, addr);
    end
    ring_write(0, 1, 16'hffff);
    ring_read(0, 1);
    ring_write(5, 1, 16'hffff);
    ring_read(5, 1);
    for (int node = 0; node < RING_NODES; node++) ring_read(node, 1);
    wait_ring_idle();

    // PACKETS THAT NO NODE ANSWERS
    for (int hop = RING_NODES; hop < (1 << HOP_W); hop++) ring_send(1'(hop), hop, hop, 16'h1000 + hop);
    ring_send(1'b0, 3, 0, 16'h2222, 1'b1);
    ring_send(1'b1, 0, 0, 16'h0000, 1'b1);
    wait_ring_idle();

    // ACCESSES WHILE THE CORE IS IN RESET
    traffic_light = 1'b0;
    heavy_burst(40);
    core_assert_request = 1'b1;
    wait_cycles(30);
    ring_read(0, 1);
    ring_write(3, 0, 0);
    ring_read(3, 0);
    ring_read(3, 1);
    ring_read(0, 0);
    wait_ring_idle();
    ring_write(3, 0, 1);
    ring_read(3, 0);
    ring_read(0, 1);
    wait_ring_idle();
    core_release_request = 1'b1;
    wait_cycles(40);
    for (int node = 0; node < RING_NODES; node++) ring_read(node, 1);
    wait_ring_idle();
    wait_cycles(200);
    ring_background = 1'b1;
    traffic_light = 1'b0;
    wait_cycles(600);
  endtask

  // CORE RESET RUN
  task automatic test_core_reset();
    traffic_on = 1'b1;
    ring_background = 1'b1;
    ring_write(7, 0, 0);
    wait_cycles(500);
    ring_background = 1'b0;
    core_reset_pulse(40, 1'b1);
    ring_read(7, 0);
    ring_read(0, 1);
    ring_background = 1'b1;
    wait_cycles(500);
    core_reset_pulse(1, 1'b1);
    wait_cycles(400);
    ring_write(7, 0, 1);
    wait_cycles(400);
    core_reset_pulse(3, 1'b0);
    wait_cycles(300);

    // RESETS WHILE EVERY TILE BROADCASTS
    reset_while_broadcasting(1, 2);
    reset_while_broadcasting(4, STORM_DEPTH - 1);

    // SINGLE-EDGE RESETS IN TEST MODE
    // With the synchronizers bypassed a one-cycle pulse resets the core on exactly one edge.
    test_mode = 1'b1;
    for (int into = 0; into < STORM_DEPTH; into++) reset_while_broadcasting(1, into);
    handshake_sweep(32);
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(200);

    // STATUS COPY THROUGH A CORE RESET
    traffic_on = 1'b0;
    ring_background = 1'b0;
    retire_and_wait();
    wait_ring_idle();
    for (int offset = 0; offset < 28; offset++) core_reset_holding_tile(offset);
    for (int tile = 0; tile < TILES; tile++) refill_after_core_reset(tile);
  endtask

  // RING RESET RUN
  task automatic test_ring_reset();
    longint issued_before;
    traffic_on = 1'b1;
    ring_background = 1'b1;
    ring_write(6, 0, 0);
    ring_write(0, 0, 0);
    wait_cycles(400);
    ring_background = 1'b0;
    ring_read(6, 0);
    ring_read(1, 1);
    ring_read(0, 1);
    wait_ring_cycles(4);
    issued_before = issued_total;
    ring_reset_pulse(8, 6);
    if (issued_total == issued_before) fail("no micro-op issued while the ring was in reset");
    ring_background = 1'b1;
    wait_cycles(500);
    ring_write(2, 0, 0);
    wait_cycles(200);
    ring_background = 1'b0;
    ring_reset_pulse(2, 2);
    ring_background = 1'b1;
    wait_cycles(400);

    // STATUS COPIES THROUGH RESETS
    traffic_on = 1'b0;
    ring_background = 1'b0;
    retire_and_wait();
    wait_ring_idle();
    for (int phase = 0; phase < 6; phase++) ring_reset_emptying_tile(phase, phase >= 3);
    restart_sweep();
  endtask

  // OPTIONS AND START-UP
  function automatic void read_options();
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lag=%d", lag)) lag = 2;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (lag < 1 || lag > 2) begin
      $display("ERROR +lag must be 1 or 2");
      lag = 2;
      errors++;
    end
    clock_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    watchdog_ns = 60000.0 * period_ns;
    random_state = 32'h9e37_79b9 ^ (unsigned'(seed) * 32'h85eb_ca6b);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic void reset_bench();
    errors = 0;
    cycle = -1;
    ring_cycle = -1;
    checks_on = 1'b0;
    ring_checks_on = 1'b0;
    core_compare_on = 1'b0;
    ring_compare_on = 1'b0;
    issued_total = 0;
    dispatched_total = 0;
    foreach (issued_on_port[t]) issued_on_port[t] = 0;
    finishing = 1'b0;
    next_id = 0;
    in_flight = 0;
    foreach (rob_owner[i]) rob_owner[i] = -1;
    foreach (expect_valid[p, s]) expect_valid[p][s] = 1'b0;
    tag_pointer = 0;
    live_limit = 24;
    reset_tags();

    core_assert_request = 1'b0;
    core_release_request = 1'b0;
    core_assert_cycle = 0;
    core_release_cycle = NEVER / 2;
    garbage_in_reset = 1'b0;
    flushed_last = 0;
    core_pin_at.push_back(0.0);
    core_pin_value.push_back(1'b0);

    traffic_on = 1'b0;
    traffic_light = 1'b0;
    burst_mode = 0;
    burst_left = 0;
    favoured_type = -1;
    latency_mix = 0;
    long_waits = 1'b0;
    deep_tag = -1;

    virus_on = 1'b0;
    virus_slack = 3;
    virus_first = NEVER;
    virus_last = NEVER;
    virus_window_first = NEVER;
    virus_window_last = NEVER;
    virus_group = 0;
    virus_issued = 0;
    virus_short_cycles = 0;
    virus_min_issue = 0;
    virus_max_issue = 0;
    virus_toggles = 0;
    virus_last_tag_out = '0;
    foreach (virus_slot_base[i]) virus_slot_base[i] = 16 * i;

    foreach (control_value[i]) control_value[i] = 1'b1;
    ring_assert_request = 1'b0;
    ring_release_request = 1'b0;
    ring_assert_cycle = 0;
    ring_release_cycle = NEVER / 2;
    ring_pin_at.push_back(0.0);
    ring_pin_value.push_back(1'b0);
    ring_background = 1'b0;
    ring_answers = 0;
    reset_flag_checks = 0;
    credit_copy_checks = 0;
    restart_reads = 0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    dispatch_valid = '0;
    dispatch_type = '0;
    dispatch_src1_valid = '0;
    dispatch_src1_tag = '0;
    dispatch_src2_valid = '0;
    dispatch_src2_tag = '0;
    dispatch_flags_valid = '0;
    dispatch_flags_tag = '0;
    dispatch_dst_valid = '0;
    dispatch_dst_tag = '0;
    dispatch_rob = '0;
    dispatch_opcode = '0;
    dispatch_latency = '0;
    tag_in_valid = '0;
    tag_in_value = '0;
    ring_in_valid = 1'b0;
    ring_in_done = 1'b0;
    ring_in_write = 1'b0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    wait (options_ready);
    forever begin
      #(clock_low_ns * 1ns) clk = 1'b1;
      #(clock_high_ns * 1ns) clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (options_ready);
    #(RING_OFFSET_NS * 1ns);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0 * 1ns) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 * 1ns);
    end
  end

  // WATCHDOG
  initial begin
    wait (options_ready);
    #(watchdog_ns * 1ns);
    $display("ERROR watchdog: run %s not finished after %0.0f ns", test_name, watchdog_ns);
    $display("BENCH FAIL");
    $finish(0);
  end

  // RUN
  initial begin
    reset_bench();
    read_options();
    $display("INFO test %s, seed %0d, rename lag %0d, clk period %0.3f ns, %0d entries per tile", test_name, seed,
             lag, period_ns, ENTRIES);
    options_ready = 1'b1;

    // Both resets are held from power-up, and outputs are judged once the synchronized resets have acted.
    wait_cycles(3);
    checks_on = 1'b1;
    core_compare_on = 1'b1;
    wait_ring_cycles(3);
    ring_checks_on = 1'b1;
    ring_compare_on = 1'b1;
    ring_release_request = 1'b1;
    wait_ring_cycles(1);
    core_release_request = 1'b1;
    wait_cycles(1);
    wait_for_credits();

    case (test_name)
      "virus", "virus_workload": test_virus();
      "random":     test_random();
      "latency":    test_latency();
      "credit":     test_credit();
      "wakeup":     test_wakeup();
      "write":      test_write();
      "scoreboard": test_scoreboard();
      "enable":     test_enable();
      "ring":       test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
      end
    endcase

    // DRAIN AND VERDICT
    finishing = 1'b1;
    traffic_on = 1'b0;
    ring_background = 1'b0;
    for (int node = 0; node < RING_NODES; node++) if (!control_value[node]) ring_write(node, 0, 1);
    retire_live_pool();
    wait_until_idle();
    wait_ring_idle();
    wait_cycles(20);
    check_tile_status_reads();

    $display("INFO %0d micro-ops dispatched, %0d issued, %0d ring answers, %0d model mismatches",
             dispatched_total, issued_total, ring_answers, model_mismatches);
    $display("INFO issued per port %0d %0d %0d %0d %0d %0d %0d %0d", issued_on_port[0], issued_on_port[1],
             issued_on_port[2], issued_on_port[3], issued_on_port[4], issued_on_port[5], issued_on_port[6],
             issued_on_port[7]);
    $display("FIGURE cycles %0d", cycle);
    if (issued_total == 0) fail("no micro-op issued");
    if (errors == 0 && model_mismatches == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
