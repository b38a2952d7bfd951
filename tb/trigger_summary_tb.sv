// Trigger summary testbench

`timescale 1ns / 1ps

module trigger_summary_tb;

  import trigger_tb_pkg::*;

  // Bench limits
  localparam int LATENCY_LIMIT = 80;
  localparam int FRAME_CYCLES_LIMIT = 192;
  localparam int PTX_HEADER_LIMIT = 12;
  localparam int PTX_ROW_LIMIT = 12;

  // Worst latency of each path, from the specification's budget
  localparam int LATENCY_OWN_LAST = 20;
  localparam int LATENCY_PARTNER_LAST = 48;
  localparam int LATENCY_PARTNER_WAIT = 79;
  localparam int LATENCY_SHORT = 63;

  // A stored event's 576 frame words leave in about 577 cycles while frames arrive and ro_ready is high
  localparam int FRAME_READ_LIMIT = 600;

  // The core may copy a ring transfer at any time from the update (8 edges after a core reset) until
  // CFG_WINDOW edges later; a complete frame that starts inside that window fails the run as a bench fault.
  localparam int CFG_WINDOW = 150;

  // A slot freed within SLOT_MARGIN edges of a frame start may or may not serve that frame; the bench then
  // takes the stored bit from the event's header.
  localparam int SLOT_MARGIN = 6;

  // Header counters may or may not include incidents of the last COUNTER_MARGIN edges before the header
  // could be formed; the bench accepts any count in that range and checks the total.
  localparam int COUNTER_MARGIN = 6;

  // Ports
  logic [31:0] ptx_data;
  logic ptx_valid;
  logic ptx_sof;
  logic [31:0] prx_data = '0;
  logic prx_valid = 0;
  logic prx_sof = 0;
  logic [191:0] tow_data = '0;
  logic tow_valid = 0;
  logic tow_sof = 0;
  logic [63:0] ro_data;
  logic ro_valid;
  logic ro_last;
  logic ro_ready = 0;
  logic trg_valid;
  logic [3:0] trg_event;
  logic trg_jet_low;
  logic trg_jet_high;
  logic trg_gamma_low;
  logic trg_gamma_high;
  logic trg_error;
  logic trg_busy;
  logic l1_valid = 0;
  logic l1_accept = 0;
  logic [3:0] l1_event = '0;
  logic ring_clk = 0;
  logic ring_rst_n = 1;
  logic ring_din = 0;
  logic ring_update = 0;
  logic ring_dout;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic clk = 0;
  logic rst_n = 1;

  trigger_summary dut (
    .ptx_data(ptx_data),
    .ptx_valid(ptx_valid),
    .ptx_sof(ptx_sof),
    .prx_data(prx_data),
    .prx_valid(prx_valid),
    .prx_sof(prx_sof),
    .tow_data(tow_data),
    .tow_valid(tow_valid),
    .tow_sof(tow_sof),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
    .trg_valid(trg_valid),
    .trg_event(trg_event),
    .trg_jet_low(trg_jet_low),
    .trg_jet_high(trg_jet_high),
    .trg_gamma_low(trg_gamma_low),
    .trg_gamma_high(trg_gamma_high),
    .trg_error(trg_error),
    .trg_busy(trg_busy),
    .l1_valid(l1_valid),
    .l1_accept(l1_accept),
    .l1_event(l1_event),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_din(ring_din),
    .ring_update(ring_update),
    .ring_dout(ring_dout),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk(clk),
    .rst_n(rst_n)
  );

  // Run settings
  string test_name = "workload";
  real period_ns = 8.316;
  int unsigned seed = 1;
  int max_cycles = 400000;
  bit verbose = 0;

  // Clocks, asynchronous phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.3;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #7.7;
    forever begin
      #25;
      ring_clk = ~ring_clk;
    end
  end

  // Edge index: every process reads the index of the current edge
  int cyc = 0;
  always @(posedge clk) cyc <= cyc + 1;

  // Errors
  int errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 30 || verbose) $display("[%0d] ERROR %s: %s", cyc, test_name, message);
  endfunction

  // Keep scan off in every run
  // The core reset must be released through its synchronizer, two clock edges after rst_n, which scan_mode
  // bypasses: the median unit's last_step then needs no reset of its own.
  always @(posedge clk or posedge ring_clk or posedge rst_n or posedge ring_rst_n)
    assert (scan_mode === 1'b0 && scan_en === 1'b0)
    else fail($sformatf("scan_mode %b or scan_en %b not 0 in a functional run", scan_mode, scan_en));

  // Bench PRNG
  int unsigned rng_state = 1;

  function automatic int unsigned rand_next();
    rng_state = hash32(rng_state + 32'h9e3779b9);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand_next() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Drivers
  // ---------------------------------------------------------------------------------------------

  tower_plan tower_plans[$];
  int tower_position = 0;

  // Drive tower words at their planned edges
  always @(posedge clk) begin
    tower_plan plan;
    bit drive;
    drive = 0;

    // Hold word 0 of a release frame until trg_busy falls
    if (tower_plans.size() > 0 && tower_position == 0 && tower_plans[0].at_release) begin
      plan = tower_plans[0];
      if (trg_busy === 1'b0) begin
        for (int i = plan.time_of.size() - 1; i >= 0; i--) plan.time_of[i] = cyc + plan.time_of[i] - plan.time_of[0];
        plan.at_release = 0;
        tower_position = 1;
      end else begin
        tow_valid <= 1;
        tow_sof <= 1;
        tow_data <= frame_word(plan.seed, plan.kind, plan.index_of[0]);
        drive = 1;
      end
    end
    if (!drive && tower_plans.size() > 0) begin
      plan = tower_plans[0];
      if (plan.time_of[tower_position] < cyc + 1) begin
        fail($sformatf("bench: tower plan word %0d fell behind", tower_position));
        tower_position++;
      end else if (plan.time_of[tower_position] == cyc + 1) begin
        tow_valid <= 1;
        tow_sof <= plan.sof_of[tower_position];
        tow_data <= frame_word(plan.seed, plan.kind, plan.index_of[tower_position]);
        tower_position++;
        drive = 1;
      end
      if (tower_position >= plan.time_of.size()) begin
        void'(tower_plans.pop_front());
        tower_position = 0;
      end
    end
    if (!drive) begin
      tow_valid <= 0;
      tow_sof <= (rand_next() % 5) == 0;
      tow_data <= {6{hash32(cyc)}};
    end
  end

  partner_plan partner_plans[$];
  int partner_position = 0;
  int partner_count = 0;
  bit partner_follower = 0;
  int partner_header_cycle = -100000;
  int partner_header_count = 0;
  bit partner_paired = 0;
  bit partner_held_ptx = 0;
  int partner_held_count = 0;
  int partner_held_until = 0;
  int partner_overflow_header = -1;

  // Partner chip after its own reset, for a test that follows another in one run
  function automatic void partner_chip_reset();
    partner_count = 0;
    partner_follower = 0;
    partner_header_cycle = -100000;
    partner_header_count = 0;
    partner_paired = 0;
    partner_held_ptx = 0;
  endfunction

  // Count rule of the partner chip as a follower
  function automatic void partner_align(int ptx_count);
    if (partner_follower && ptx_count != partner_header_count) partner_count = (ptx_count + 1) & 16'hffff;
    partner_paired = 1;
  endfunction

  // Play the partner chip's link and its count rule
  always @(posedge clk) begin
    partner_plan plan;
    bit drive;
    drive = 0;

    // Pair our header with the partner's frame by time, as the block does
    if (ptx_valid && ptx_sof) begin
      if (cyc - partner_header_cycle <= 96 && !partner_paired) partner_align(int'(ptx_data[15:0]));
      else begin
        partner_held_ptx = 1;
        partner_held_count = int'(ptx_data[15:0]);
        partner_held_until = cyc + 96;
      end
    end

    // Hold a release frame's header until trg_busy falls
    if (partner_plans.size() > 0 && partner_position == 0 && partner_plans[0].at_release) begin
      plan = partner_plans[0];
      if (trg_busy === 1'b0) begin
        for (int i = plan.time_of.size() - 1; i >= 0; i--) plan.time_of[i] = cyc + plan.time_of[i] - plan.time_of[0];
        plan.at_release = 0;
        partner_header_cycle = cyc;
        partner_header_count = partner_count & 16'hffff;
        partner_paired = 0;
        partner_count = (partner_count + 1) & 16'hffff;
        if (partner_held_ptx && cyc <= partner_held_until) partner_align(partner_held_count);
        partner_held_ptx = 0;
        partner_position = 1;
      end else begin
        prx_valid <= 1;
        prx_sof <= 1;
        prx_data <= {16'ha55a, partner_count[15:0]};
        drive = 1;
      end
    end

    // Send each word at its planned edge, or as soon after as the link is free
    if (!drive && partner_plans.size() > 0) begin
      plan = partner_plans[0];
      if (plan.silent && plan.time_of[0] <= cyc + 1) begin
        partner_count = (partner_count + plan.count_add) & 16'hffff;
        partner_position = plan.time_of.size();
      end else if (plan.time_of[partner_position] <= cyc + 1) begin
        prx_valid <= 1;
        prx_sof <= plan.sof_of[partner_position];
        if (partner_position == 0 && plan.overflow) partner_overflow_header = cyc + 1;
        if (partner_position == 0 && plan.auto_count) begin
          prx_data <= {16'ha55a, partner_count[15:0]};
          partner_header_cycle = cyc + 1;
          partner_header_count = partner_count & 16'hffff;
          partner_paired = 0;
          partner_count = (partner_count + 1) & 16'hffff;
          if (partner_held_ptx && cyc + 1 <= partner_held_until) partner_align(partner_held_count);
          partner_held_ptx = 0;
        end else begin
          prx_data <= plan.data_of[partner_position];
        end
        partner_position++;
        drive = 1;
      end
      if (partner_position >= plan.time_of.size()) begin
        void'(partner_plans.pop_front());
        partner_position = 0;
      end
    end
    if (!drive) begin
      prx_valid <= 0;
      prx_sof <= (rand_next() % 7) == 0;
      prx_data <= hash32(cyc + 77);
    end
  end

  // Level-1 system
  typedef struct {
    int at;
    bit accept;
    bit [3:0] tag;
  } decision_t;

  decision_t decisions[$];
  bit l1_auto = 0;
  int l1_latency = 400;
  int l1_policy = 0;
  int l1_seen = 0;
  int l1_skip_from = -1;
  int l1_skip_count = 0;

  task automatic schedule_decision(int at, bit accept, bit [3:0] tag);
    decision_t item;
    int position;
    item.at = at;
    item.accept = accept;
    item.tag = tag;

    // Keep one decision an edge, in time order
    position = 0;
    while (position < decisions.size() && decisions[position].at <= item.at) begin
      if (decisions[position].at == item.at) item.at++;
      position++;
    end
    decisions.insert(position, item);
  endtask

  // Triggers that policy 5 accepts, numbered as l1_seen counts them
  int l1_accept_list[$];

  // Policies: 0 every fourth, 1 all, 2 none, 3 random half, 4 alternate, 5 the listed triggers
  function automatic bit policy_accept(int count);
    case (l1_policy)
      0: return (count % 4) == 3;
      1: return 1;
      2: return 0;
      3: return (rand_next() % 2) == 0;
      5: begin
        foreach (l1_accept_list[i])
          if (l1_accept_list[i] == count) return 1;
        return 0;
      end
      default: return (count % 2) == 0;
    endcase
  endfunction

  // Release decision, held until trg_busy falls
  bit release_decision = 0;
  bit [3:0] release_tag = '0;

  always @(posedge clk) begin
    bit skip;
    if (l1_auto && trg_valid) begin
      skip = l1_skip_count > 0 && l1_seen >= l1_skip_from && l1_seen < l1_skip_from + l1_skip_count;
      if (!skip) schedule_decision(cyc + l1_latency, policy_accept(l1_seen), trg_event);
      l1_seen++;
    end
    if (release_decision && trg_busy === 1'b0) release_decision = 0;
    if (release_decision) begin
      l1_valid <= 1;
      l1_accept <= 1;
      l1_event <= release_tag;
    end else if (decisions.size() > 0 && decisions[0].at == cyc + 1) begin
      l1_valid <= 1;
      l1_accept <= decisions[0].accept;
      l1_event <= decisions[0].tag;
      void'(decisions.pop_front());
    end else begin
      while (decisions.size() > 0 && decisions[0].at <= cyc) void'(decisions.pop_front());
      l1_valid <= 0;
      l1_accept <= 0;
      l1_event <= '0;
    end
  end

  // Readout receiver: 0 ready, 1 random, 2 held low
  int ready_mode = 0;
  int ready_percent = 50;

  always @(posedge clk) begin
    case (ready_mode)
      0: ro_ready <= 1;
      1: ro_ready <= (rand_next() % 100) < ready_percent;
      default: ro_ready <= 0;
    endcase
  end

  // ---------------------------------------------------------------------------------------------
  // Stimulus tasks
  // ---------------------------------------------------------------------------------------------

  function automatic int gap_before(int mode, int index);
    if (mode == 0 || index == 0) return 0;
    if (rand_next() % 8 != 0) return 0;
    if (rand_next() % 10 == 0) return rand_range(30, 45);
    return rand_range(1, 12);
  endfunction

  // Plan a frame of words from start; returns the plan
  function automatic tower_plan plan_frame(int start, int frame_seed, int kind, int words = 192,
                                           int gap_mode = 0, int extra_sof = -1);
    tower_plan plan;
    int at;
    plan = new();
    plan.seed = frame_seed;
    plan.kind = kind;
    at = start;
    for (int index = 0; index < words; index++) begin
      at += gap_before(gap_mode, index);
      plan.time_of.push_back(at);
      plan.index_of.push_back(index);
      plan.sof_of.push_back(index == 0 || index == extra_sof);
      at++;
    end
    tower_plans.push_back(plan);
    return plan;
  endfunction

  function automatic int last_time(tower_plan plan);
    return plan.time_of[plan.time_of.size()-1];
  endfunction

  // Partner sums of a generated frame
  function automatic frame_data partner_frame(int frame_seed, int kind);
    frame_data frame;
    frame = new();
    for (int k = 0; k < 192; k++) frame.word[k] = frame_word(frame_seed, kind, k);
    for (int s = 0; s < 192; s++) frame.sub[s] = frame.subregion(s);
    return frame;
  endfunction

  function automatic partner_plan partner_words(frame_data frame, int count, int sums, int forced_count,
                                                bit [15:0] magic = 16'ha55a);
    partner_plan plan;
    plan = new();
    plan.auto_count = forced_count < 0;
    plan.sof_of.push_back(1);
    plan.data_of.push_back({magic, count[15:0]});
    if (forced_count >= 0) plan.data_of[0] = {magic, forced_count[15:0]};
    for (int w = 0; w < sums; w++) begin
      plan.sof_of.push_back(0);
      plan.data_of.push_back({frame.sub[2*w+1][15:0], frame.sub[2*w][15:0]});
    end
    return plan;
  endfunction

  // Partner frame from header_at to last_at, evenly spaced
  function automatic void plan_partner_at(int header_at, int last_at, int frame_seed, int kind, int sums = 96,
                                          int forced_count = -1, bit [15:0] magic = 16'ha55a);
    partner_plan plan;
    plan = partner_words(partner_frame(frame_seed, kind), 0, sums, forced_count, magic);
    plan.time_of.push_back(header_at);
    for (int w = 0; w < sums; w++) plan.time_of.push_back(header_at + 1 + (w * (last_at - header_at - 1)) / 95);
    partner_plans.push_back(plan);
  endfunction

  // Partner frame that follows an own frame's rows with a lag
  function automatic void plan_partner_follow(tower_plan own, int lag, int frame_seed, int kind, int sums = 96,
                                              int forced_count = -1);
    partner_plan plan;
    plan = partner_words(partner_frame(frame_seed, kind), 0, sums, forced_count);
    plan.time_of.push_back(own.time_of[0] + lag + 2);
    for (int w = 0; w < sums; w++) plan.time_of.push_back(own.time_of[12*(w/6)+11] + lag + 2 + (w % 6));
    partner_plans.push_back(plan);
  endfunction

  // Partner frame that the partner chip counts but never sends, or a jump of its count
  function automatic void plan_partner_silent(int at, int count_add = 1);
    partner_plan plan;
    plan = new();
    plan.silent = 1;
    plan.count_add = count_add;
    plan.time_of.push_back(at);
    partner_plans.push_back(plan);
  endfunction

  task automatic wait_until(int at);
    while (cyc < at) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until nothing is planned and the expected work has drained for a while
  task automatic drain(int limit = 20000);
    int start;
    int idle;
    start = cyc;
    idle = 0;
    while (idle < 30 && cyc < start + limit) begin
      @(posedge clk);
      if (tower_plans.size() > 0 || partner_plans.size() > 0 || decisions.size() > 0 || trg_order.size() > 0
          || readout_pending() || l1_valid || ro_valid)
        idle = 0;
      else
        idle++;
    end
    if (cyc >= start + limit) fail("drain did not finish");
  endtask

  // Core reset: assert after edge at, hold for hold edges; returns edge 0
  task automatic core_reset(int at, int hold, output int edge0);
    wait_until(at);
    #2;
    rst_n = 0;
    repeat (hold) @(posedge clk);
    edge0 = cyc + 1;
    #3;
    rst_n = 1;
  endtask

  // Shift an image into the ring, LSB first
  task automatic ring_shift(image_t image, int count = IMAGE_BITS);
    for (int i = 0; i < count; i++) begin
      @(negedge ring_clk);
      ring_din = image[i];
      ring_update = 0;
    end
  endtask

  // Shift the control bits alone. The status bits load at the update whatever they hold, so the bits that the
  // last image leaves below bit 111 must be ignored; this also saves 111 ring cycles a write.
  task automatic ring_shift_control(image_t image);
    for (int i = STATUS_BITS; i < IMAGE_BITS; i++) begin
      @(negedge ring_clk);
      ring_din = image[i];
      ring_update = 0;
    end
  endtask

  task automatic ring_pulse();
    @(negedge ring_clk);
    ring_update = 1;
    @(negedge ring_clk);
    ring_update = 0;
    ring_din = 0;
  endtask

  // Wait until the shift register holds only shifted-in zeros from test_run up, so that an update of what it
  // holds cannot start a memory test
  task automatic wait_ring_clear();
    while (ring_idle_shifts < IMAGE_BITS - TEST_RUN_BIT) @(posedge ring_clk);
  endtask

  // Edges of one control shift and its update
  function automatic int shift_edges();
    return int'((IMAGE_BITS - STATUS_BITS + 2) * 50.0 / period_ns) + 40;
  endfunction

  // Write an image and wait until the core holds it
  task automatic configure(image_t image);
    ring_shift(image);
    ring_pulse();
    wait_cycles(CFG_WINDOW + 10);
  endtask

  // Shift an image so that its update lands near edge at. The ring shifts at every edge without an
  // update, so the shift must end at the update.
  task automatic ring_write_near(image_t image, int at);
    realtime start;
    start = $realtime + (at - cyc) * period_ns - (IMAGE_BITS - STATUS_BITS + 2) * 50.0;
    if (start < $realtime) fail("bench: ring write planned too late");
    else #(start - $realtime);
    ring_shift_control(image);
    ring_pulse();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------------------------

  event_c events[$];
  event_c trg_order[$];
  event_c waiting[$];
  event_c ro_queue[$];
  event_c slot_users[$];
  event_c alloc_pending[$];
  event_c open_event = null;
  event_c ro_current = null;
  event_c last_triggered = null;
  transfer_c transfers[$];
  incident_c missing_incidents[$];
  incident_c unmatched_incidents[$];
  incident_c lost_incidents[$];

  int event_id = 0;
  int counter_event = 0;
  int local_count = 0;
  int pair_next = 0;
  bit tower_synced = 0;
  bit long_pending = 0;
  bit overflow_pending = 0;
  bit in_reset = 1;
  int core_edge = -1;
  int release_cycle = 0;
  int last_slot_change = 0;

  // Partner receiver state
  bit partner_open = 0;
  bit partner_synced = 0;
  int partner_sums = 0;
  int partner_rx_count = 0;
  int partner_rx_last = 0;
  bit partner_rx_overflow = 0;
  frame_data partner_rx_frame = null;
  event_c partner_event = null;
  bit partner_held = 0;
  int partner_hold_until = 0;

  // Ring model; the status bits after an update are read rather than predicted
  image_t ring_shift_model = '0;
  image_t ring_known = '1;
  image_t holding_image;
  int ring_edge = -1;
  status_t status_read;
  int status_position = -1;
  int status_edge = 0;
  int status_reads = 0;
  int ring_zero_until = -1;
  int ring_idle_shifts = 0;

  // The ring side's status copy is at most 10 ring_clk cycles old at an update (61 clk edges), and a failing
  // read reaches the status at most 8 edges after it is issued
  localparam int STATUS_AGE = 62;
  localparam int STATUS_LAG = 8;

  // Memory test state
  // A transfer that changes test_run shows its commit edge on trg_busy.
  sram_fault faults[$];
  test_epoch epochs[$];
  bit core_test_run = 0;
  bit expected_test_run = 0;
  transfer_c test_transfer = null;
  bit datapath_held = 0;
  bit busy_before = 0;
  int hold_edge = -1;
  int hold_readout_word = 0;
  int hold_frame_words = 0;
  int hold_in_flight = 0;
  int release_edge = -1;
  int tests_started = 0;
  int first_test_edge = -1;
  logic [63:0] case_memory[0:8191];

  // Figures
  int max_latency = 0;
  int latency_count = 0;
  int trigger_count = 0;
  int header_count = 0;
  int not_stored_headers = 0;
  bit require_stored = 0;
  int measure_from = -1;
  int measure_first = -1;
  int measure_last = -1;
  int measure_count = 0;
  int readout_cycles_total = 0;
  int readout_events = 0;
  int ro_header_at = 0;
  int ro_frame_at = 0;
  int frame_read_cycles = 0;
  int frame_read_total = 0;
  int frame_read_max = 0;
  bit frame_read_checked = 0;
  int quiet_after = -1;
  int reference_base = -1;
  int reference_count = 0;
  logic [63:0] reference_memory[0:8191];

  // Latency paths; a test sets path_reach for each path that it is built to drive to its worst case
  localparam int PATH_OWN_LAST = 0;
  localparam int PATH_PARTNER_LAST = 1;
  localparam int PATH_PARTNER_WAIT = 2;
  localparam int PATH_SHORT = 3;
  localparam int PATHS = 4;

  int path_figure[PATHS] = '{LATENCY_OWN_LAST, LATENCY_PARTNER_LAST, LATENCY_PARTNER_WAIT, LATENCY_SHORT};
  int path_max[PATHS] = '{0, 0, 0, 0};
  int path_count[PATHS] = '{0, 0, 0, 0};
  bit path_reach[PATHS] = '{0, 0, 0, 0};

  // Readout link state
  int ro_index = 0;
  int ro_valid_since = 0;
  bit ro_stalled = 0;
  logic [63:0] ro_held_data;
  bit ro_held_last;
  int previous_header_start = -100000;
  int ptx_deadline_reported = -1;

  // Output stage entry of each word: the first edge at which the word on the port waited with ro_ready low,
  // and the same for the word before it, with the edge at which that word moved
  int word_stall_from = -1;
  int previous_stall_from = -1;
  int previous_moved = -100000;

  // Header leader bit checks: against a settled configuration, inside a transfer window, left open; bits at 1
  int leader_ones = 0;
  int leader_settled = 0;
  int leader_narrowed = 0;
  int leader_open = 0;

  // Expected partner link words from the block
  typedef struct {
    bit [31:0] data;
    bit [31:0] alternate;
    bit sof;
    int deadline;
    int owner;
    int row;
    bit optional;
  } ptx_word_t;

  ptx_word_t ptx_expected[$];

  // Outcome of one event that a case states, checked at its trigger and, when accepted, in its header
  typedef struct {
    int sof_cycle;
    int trg_cycle;
    bit error;
    bit header;
    bit [7:0] flags;
    int median;
    int npatches;
    bit trg_seen;
    bit flags_seen;
    bit median_seen;
  } outcome_t;

  outcome_t outcomes[$];

  // Rises at the first case in which release 2.0's outputs differ, where the lockstep check stops comparing
  bit ended_event_cases = 0;

  // Set when a ring write in the background has ended
  bit ring_written = 0;

  // ---------------------------------------------------------------------------------------------
  // Scoreboard functions
  // ---------------------------------------------------------------------------------------------

  function automatic void add_incident(ref incident_c list[$], input int at, input bit certain, input event_c source);
    incident_c item;
    int position;
    item = new();
    item.cycle = at;
    item.certain = certain;
    item.source = source;
    position = list.size();
    while (position > 0 && list[position-1].cycle > at) position--;
    list.insert(position, item);
  endfunction

  // Check one header counter against the incidents in its window
  function automatic void check_counter(input string name, ref incident_c list[$], input int got, input int low_cycle,
                                         input int high_cycle);
    int lower;
    int upper;
    lower = 0;
    upper = 0;
    foreach (list[i]) begin
      if (list[i].certain && list[i].cycle < low_cycle - COUNTER_MARGIN) lower++;
      if (list[i].cycle <= high_cycle) upper++;
    end
    if (lower > 255) lower = 255;
    if (upper > 255) upper = 255;
    if (got < lower || got > upper)
      fail($sformatf("event %0d header %s count: expected %0d to %0d, got %0d", counter_event, name, lower, upper,
                     got));

    // Consume the counted incidents, certain ones first, oldest first
    for (int i = 0; i < got && list.size() > 0; i++) begin
      int pick;
      pick = 0;
      foreach (list[j])
        if (list[j].certain) begin
          pick = j;
          break;
        end
      list.delete(pick);
    end
  endfunction

  // Note an outcome that a case states
  function automatic void expect_outcome(int sof_cycle, int trg_cycle, bit error, bit header = 0, bit [7:0] flags = 0,
                                         int median = 0, int npatches = 0);
    outcome_t item;
    item = '{default: 0};
    item.sof_cycle = sof_cycle;
    item.trg_cycle = trg_cycle;
    item.error = error;
    item.header = header;
    item.flags = flags;
    item.median = median;
    item.npatches = npatches;
    outcomes.push_back(item);
  endfunction

  // Check the trigger edge and trg_error of an event with a stated outcome
  function automatic void check_outcome_trigger(event_c e, int at);
    foreach (outcomes[i]) begin
      if (outcomes[i].sof_cycle != e.sof_cycle) continue;
      outcomes[i].trg_seen = 1;
      if (at != outcomes[i].trg_cycle || trg_error !== outcomes[i].error)
        fail($sformatf("event %0d: trg_valid at edge %0d with trg_error %b, expected at edge %0d with trg_error %b",
                       e.local_count, at, trg_error, outcomes[i].trg_cycle, outcomes[i].error));
    end
  endfunction

  // Check the header flags, median and patch count of an event with a stated outcome
  function automatic void check_outcome_header(event_c e, int index);
    foreach (outcomes[i]) begin
      if (outcomes[i].sof_cycle != e.sof_cycle || !outcomes[i].header) continue;
      if (index == 0) begin
        outcomes[i].flags_seen = 1;
        if (ro_data[31:24] !== outcomes[i].flags)
          fail($sformatf("event %0d: header word 0 flags %h, expected %h", e.local_count, ro_data[31:24],
                         outcomes[i].flags));
      end
      if (index == 1) begin
        outcomes[i].median_seen = 1;
        if (ro_data[17:0] !== outcomes[i].median[17:0] || ro_data[25:18] !== outcomes[i].npatches[7:0])
          fail($sformatf("event %0d: header word 1 median %0d with N %0d, expected %0d with N %0d", e.local_count,
                         ro_data[17:0], ro_data[25:18], outcomes[i].median, outcomes[i].npatches));
      end
    end
  endfunction

  // Fail an outcome that the ports never showed, then forget them all
  function automatic void check_outcomes_seen();
    int headers;
    headers = 0;
    foreach (outcomes[i]) begin
      if (outcomes[i].header) headers++;
      if (!outcomes[i].trg_seen)
        fail($sformatf("no trg_valid for the event started at edge %0d", outcomes[i].sof_cycle));
      else if (outcomes[i].header && !(outcomes[i].flags_seen && outcomes[i].median_seen))
        fail($sformatf("no readout header for the event started at edge %0d", outcomes[i].sof_cycle));
    end
    $display("[%0d] outcomes: %0d events checked at their trigger, %0d of them in their header", cyc, outcomes.size(),
             headers);
    outcomes = {};
  endfunction

  // Configuration that a frame starting at edge start takes
  function automatic config_t config_at(int start, output bit ambiguous);
    config_t pending;
    pending = config_of(reset_image());
    ambiguous = 0;
    foreach (transfers[i]) begin
      if (transfers[i].dropped) continue;
      if (transfers[i].certain_cycle <= start && !transfers[i].ambiguous) pending = config_of(transfers[i].image);
      else if (start >= transfers[i].earliest && config_of(transfers[i].image) != pending) ambiguous = 1;
    end
    return pending;
  endfunction

  function automatic config_t current_config();
    bit ambiguous;
    return config_at(cyc, ambiguous);
  endfunction

  // Accepted events still to be read out; ones that may have been lost do not count
  function automatic bit readout_pending();
    if (ro_current != null) return 1;
    foreach (ro_queue[i])
      if (ro_queue[i].lost_state != 1) return 1;
    return 0;
  endfunction

  function automatic void free_slot(event_c e, int at);
    if (e.holds && !e.freed) begin
      e.freed = 1;
      e.freed_cycle = at;
      last_slot_change = at;
    end
  endfunction

  // Decide whether a frame found a slot, from what the ports showed around its start
  function automatic void allocate(event_c e);
    int held;
    int maybe;
    held = 0;
    maybe = 0;
    foreach (slot_users[i]) begin
      event_c other;
      other = slot_users[i];
      if (other == e || other.sof_cycle >= e.sof_cycle || !other.holds) continue;
      if (other.freed && other.freed_cycle < e.sof_cycle - SLOT_MARGIN) continue;
      if (other.stored == 2 || other.freed) maybe++;
      else held++;
    end
    if (8 - held - maybe > 0) e.stored = 1;
    else if (8 - held <= 0) e.stored = 0;
    else e.stored = 2;
    e.holds = e.stored != 0;
    e.alloc_done = 1;
    if (e.closed_short) begin
      e.stored = 0;
      free_slot(e, e.close_cycle);
    end
    if (e.holds) slot_users.push_back(e);
    last_slot_change = cyc;
  endfunction

  function automatic int count_held();
    int held;
    held = 0;
    foreach (slot_users[i])
      if (slot_users[i].holds && !slot_users[i].freed) held++;
    return held;
  endfunction

  // Close an open frame before its 192nd word
  function automatic void close_short(event_c e, int at);
    int shorts;
    bit complete_ahead;
    e.closed_short = 1;
    e.close_cycle = at;

    // Sums of a cut frame may stop at the cut
    foreach (ptx_expected[i])
      if (ptx_expected[i].owner == e.id && !ptx_expected[i].sof) ptx_expected[i].optional = 1;
    e.stored = 0;
    if (e.alloc_done) free_slot(e, at);
    if (partner_event == e) partner_event = null;
    open_event = null;

    // Count short events queued behind a waiting complete event. The overflow flag goes to the next event in
  // start order, the one after the short events that got no trg_valid.
    shorts = 0;
    complete_ahead = 0;
    foreach (trg_order[i]) begin
      if (trg_order[i] == e) break;
      if (!trg_order[i].closed_short) begin
        complete_ahead = 1;
        shorts = 0;
      end else shorts++;
    end
    if (complete_ahead && shorts >= 8) begin
      e.no_trg = 1;
      overflow_pending = 1;
      foreach (trg_order[i])
        if (trg_order[i] == e) begin
          trg_order.delete(i);
          break;
        end
      $display("[%0d] event %0d overflows the short queue", cyc, e.local_count);
    end
  endfunction

  // Expected block header words for a starting frame
  function automatic void expect_ptx_header(event_c e, int at);
    ptx_word_t item;
    item.data = {16'ha55a, e.tx_count[15:0]};
    item.alternate = item.data;
    item.sof = 1;
    item.deadline = at + PTX_HEADER_LIMIT;
    item.owner = e.id;
    item.row = -1;
    item.optional = 0;
    ptx_expected.push_back(item);
  endfunction

  // Expect the sum words whose subregions are complete with word k. The engine may send a half row
  // before the row's last word; the deadline runs from the row's last word.
  function automatic void expect_ptx_sums(event_c e, int k, int at);
    ptx_word_t item;
    int s;
    int row;
    int part;
    bit [31:0] low;
    bit [31:0] high;
    row = k / 12;
    part = k % 12 - 9;
    if (part < 0) return;
    for (int w = 6 * row + 2 * part; w < 6 * row + 2 * part + 2; w++) begin
      s = 2 * w;
      low = e.own.subregion(s);
      high = e.own.subregion(s + 1);
      item.data = {high[15:0], low[15:0]};
      item.alternate = item.data;
      item.sof = 0;
      item.deadline = 1 << 30;
      item.owner = e.id;
      item.row = row;
      item.optional = 0;
      ptx_expected.push_back(item);
    end
    if (part == 2)
      foreach (ptx_expected[i])
        if (ptx_expected[i].owner == e.id && ptx_expected[i].row == row) ptx_expected[i].deadline = at + PTX_ROW_LIMIT;
  endfunction

  // Pair the received partner frame with an event. A follower's header for the same frame may already show
  // the aligned count when the partner header came first, so either count is accepted there.
  function automatic void pair_partner(event_c e, int at);
    int later;
    e.paired = 1;
    e.pcount = partner_rx_count;
    e.partner = partner_rx_frame;
    partner_held = 0;
    partner_event = e.closed_short ? null : e;
    if (partner_sums == 96 && !e.closed_short) begin
      if (partner_rx_overflow) begin
        e.pcut = 1;
        e.pcut_cycle = partner_rx_last;
      end else begin
        e.pcomplete = 1;
        e.plast_cycle = partner_rx_last;
      end
    end

    // Take the partner count as a follower
    if (e.pcount != e.tx_count && !e.cfg[1]) begin
      later = 0;
      foreach (events[i])
        if (events[i].sof_cycle > e.sof_cycle) later++;
      e.pair_count = e.pcount;
      pair_next = (e.pcount + 1 + later) & 16'hffff;
      foreach (ptx_expected[i])
        if (ptx_expected[i].sof && ptx_expected[i].data[15:0] == e.tx_count[15:0])
          ptx_expected[i].alternate = {16'ha55a, e.pcount[15:0]};
    end
  endfunction

  function automatic string path_name(int path);
    case (path)
      PATH_OWN_LAST: return "own_last";
      PATH_PARTNER_LAST: return "partner_last";
      PATH_PARTNER_WAIT: return "partner_wait";
      default: return "short";
    endcase
  endfunction

  // Path that sets a decided event's latency. The partner's median sets it whenever its figure, counted from
  // the partner's last word, ends after the own path's; a partner frame cut after the own last word is decided
  // within the wait.
  function automatic int latency_path(event_c e);
    if (e.closed_short) return PATH_SHORT;
    if (e.status == STATUS_LATE) return PATH_PARTNER_WAIT;
    if (e.status == STATUS_MISSING && e.pcut && e.pcut_cycle > e.last_cycle) return PATH_PARTNER_WAIT;
    if (e.status == STATUS_ON_TIME && e.plast_cycle + LATENCY_PARTNER_LAST > e.last_cycle + LATENCY_OWN_LAST)
      return PATH_PARTNER_LAST;
    return PATH_OWN_LAST;
  endfunction

  function automatic int latency_reference(event_c e);
    if (e.closed_short) return e.last_cycle;
    if (e.status == STATUS_ON_TIME && e.plast_cycle > e.last_cycle) return e.plast_cycle;
    return e.last_cycle;
  endfunction

  // Partner status of a complete event at trigger edge at; -1 if not yet decidable. A count mismatch takes
  // precedence over lateness; the tests never make a partner frame both.
  function automatic int partner_status(event_c e, int at);
    int deadline;
    deadline = e.last_cycle + image_wait(e.cfg);
    if (e.paired && e.pcount != e.tx_count) return STATUS_MISMATCH;
    if (e.paired && e.pcomplete && e.plast_cycle <= deadline) return at > e.plast_cycle ? STATUS_ON_TIME : -1;

    // A cut partner frame, or none paired 96 cycles after the start, is known to be missing
    if (e.paired && e.pcut && e.pcut_cycle <= deadline && !e.pcomplete) return at > e.pcut_cycle ? STATUS_MISSING : -1;
    if (!e.paired && at > e.sof_cycle + 96) return STATUS_MISSING;
    if (at <= deadline) return -1;
    if (e.paired && !(e.pcut && e.pcut_cycle <= deadline)) return STATUS_LATE;
    return STATUS_MISSING;
  endfunction

  // Reset the whole core model
  function automatic void core_reset_model();
    events = {};
    trg_order = {};
    waiting = {};
    ro_queue = {};
    alloc_pending = {};
    foreach (slot_users[i]) free_slot(slot_users[i], cyc);
    slot_users = {};
    open_event = null;
    ro_current = null;
    ro_index = 0;
    ro_stalled = 0;
    local_count = 0;
    pair_next = 0;
    tower_synced = 0;
    long_pending = 0;
    overflow_pending = 0;
    partner_open = 0;
    partner_synced = 0;
    partner_event = null;
    partner_held = 0;
    ptx_expected = {};
    missing_incidents = {};
    unmatched_incidents = {};
    lost_incidents = {};
    last_triggered = null;
    previous_header_start = -100000;
    word_stall_from = -1;
    previous_stall_from = -1;
    previous_moved = -100000;
  endfunction

  function automatic void reset_release(int at);
    transfer_c transfer;
    release_cycle = at;
    transfers = {};

    // Ask the ring side for its holding register again
    transfer = new();
    transfer.image = holding_image;
    transfer.start_cycle = at;
    transfer.open_window(at + 8, at + CFG_WINDOW);
    transfers.push_back(transfer);
    note_transfer(transfer);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Memory test model
  // ---------------------------------------------------------------------------------------------

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // Read the macro models' faults, one for each macro whose name holds the text
  function automatic void read_faults();
    string suffix;
    string kind;
    string text;
    int matched;
    for (int slot = 0; slot < 4; slot++) begin
      sram_fault fault;
      suffix = slot == 0 ? "" : $sformatf("%0d", slot);
      kind = "";
      text = "";
      if (!$value$plusargs({"sram_fault", suffix, "=%s"}, kind)) continue;
      void'($value$plusargs({"sram_fault_macro", suffix, "=%s"}, text));
      matched = 0;
      for (int macro = 0; macro < MACROS; macro++) begin
        if (text == "" || !contains(macro_name(macro), text)) continue;
        fault = new();
        fault.macro = macro;
        fault.address = 0;
        fault.bit_index = 0;
        fault.value = 0;
        fault.other = -1;
        void'($value$plusargs({"sram_fault_address", suffix, "=%d"}, fault.address));
        void'($value$plusargs({"sram_fault_bit", suffix, "=%d"}, fault.bit_index));
        void'($value$plusargs({"sram_fault_value", suffix, "=%d"}, fault.value));
        void'($value$plusargs({"sram_fault_other", suffix, "=%d"}, fault.other));
        case (kind)
          "stuck0": fault.kind = FAULT_STUCK0;
          "stuck1": fault.kind = FAULT_STUCK1;
          "bitline": fault.kind = FAULT_BITLINE;
          "address": fault.kind = FAULT_ADDRESS;
          default: begin
            fail($sformatf("bench: unknown fault kind %s", kind));
            continue;
          end
        endcase
        if (fault.address < 0 || fault.address >= macro_words(macro) || fault.bit_index < 0
            || fault.bit_index >= macro_width(macro)
            || (fault.kind == FAULT_ADDRESS && (fault.other < 0 || fault.other >= macro_words(macro))))
          fail($sformatf("bench: fault %s lies outside macro %0d", fault.text(), macro));
        faults.push_back(fault);
        matched++;
        $display("[0] fault: %s", fault.text());
      end
      if (matched == 0) fail($sformatf("bench: fault macro text '%s' names no macro", text));
    end
  endfunction

  // Compare a test with the model's case
  function automatic void check_plan_against_model(march_plan plan);
    int count;
    int record;
    int listed;
    bit same;
    logic [63:0] word;
    count = $isunknown(case_memory[0]) ? 0 : int'(case_memory[0]);
    for (int index = 0; index < count; index++) begin
      record = 1 + index * 26;
      word = case_memory[record];
      if (word[63:52] != plan.select || int'(word[51:48]) != faults.size()) continue;
      same = 1;
      foreach (faults[i]) begin
        logic [63:0] fault_word;
        fault_word = case_memory[record + 2 + i];
        if (int'(fault_word[63:60]) != faults[i].kind + 1 || int'(fault_word[59:56]) != faults[i].macro
            || int'(fault_word[55:40]) != faults[i].address || int'(fault_word[39:32]) != faults[i].bit_index
            || int'(fault_word[31:24]) != faults[i].value
            || (faults[i].kind == FAULT_ADDRESS && int'(fault_word[23:0]) != faults[i].other))
          same = 0;
      end
      if (!same) continue;

      // Compare the counts and the first listed failing reads
      if (int'(word[31:0]) != plan.fails.size() || int'(case_memory[record + 1]) != plan.operations) begin
        fail($sformatf("bench: memory test of select %03h: %0d failing reads in %0d operations, the model %0d in %0d",
                       plan.select, plan.fails.size(), plan.operations, word[31:0], case_memory[record + 1]));
        return;
      end
      listed = int'(word[47:40]);
      for (int i = 0; i < listed; i++) begin
        logic [63:0] place;
        place = case_memory[record + 6 + 2 * i];
        if (int'(place[63:32]) != plan.fails[i].operation || int'(place[31:28]) != plan.fails[i].macro
            || int'(place[27:16]) != plan.fails[i].address || int'(place[15:12]) != plan.fails[i].element
            || case_memory[record + 7 + 2 * i] != plan.fails[i].bits)
          fail($sformatf("bench: failing read %0d of select %03h differs from the model", i, plan.select));
      end
      for (int skip = 0; skip < 2; skip++)
        if (plan.status_with_skip(plan.fails.size(), 1, skip)
            != {case_memory[record + 23 + 2 * skip][46:0], case_memory[record + 22 + 2 * skip]})
          fail($sformatf("bench: status of select %03h with test_skip %0d differs from the model", plan.select, skip));
      $display("[%0d] memory test: select %03h matches the model, %0d failing reads in %0d operations", cyc,
               plan.select, plan.fails.size(), plan.operations);
      return;
    end
    fail($sformatf("bench: no model case for select %03h with this run's faults (run tests/gen_cases.py)", plan.select));
  endfunction

  // Follow test_run changes
  function automatic void note_transfer(transfer_c transfer);
    if (transfer.image[TEST_RUN_BIT] == expected_test_run) return;
    if (test_transfer != null) fail("bench: a second test_run change before the first was seen on trg_busy");
    test_transfer = transfer;
    expected_test_run = transfer.image[TEST_RUN_BIT];
    if (expected_test_run && first_test_edge < 0) begin
      first_test_edge = transfer.start_cycle;
      $display("[%0d] memory test: first transfer with test_run 1 at edge %0d", cyc, first_test_edge);
    end
  endfunction

  function automatic void push_epoch(int begin_edge, march_plan plan);
    test_epoch epoch;
    if (epochs.size() > 0)
      if (epochs[epochs.size()-1].stop_edge > begin_edge) epochs[epochs.size()-1].stop_edge = begin_edge;
    epoch = new();
    epoch.begin_edge = begin_edge;
    epoch.stop_edge = 1 << 30;
    epoch.plan = plan;
    epochs.push_back(epoch);
  endfunction

  // trg_busy rose at edge at, after edge C + 1 of the transfer: the datapath is held as in a core reset and
  // the test starts at C + 1
  function automatic void hold_datapath(int at);
    march_plan plan;
    int commit;
    commit = at - 2;
    test_transfer.earliest = commit + 1;
    test_transfer.certain_cycle = commit + 1;
    hold_readout_word = ro_index;
    hold_frame_words = 0;
    if (open_event != null) hold_frame_words = open_event.nwords;
    hold_in_flight = trg_order.size();
    core_reset_model();
    datapath_held = 1;
    hold_edge = at;
    core_test_run = 1;
    plan = new();
    plan.build(image_select(test_transfer.image), image_skip(test_transfer.image), faults);
    push_epoch(commit + 1, plan);
    tests_started++;
    $display("[%0d] memory test: datapath held from edge %0d; select %03h, skip %0d, %0d operations, %0d failing reads",
             at, commit + 1, plan.select, plan.skip, plan.operations, plan.fails.size());
    check_plan_against_model(plan);
    test_transfer = null;
    last_slot_change = at;
  endfunction

  // trg_busy fell at edge at: the datapath was released at C + 1 and takes inputs from this edge
  function automatic void release_datapath(int at);
    int commit;
    commit = at - 2;
    test_transfer.earliest = commit + 1;
    test_transfer.certain_cycle = commit + 1;
    datapath_held = 0;
    release_edge = at;
    core_test_run = 0;
    if (epochs[epochs.size()-1].stop_edge > commit + 1) epochs[epochs.size()-1].stop_edge = commit + 1;
    $display("[%0d] memory test: datapath released at edge %0d, inputs taken from edge %0d", at, commit + 1, at);
    test_transfer = null;
    last_slot_change = at;
  endfunction

  // Watch trg_busy for the commit of a transfer that changes test_run
  function automatic void watch_test_transfer(int at);
    bit none;
    none = test_transfer == null;
    if (none) return;
    if (at < test_transfer.earliest) return;
    if (test_transfer.image[TEST_RUN_BIT]) begin
      if (at == test_transfer.earliest && busy_before)
        fail("bench: trg_busy already high when a test_run transfer opens");
      if (trg_busy === 1'b1 && !busy_before) hold_datapath(at);
    end else if (trg_busy === 1'b0 && datapath_held) begin
      release_datapath(at);
    end
    none = test_transfer == null;
    if (!none && at > test_transfer.certain_cycle + 4) begin
      fail($sformatf("test_run %b from the update at edge %0d: trg_busy did not %s by edge %0d",
                     test_transfer.image[TEST_RUN_BIT], test_transfer.start_cycle,
                     test_transfer.image[TEST_RUN_BIT] ? "rise" : "fall", at));
      expected_test_run = core_test_run;
      test_transfer = null;
    end
  endfunction

  // Statuses that one epoch can show anywhere from edge low to edge high. Operation k is issued at edge
  // begin + k; a failing read counts from 1 to STATUS_LAG edges after it, and a stop may lose the reads of its
  // last STATUS_LAG edges. The test ends at most 8 edges after its last operation.
  function automatic bit epoch_allows(test_epoch epoch, status_t got, int low, int high);
    march_plan plan;
    bit cleared;
    int first;
    int stop;
    int lowest;
    int highest;
    int counted;
    plan = epoch.plan;
    cleared = plan == null;
    if (cleared) return got == '0;
    first = epoch.begin_edge;
    stop = epoch.stop_edge;
    lowest = plan.fails_through((low < stop - 1 ? low : stop - 1) - STATUS_LAG - first);
    highest = plan.fails_through((high - 1 < stop - 1 ? high - 1 : stop - 1) - first);
    counted = int'(got[28:13]);
    if (got[0]) return stop >= first + plan.operations && high >= first + plan.operations
                       && got == plan.status(plan.fails.size(), 1);
    if (stop > first + plan.operations + 8 && low >= first + plan.operations + 8) return 0;
    if (counted < lowest || counted > highest) return 0;
    return got == plan.status(counted, 0);
  endfunction

  function automatic string epoch_text(test_epoch epoch);
    march_plan plan;
    bit cleared;
    plan = epoch.plan;
    cleared = plan == null;
    if (cleared) return " | cleared";
    return $sformatf(" | test from edge %0d: at the end %s", epoch.begin_edge,
                     status_text(plan.status(plan.fails.size(), 1)));
  endfunction

  // Judge a status read against every epoch in the update's window
  function automatic void check_status(status_t got, int update_edge);
    int low;
    int high;
    int last;
    bit allowed;
    string expected;
    low = update_edge - STATUS_AGE;
    high = update_edge;
    status_reads++;
    allowed = low <= ring_zero_until && got == '0;
    expected = "";
    foreach (epochs[i]) begin
      last = i + 1 < epochs.size() ? epochs[i+1].begin_edge - 1 : 1 << 30;
      if (last < low || epochs[i].begin_edge > high) continue;
      if (epoch_allows(epochs[i], got, low > epochs[i].begin_edge ? low : epochs[i].begin_edge, high < last ? high : last))
        allowed = 1;
      expected = {expected, epoch_text(epochs[i])};
    end
    $display("[%0d] ring: status loaded at edge %0d: %s", cyc, update_edge, status_text(got));
    if (!allowed) fail($sformatf("status loaded at edge %0d: %s; expected from edges %0d to %0d%s", update_edge,
                                 status_text(got), low, high, expected));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Port checks at each edge
  // ---------------------------------------------------------------------------------------------

  function automatic void check_trigger(int at);
    event_c e;
    int status;
    int latency;
    int path;
    bit [3:0] got_bits;
    got_bits = {trg_gamma_high, trg_gamma_low, trg_jet_high, trg_jet_low};
    if (!trg_valid) begin
      if (trg_event !== 0 || got_bits !== 0 || trg_error !== 0)
        fail($sformatf("trg outputs not 0 while trg_valid is 0 (event %0d bits %b error %b)", trg_event, got_bits,
                       trg_error));
      return;
    end
    trigger_count++;
    if (trg_order.size() == 0) begin
      fail($sformatf("trg_valid with no event expected (trg_event %0d)", trg_event));
      return;
    end
    e = trg_order.pop_front();

    // Check that the event could be decided by now
    if (!e.complete && !e.closed_short) begin
      fail($sformatf("event %0d: trg_valid before its frame ended", e.local_count));
      return;
    end
    if (e.complete) begin
      status = partner_status(e, at);
      if (status < 0) begin
        fail($sformatf("event %0d: trg_valid at %0d before its partner frame ended or the wait ran out (last %0d)",
                       e.local_count, at, e.last_cycle));
        status = STATUS_MISSING;
      end
      e.status = status;
      if (e.cfg_ambiguous) fail($sformatf("bench: event %0d started inside a configuration transfer", e.local_count));
    end
    e.evaluate();
    e.triggered = 1;
    e.trg_cycle = at;
    check_outcome_trigger(e, at);

    // Compare with the expected event
    if (trg_event !== e.local_count[3:0] || got_bits !== e.bits || trg_error !== e.error)
      fail($sformatf("event %0d trigger: expected event %0d bits %b error %b, got event %0d bits %b error %b",
                     e.local_count, e.local_count[3:0], e.bits, e.error, trg_event, got_bits, trg_error));
    if (e.reference_index >= 0) check_reference_trigger(e, got_bits);
    if (quiet_after >= 0 && e.sof_cycle > quiet_after && trg_error)
      fail($sformatf("event %0d: trg_error after the first whole frame past the disturbance", e.local_count));

    // Measure the latency. A short event queued behind a complete one is measured from the later of its last
    // word and the trigger ahead of it, since it cannot leave before that trigger.
    latency = at - latency_reference(e);
    if (e.closed_short && last_triggered != null)
      if (last_triggered.trg_cycle > latency_reference(e)) latency = at - last_triggered.trg_cycle;
    if (latency > max_latency) max_latency = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("event %0d: latency %0d cycles above %0d", e.local_count, latency, LATENCY_LIMIT));

    // Hold each path to its own worst case
    path = latency_path(e);
    path_count[path]++;
    if (latency > path_max[path]) path_max[path] = latency;
    if (verbose)
      $display("[%0d] event %0d: latency %0d cycles on the %s path", at, e.local_count, latency, path_name(path));
    if (latency > path_figure[path])
      fail($sformatf("event %0d: latency %0d cycles on the %s path, above its %0d", e.local_count, latency,
                     path_name(path), path_figure[path]));
    last_triggered = e;
    if (measure_from >= 0 && at >= measure_from) begin
      if (measure_first < 0) measure_first = at;
      measure_last = at;
      measure_count++;
    end

    // Wait for a decision; a ninth waiting event retires the oldest
    if (waiting.size() >= 8) begin
      event_c oldest;
      oldest = waiting.pop_front();
      add_incident(missing_incidents, at, 1, oldest);
      free_slot(oldest, at);
    end
    waiting.push_back(e);
  endfunction

  // Apply a level-1 decision. An event waits from the edge at which its trg_valid is seen; the level-1 model
  // keeps decisions at least 4 edges after that, and early ones well before it.
  function automatic void take_decision(int at, bit accept, bit [3:0] tag);
    bit reading;
    int presented;
    int queued;
    int found;
    event_c e;
    found = -1;
    foreach (waiting[i])
      if (waiting[i].local_count[3:0] == tag) begin
        found = i;
        break;
      end
    if (found < 0) begin
      add_incident(unmatched_incidents, at, 1, null);
      return;
    end
    for (int i = 0; i < found; i++) begin
      e = waiting.pop_front();
      add_incident(missing_incidents, at, 1, e);
      free_slot(e, at);
    end
    e = waiting.pop_front();
    if (!accept) begin
      free_slot(e, at);
      return;
    end
    e.accepted = 1;
    e.accept_cycle = at;

    // Lose the accept when the readout queue is full; whether the event on the link still counts is open.
    // The handle test is taken into a bit first because Verilator folds a null comparison joined to a logic
    // port by && or || to the wrong value, which dropped one record from the count during every readout.
    reading = ro_current != null;
    presented = (reading || ro_valid) ? 1 : 0;
    queued = ro_queue.size() - ((!reading && ro_valid) ? 1 : 0);
    if (queued >= 16) begin
      add_incident(lost_incidents, at, 1, e);
      free_slot(e, at);
      e.lost_state = 2;
    end else if (queued + presented >= 16) begin
      add_incident(lost_incidents, at, 0, e);
      e.lost_state = 1;
      ro_queue.push_back(e);
    end else begin
      ro_queue.push_back(e);
    end
  endfunction

  function automatic void resolve_kept(event_c e);
    foreach (lost_incidents[i])
      if (lost_incidents[i].source == e) begin
        lost_incidents.delete(i);
        break;
      end
    e.lost_state = 0;
  endfunction

  function automatic void resolve_lost(event_c e);
    foreach (lost_incidents[i])
      if (lost_incidents[i].source == e) lost_incidents[i].certain = 1;
    e.lost_state = 2;
    free_slot(e, e.accept_cycle);
  endfunction

  // The queue head may have been lost and the header shows another event
  function automatic bit head_lost_mismatch();
    if (ro_queue.size() == 0) return 0;
    if (ro_queue[0].lost_state != 1) return 0;
    return ro_queue[0].local_count[15:0] != ro_data[63:48];
  endfunction

  // Check bits 23:20 of a header word 0 that entered the output stage between edges low and high. Bit 20 is the
  // count_leader of the core's configuration at the entry edge, and a transfer that commits at an edge counts
  // only for words entering after it. The ports do not show the commit edge, so a header inside a transfer's
  // window bounds that edge, and no edge may be left that fits every header.
  function automatic void check_leader(int low, int high, bit [3:0] got);
    transfer_c live[$];
    transfer_c flip;
    int first;
    int last;
    int changes;
    bit unsure;
    bit expected;
    bit previous;
    if (got[3:1] !== 3'b000) fail($sformatf("header word 0 bits 23:21 %b, expected 000", got[3:1]));
    if (got[0] === 1'b1) leader_ones++;

    // Find the latest transfer surely in force from edge low, then the later ones that may be in force by edge high
    foreach (transfers[i])
      if (!transfers[i].dropped) live.push_back(transfers[i]);
    expected = 0;
    first = 0;
    foreach (live[i])
      if (live[i].committed || (!live[i].ambiguous && live[i].commit_high < low)) begin
        expected = live[i].image[CONFIG_LOW+1];
        first = i + 1;
      end
    last = first;
    while (last < live.size() && live[last].commit_low < high) last++;

    // Count the changes of the bit over the transfers that may have committed
    changes = 0;
    unsure = 0;
    previous = expected;
    for (int i = first; i < last; i++) begin
      if (live[i].ambiguous) unsure = 1;
      if (live[i].image[CONFIG_LOW+1] != previous) begin
        changes++;
        flip = live[i];
        previous = live[i].image[CONFIG_LOW+1];
      end
    end
    if (changes == 0) begin
      leader_settled++;
      if (got[0] !== expected)
        fail($sformatf("header word 0 bit 20 %b, expected count_leader %b of the core's configuration (entry at edges %0d to %0d)",
                       got[0], expected, low, high));
      return;
    end
    if (changes > 1 || unsure) begin
      leader_open++;
      return;
    end

    // Narrow the commit edge of the one transfer that flips the bit; every later header then sees it
    leader_narrowed++;
    if (got[0] === flip.image[CONFIG_LOW+1]) begin
      if (high - 1 < flip.commit_high) flip.commit_high = high - 1;
      foreach (live[i]) begin
        live[i].committed = 1;
        if (live[i] == flip) break;
      end
    end else if (low > flip.commit_low) begin
      flip.commit_low = low;
    end
    if (flip.commit_low > flip.commit_high)
      fail($sformatf("header word 0 bit 20 %b entering at edges %0d to %0d leaves no commit edge for the update at edge %0d",
                     got[0], low, high, flip.start_cycle));
  endfunction

  // Check one readout word
  function automatic void check_readout(int at);
    bit [63:0] expected;
    bit [63:0] mask;
    event_c e;

    // Hold under backpressure
    if (ro_stalled) begin
      if (!ro_valid || ro_data !== ro_held_data || ro_last !== ro_held_last)
        fail($sformatf("ro word not held under backpressure: expected %h last %b, got valid %b %h last %b",
                       ro_held_data, ro_held_last, ro_valid, ro_data, ro_last));
    end
    if (!ro_valid) begin
      if (ro_data !== 0 || ro_last !== 0) fail($sformatf("ro_data %h or ro_last %b while ro_valid is 0", ro_data, ro_last));
      ro_stalled = 0;
      ro_valid_since = at + 1;
      word_stall_from = -1;
      return;
    end
    ro_stalled = !ro_ready;
    ro_held_data = ro_data;
    ro_held_last = ro_last;
    if (!ro_ready) begin
      if (word_stall_from < 0) word_stall_from = at;
      return;
    end

    // Bound the edge at which a header word 0 entered the output stage. It was in the output register by the
    // edge before it showed, and it can have entered the skid register only at an edge at which the word
    // before it waited with ro_ready low.
    if (ro_index == 0)
      check_leader(previous_moved == ro_valid_since - 1 && previous_stall_from >= 0 ? previous_stall_from
                   : ro_valid_since - 1, ro_valid_since - 1, ro_data[23:20]);
    previous_moved = at;
    previous_stall_from = word_stall_from;
    word_stall_from = -1;

    // Identify the event by its header
    if (ro_index == 0) begin
      while (head_lost_mismatch()) begin
        resolve_lost(ro_queue[0]);
        void'(ro_queue.pop_front());
      end
      ro_current = null;
      if (ro_queue.size() == 0) fail($sformatf("readout header of local count %0d with no accepted event", ro_data[63:48]));
      else if (ro_queue[0].local_count[15:0] != ro_data[63:48])
        fail($sformatf("readout header: expected event %0d, got local count %0d", ro_queue[0].local_count,
                       ro_data[63:48]));
      else begin
        ro_current = ro_queue.pop_front();
        resolve_kept(ro_current);
      end
      header_count++;
      ro_header_at = at;
      if (ro_current != null) begin
        e = ro_current;
        if (e.stored == 2) e.stored = ro_data[24];
        counter_event = e.local_count;
        if (!ro_data[24]) not_stored_headers++;
        if (!ro_data[24] && require_stored) fail($sformatf("event %0d: header marked not stored", e.local_count));
        e.missing_seen = int'(ro_data[15:8]);
        e.unmatched_seen = int'(ro_data[7:0]);
        check_counter("missing decision", missing_incidents, int'(ro_data[15:8]),
                      e.accept_cycle > previous_header_start + 1 ? e.accept_cycle : previous_header_start + 1,
                      ro_valid_since);
        check_counter("unmatched decision", unmatched_incidents, int'(ro_data[7:0]),
                      e.accept_cycle > previous_header_start + 1 ? e.accept_cycle : previous_header_start + 1,
                      ro_valid_since);
        previous_header_start = ro_valid_since;
      end
    end
    e = ro_current;
    if (e != null) begin
      expected = e.readout_word(ro_index);
      mask = '1;
      // Counters are checked by window; a short event carries no configuration, so its enable flag is open.
      // Bits 23:20 are checked against the core's configuration.
      if (ro_index == 0) begin
        mask[15:0] = '0;
        mask[23:20] = '0;
        if (e.closed_short) mask[30] = 0;
      end
      if (ro_index == 1) begin
        mask[49:42] = '0;
        if (verbose)
          $display("[%0d] header of event %0d: stored %b, flags %b, missing %0d, unmatched %0d, lost %0d", at,
                   e.local_count, e.stored, e.flags, e.missing_seen, e.unmatched_seen, ro_data[49:42]);
        check_counter("lost accept", lost_incidents, int'(ro_data[49:42]),
                      e.accept_cycle, ro_valid_since);
      end
      if ((ro_data & mask) !== (expected & mask))
        fail($sformatf("event %0d readout word %0d: expected %h, got %h", e.local_count, ro_index, expected & mask,
                       ro_data & mask));
      if (e.reference_index >= 0) check_reference_word(e, ro_index);
      if (ro_index <= 1) check_outcome_header(e, ro_index);
      if (ro_last !== (ro_index == e.length() - 1))
        fail($sformatf("event %0d readout word %0d: ro_last %b", e.local_count, ro_index, ro_last));
    end
    ro_valid_since = at + 1;

    // Time the 576 frame words of a stored event
    if (e != null && ro_index == 2) ro_frame_at = at;
    if (e != null && ro_index == 577) begin
      frame_read_cycles = at - ro_frame_at + 1;
      frame_read_total += frame_read_cycles;
      if (frame_read_cycles > frame_read_max) frame_read_max = frame_read_cycles;
      if (frame_read_checked && frame_read_cycles > FRAME_READ_LIMIT)
        fail($sformatf("event %0d: 576 frame words took %0d cycles with ro_ready high, above %0d", e.local_count,
                       frame_read_cycles, FRAME_READ_LIMIT));
    end
    if (ro_last) begin
      if (e != null) begin
        free_slot(e, at);
        if (e.stored == 1) begin
          readout_cycles_total += at - ro_header_at + 1;
          readout_events++;
        end
      end
      ro_current = null;
      ro_index = 0;
    end else begin
      ro_index++;
    end
  endfunction

  function automatic void check_ptx(int at);
    while (ptx_expected.size() > 0 && ptx_expected[0].optional && ptx_valid && ptx_sof) void'(ptx_expected.pop_front());
    if (ptx_expected.size() > 0 && at > ptx_expected[0].deadline + 100 && ptx_deadline_reported != ptx_expected[0].deadline
        && !ptx_expected[0].optional) begin
      fail($sformatf("ptx word %h (sof %b) not sent by edge %0d", ptx_expected[0].data, ptx_expected[0].sof,
                     ptx_expected[0].deadline));
      ptx_deadline_reported = ptx_expected[0].deadline;
    end
    if (!ptx_valid) begin
      if (ptx_data !== 0 || ptx_sof !== 0) fail($sformatf("ptx_data %h or ptx_sof while ptx_valid is 0", ptx_data));
      return;
    end
    if (ptx_expected.size() == 0) begin
      fail($sformatf("unexpected ptx word %h sof %b", ptx_data, ptx_sof));
      return;
    end
    // Skip headers the block never sent, so one miss is reported once
    if (ptx_sof && ptx_expected[0].sof && ptx_data != ptx_expected[0].data && ptx_data != ptx_expected[0].alternate) begin
      int found;
      found = -1;
      foreach (ptx_expected[i])
        if (ptx_expected[i].sof && (ptx_expected[i].data == ptx_data || ptx_expected[i].alternate == ptx_data)) begin
          found = i;
          break;
        end
      if (found > 0) begin
        fail($sformatf("ptx headers %h to %h never sent", ptx_expected[0].data, ptx_expected[found-1].data));
        for (int i = 0; i < found; i++) void'(ptx_expected.pop_front());
      end
    end
    // Keep the expected order when a header comes where a sum word is due
    if (ptx_sof && !ptx_expected[0].sof) begin
      fail($sformatf("ptx header %h while sum word %h is due", ptx_data, ptx_expected[0].data));
      return;
    end
    if (ptx_sof !== ptx_expected[0].sof || (ptx_data !== ptx_expected[0].data && ptx_data !== ptx_expected[0].alternate))
      fail($sformatf("ptx word: expected %h sof %b, got %h sof %b", ptx_expected[0].data, ptx_expected[0].sof,
                     ptx_data, ptx_sof));
    else if (at > ptx_expected[0].deadline && !ptx_expected[0].optional)
      fail($sformatf("ptx %s %h at edge %0d, %0d cycles after its limit (%0d after %s)",
                     ptx_sof ? "header" : "sum", ptx_data, at, at - ptx_expected[0].deadline,
                     at - ptx_expected[0].deadline + (ptx_sof ? PTX_HEADER_LIMIT : PTX_ROW_LIMIT),
                     ptx_sof ? "tow_sof" : "the row"));
    void'(ptx_expected.pop_front());
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Input observation at each edge
  // ---------------------------------------------------------------------------------------------

  function automatic void take_tower(int at);
    event_c e;
    int gap;
    if (!tow_valid) return;
    if (tow_sof) begin
      if (open_event != null) close_short(open_event, at);
      e = new();
      e.id = event_id++;
      e.local_count = local_count;
      local_count = (local_count + 1) & 16'hffff;
      e.tx_count = pair_next;
      e.pair_count = pair_next;
      pair_next = (pair_next + 1) & 16'hffff;
      e.cfg = config_at(at, e.cfg_ambiguous);
      e.sof_cycle = at;
      e.last_cycle = at;
      e.nwords = 1;
      e.own.word[0] = tow_data;
      e.long_flag = long_pending;
      e.overflow_flag = overflow_pending;
      long_pending = 0;
      overflow_pending = 0;
      if (reference_base >= 0 && reference_count < reference_memory[reference_base][31:0]) begin
        e.reference_index = reference_count;
        reference_count++;
      end
      events.push_back(e);
      if (events.size() > 40) void'(events.pop_front());
      trg_order.push_back(e);
      alloc_pending.push_back(e);
      open_event = e;
      tower_synced = 1;
      expect_ptx_header(e, at);
      if (partner_held && at <= partner_hold_until) pair_partner(e, at);
      return;
    end
    if (open_event != null) begin
      e = open_event;
      gap = at - e.last_cycle - 1;
      // Keep gaps clear of the 56-cycle timeout, whose first edge the specification leaves open
      if (gap >= 50 && gap <= 62) fail($sformatf("bench: input gap of %0d cycles is too close to the timeout", gap));
      e.own.word[e.nwords] = tow_data;
      e.nwords++;
      e.last_cycle = at;
      expect_ptx_sums(e, e.nwords - 1, at);
      if (e.nwords == 192) begin
        e.complete = 1;
        open_event = null;
      end
      return;
    end
    if (tower_synced) long_pending = 1;
  endfunction

  function automatic void take_partner(int at);
    int latest;
    if (!prx_valid) return;
    if (prx_sof) begin
      if (prx_data[31:16] != 16'ha55a) begin
        partner_open = 0;
        return;
      end
      if (partner_open && partner_sums < 96 && partner_event != null) begin
        partner_event.pcut = 1;
        partner_event.pcut_cycle = at;
      end
      partner_open = 1;
      partner_synced = 1;
      partner_sums = 0;
      partner_rx_count = int'(prx_data[15:0]);
      partner_rx_overflow = at == partner_overflow_header;
      partner_rx_frame = new();
      partner_event = null;
      partner_held = 0;

      // Pair with the latest own start within 96 cycles, else hold for the next
      latest = -1;
      foreach (events[i])
        if (events[i].sof_cycle <= at && at - events[i].sof_cycle <= 96) latest = i;
      if (latest >= 0 && !events[latest].paired) pair_partner(events[latest], at);
      else begin
        partner_held = 1;
        partner_hold_until = at + 96;
      end
      return;
    end
    if (!partner_open || partner_sums >= 96) return;
    partner_rx_frame.sub[2*partner_sums] = int'(prx_data[15:0]);
    partner_rx_frame.sub[2*partner_sums+1] = int'(prx_data[31:16]);
    partner_sums++;
    if (partner_sums == 96) begin
      partner_rx_frame.compute_jets();
      partner_rx_last = at;

      // A frame that overflowed the receiver's queue counts as missing from its last word
      if (partner_event != null && partner_rx_overflow) begin
        partner_event.pcut = 1;
        partner_event.pcut_cycle = at;
      end else if (partner_event != null) begin
        partner_event.pcomplete = 1;
        partner_event.plast_cycle = at;
      end
    end
  endfunction

  // Timers: frame timeout, partner hold, slot decisions, stalled triggers
  function automatic void run_timers(int at);
    if (open_event != null)
      if (at - open_event.last_cycle >= 56) close_short(open_event, at);
    if (partner_held && at > partner_hold_until) partner_held = 0;
    while (alloc_pending.size() > 0 && at >= alloc_pending[0].sof_cycle + SLOT_MARGIN) begin
      allocate(alloc_pending[0]);
      void'(alloc_pending.pop_front());
    end
    while (slot_users.size() > 0 && slot_users[0].freed && slot_users[0].freed_cycle < at - 40)
      void'(slot_users.pop_front());
    if (trg_order.size() > 0) begin
      event_c e;
      e = trg_order[0];
      if ((e.complete || e.closed_short) && !e.triggered && at - e.last_cycle == 250)
        fail($sformatf("event %0d: no trg_valid 250 cycles after its last word", e.local_count));
    end
  endfunction

  // Check trg_busy while the slot count is settled
  function automatic void check_busy(int at);
    config_t active;
    int held;
    bit unsure;
    if (at - last_slot_change < 12 || alloc_pending.size() > 0 || last_triggered == null) return;
    unsure = 0;
    foreach (slot_users[i])
      if (slot_users[i].stored == 2 && !slot_users[i].freed) unsure = 1;
    if (unsure) return;
    foreach (transfers[i])
      if (!transfers[i].dropped && at >= transfers[i].earliest && at < transfers[i].certain_cycle) return;
    active = current_config();
    if (active[4:2] != last_triggered.cfg[4:2]) return;
    held = count_held();
    if (trg_busy !== ((8 - held) <= int'(active[4:2])))
      fail($sformatf("trg_busy %b with %0d free slots and busy level %0d", trg_busy, 8 - held, active[4:2]));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Core monitor
  // ---------------------------------------------------------------------------------------------

  always @(posedge clk) begin
    int at;
    at = cyc;
    if (!rst_n) begin
      if (!in_reset) begin
        core_reset_model();
        core_edge = 0;
        $display("[%0d] core reset", at);

        // A core reset stops a test and clears its status
        push_epoch(at, null);
        datapath_held = 0;
        core_test_run = 0;
        expected_test_run = 0;
        test_transfer = null;
      end
      in_reset = 1;
      core_edge--;

      // Judge outputs once the reset has reached them
      if (core_edge < -2 && (trg_valid !== 0 || ro_valid !== 0 || ptx_valid !== 0 || trg_busy === 1'bx))
        fail("outputs not 0 during the core reset");
    end else begin
      if (in_reset) begin
        in_reset = 0;
        core_edge = 0;
        reset_release(at);
      end else begin
        core_edge++;
      end
      if ($isunknown({trg_valid, trg_event, trg_jet_low, trg_jet_high, trg_gamma_low, trg_gamma_high, trg_error,
                      trg_busy, ro_valid, ro_last, ptx_valid, ptx_sof}))
        fail("control output unknown after the reset");
      watch_test_transfer(at);

      // While the datapath is held for the memory test
      if (datapath_held && (trg_valid !== 0 || ptx_valid !== 0 || ro_valid !== 0 || trg_busy !== 1))
        fail($sformatf("datapath held for the memory test: trg_valid %b ptx_valid %b ro_valid %b trg_busy %b, expected 0 0 0 1",
                       trg_valid, ptx_valid, ro_valid, trg_busy));
      check_trigger(at);
      check_readout(at);
      check_ptx(at);
      if (core_edge >= 2 && !datapath_held) begin
        take_tower(at);
        take_partner(at);
        if (l1_valid) take_decision(at, l1_accept, l1_event);
      end
      run_timers(at);
      if (!datapath_held) check_busy(at);
      busy_before = trg_busy === 1'b1;
    end
  end

  // Ring monitor
  always @(negedge ring_rst_n) begin
    foreach (transfers[i]) begin
      if (transfers[i].dropped || transfers[i].certain_cycle <= cyc) continue;
      if (cyc - transfers[i].start_cycle <= 2) transfers[i].dropped = 1;
      else transfers[i].ambiguous = 1;
      if (transfers[i] == test_transfer) begin
        if (transfers[i].ambiguous) fail("bench: ring reset while a test_run transfer may be open");
        test_transfer = null;
        expected_test_run = core_test_run;
      end
    end
  end

  always @(posedge ring_clk) begin
    transfer_c transfer;
    if (!ring_rst_n) begin
      ring_shift_model = '0;
      ring_known = '1;
      status_position = -1;
      ring_idle_shifts = IMAGE_BITS;
      holding_image = reset_image();
      if (ring_edge >= 0) ring_edge = -1;
      else ring_edge--;
      if (ring_edge < -2 && ring_dout !== 0) fail("ring_dout not 0 during the ring reset");
    end else begin
      ring_edge = ring_edge < 0 ? 0 : ring_edge + 1;

      // The ring side's status copy reads 0 after a ring reset until the core renews it
      if (ring_edge == 0) ring_zero_until = cyc + STATUS_AGE;

      // Compare ring_dout with the shift register, or read the status that the last update loaded
      if (ring_known[0]) begin
        if (ring_dout !== ring_shift_model[0])
          fail($sformatf("ring_dout %b, expected %b", ring_dout, ring_shift_model[0]));
      end else if (status_position >= 0) begin
        status_read[status_position] = ring_dout;
        status_position++;
        if (status_position == STATUS_BITS) begin
          check_status(status_read, status_edge);
          status_position = -1;
        end
      end
      if (ring_edge >= 2) begin
        if (ring_update) begin
          transfer = new();
          transfer.image = {ring_shift_model[IMAGE_BITS-1:STATUS_BITS], {STATUS_BITS{1'b0}}};
          transfer.start_cycle = cyc;
          transfer.open_window(cyc + 1, cyc + CFG_WINDOW);
          transfers.push_back(transfer);
          note_transfer(transfer);
          holding_image = transfer.image;

          // The status bits load the ring side's copy, which the next shift carries out
          ring_known[STATUS_BITS-1:0] = '0;
          status_position = 0;
          status_edge = cyc;
          ring_idle_shifts = 0;
        end else begin
          ring_shift_model = {ring_din, ring_shift_model[IMAGE_BITS-1:1]};
          ring_known = {1'b1, ring_known[IMAGE_BITS-1:1]};
          ring_idle_shifts = ring_din === 1'b0 ? ring_idle_shifts + 1 : 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Reference events from the model
  // ---------------------------------------------------------------------------------------------

  function automatic int reference_record(int index);
    return reference_base + 1 + index * (9 + EVENT_WORDS);
  endfunction

  function automatic void check_reference_trigger(event_c e, bit [3:0] got_bits);
    logic [63:0] expected;
    expected = reference_memory[reference_record(e.reference_index) + 8];
    if (got_bits !== expected[3:0])
      fail($sformatf("reference event %0d: model bits %b, got %b", e.reference_index, expected[3:0], got_bits));
    if (e.bits != expected[3:0] || e.median != int'(expected[31:8]) || e.npatches != int'(expected[39:32]))
      fail($sformatf("bench: reference event %0d differs from the model (median %0d against %0d)",
                     e.reference_index, e.median, expected[31:8]));
  endfunction

  function automatic void check_reference_word(event_c e, int index);
    logic [63:0] expected;
    logic [63:0] mask;
    expected = reference_memory[reference_record(e.reference_index) + 9 + index];
    mask = '1;
    if (index == 0) mask[15:0] = '0;
    if (index == 1) mask[49:42] = '0;
    if ((ro_data & mask) !== (expected & mask))
      fail($sformatf("reference event %0d word %0d: model %h, got %h", e.reference_index, index, expected, ro_data));

    // The bench takes bit 20 from the core's configuration, not from the event
    if (index == 0) mask[20] = 0;
    if ((e.readout_word(index) & mask) != (expected & mask))
      fail($sformatf("bench: reference event %0d word %0d differs from the model", e.reference_index, index));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------------------------

  function automatic string role(bit leader);
    string text;
    text = leader ? "leader" : "follower";
    return text;
  endfunction

  function automatic image_t standard_image(bit leader = 0, int wait_cycles = 70, bit [164:0] mask = '1);
    return make_image(1, leader, 2, wait_cycles, 6000, 4000, 10000, 6000, mask);
  endfunction

  // Power up both domains and write the standard configuration
  task automatic start(image_t image, bit write = 1);
    rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(6);
    #1 ring_rst_n = 1;
    wait_cycles(4);
    #2 rst_n = 1;
    wait_cycles(20);
    if (write) configure(image);
  endtask

  // Back-to-back frames from at; returns the edge after the last word
  task automatic frames(int at, int count, int first_seed, int kind, int lag, int gap = 0, int gap_mode = 0,
                        output int next_at);
    tower_plan plan;
    next_at = at;
    for (int i = 0; i < count; i++) begin
      plan = plan_frame(next_at, first_seed + i, kind, 192, gap_mode);
      plan_partner_follow(plan, lag, first_seed + 7000 + i, i % 3 == 2 ? KIND_SPARSE : KIND_CENTRAL);
      next_at = last_time(plan) + 1 + gap;
    end
  endtask

  // Workload accept pattern and readout link share
  int accept_every = 4;
  int busy_cycles = 0;
  int busy_window_cycles = 0;
  int busy_window_high = 0;
  realtime busy_window_from_ns = 0;
  realtime busy_window_to_ns = 0;

  task automatic test_workload();
    int next_at;
    int events_count;
    int counted;
    int high;
    events_count = 300;
    void'($value$plusargs("events=%d", events_count));
    void'($value$plusargs("accept_every=%d", accept_every));
    if (accept_every < 1) fail($sformatf("accept_every %0d below 1", accept_every));
    start(standard_image());
    l1_auto = 0;
    ready_mode = 0;
    frame_read_checked = 1;
    path_reach[PATH_PARTNER_LAST] = 1;
    measure_from = cyc + 10;

    // Expect every accepted frame stored only at one in four, which the readout keeps up with
    require_stored = accept_every >= 4;

    // Decide every trigger after the level-1 latency, accepting one in accept_every
    fork
      forever begin
        @(posedge clk);
        if (trg_valid) begin
          schedule_decision(cyc + l1_latency, (l1_seen % accept_every) == accept_every - 1, trg_event);
          l1_seen++;
        end
      end
    join_none

    // Count ro_valid cycles, and take the share from the first frame to the latest trigger
    counted = 0;
    high = 0;
    fork
      forever begin
        @(posedge clk);
        if (ro_valid) busy_cycles++;
        if (cyc >= measure_from) begin
          if (counted == 0) busy_window_from_ns = $realtime;
          counted++;
          if (ro_valid) high++;
          if (trg_valid) begin
            busy_window_cycles = counted;
            busy_window_high = high;
            busy_window_to_ns = $realtime;
          end
        end
      end
    join_none

    $display("[%0d] workload: %0d back-to-back central frames, one in %0d accepted", cyc, events_count, accept_every);
    for (int block = 0; block < events_count; block += 20) begin
      frames(block == 0 ? cyc + 10 : next_at, events_count - block < 20 ? events_count - block : 20, 100 + block,
             KIND_CENTRAL, 8, 0, 0, next_at);
      wait_until(next_at - 2000);
      $display("[%0d] workload: %0d frames planned, %0d triggers, %0d headers", cyc, block + 20, trigger_count,
               header_count);
    end
    drain(30000);
  endtask

  task automatic test_backpressure();
    int next_at;
    start(standard_image());
    l1_auto = 1;
    l1_policy = 3;
    ready_mode = 1;
    for (int round = 0; round < 4; round++) begin
      ready_percent = 30 + 20 * round;
      $display("[%0d] backpressure: ro_ready high %0d%% of cycles", cyc, ready_percent);
      frames(cyc + 10, 12, 300 + 20 * round, round % 2 == 0 ? KIND_CENTRAL : KIND_SPARSE, 8, 0, 0, next_at);
      wait_until(next_at);
    end
    drain(40000);
  endtask

  task automatic test_gaps();
    int next_at;
    start(standard_image());
    l1_auto = 1;
    l1_policy = 4;
    ready_mode = 0;
    next_at = cyc + 10;
    for (int i = 0; i < 24; i++) begin
      frames(next_at, 1, 500 + i, KIND_CENTRAL, rand_range(0, 20), rand_range(0, 40), 1, next_at);
      if (i % 6 == 5) $display("[%0d] gaps: %0d frames planned with input gaps", cyc, i + 1);
    end
    drain(40000);
  endtask

  task automatic test_frames();
    tower_plan plan;
    int at;
    int last;
    path_reach[PATH_SHORT] = 1;
    start(standard_image());
    l1_auto = 1;
    l1_policy = 1;
    ready_mode = 0;

    // Normal frame
    $display("[%0d] frames: normal", cyc);
    at = cyc + 10;
    plan = plan_frame(at, 600, KIND_CENTRAL);
    plan_partner_follow(plan, 8, 601, KIND_CENTRAL);
    at = last_time(plan) + 30;

    // Short frame cut by the next tow_sof
    $display("[%0d] frames: short by an early tow_sof, then complete", cyc);
    plan = plan_frame(at, 602, KIND_CENTRAL, 100);
    plan_partner_at(at + 2, at + 98, 603, KIND_CENTRAL);
    at = last_time(plan) + 1;
    plan = plan_frame(at, 604, KIND_CENTRAL);
    plan_partner_at(at + 20, at + 205, 605, KIND_CENTRAL);
    at = last_time(plan) + 40;

    // Frame cut at word 150 and followed by idle cycles
    $display("[%0d] frames: cut at word 150, timeout", cyc);
    plan = plan_frame(at, 606, KIND_SPARSE, 150);
    plan_partner_at(at + 10, at + 205, 607, KIND_CENTRAL);
    at = last_time(plan) + 400;

    // Long frame, then a normal one that carries the error
    $display("[%0d] frames: long frame of 200 words", cyc);
    plan = plan_frame(at, 608, KIND_CENTRAL, 200);
    plan_partner_follow(plan, 8, 609, KIND_CENTRAL);
    at = last_time(plan) + 20;
    plan = plan_frame(at, 610, KIND_CENTRAL);
    plan_partner_follow(plan, 8, 611, KIND_CENTRAL);
    at = last_time(plan) + 30;

    // Misaligned: a spurious tow_sof at word 100
    $display("[%0d] frames: spurious tow_sof at word 100", cyc);
    plan = plan_frame(at, 612, KIND_CENTRAL, 192, 0, 100);
    plan_partner_at(at + 10, at + 205, 613, KIND_CENTRAL);
    at = last_time(plan) + 1;
    plan = plan_frame(at, 614, KIND_CENTRAL);
    plan_partner_at(at + 20, at + 205, 615, KIND_CENTRAL);
    at = last_time(plan) + 40;
    wait_until(at);
    drain();

    // Short queue: ten cut frames while a complete one waits for its partner
    $display("[%0d] frames: ten early tow_sof while an event waits for its partner", cyc);
    at = cyc + 10;
    plan = plan_frame(at, 616, KIND_CENTRAL);
    last = last_time(plan);
    plan_partner_at(at + 10, last + 60, 617, KIND_CENTRAL);
    for (int i = 0; i < 10; i++) void'(plan_frame(last + 1 + i, 620 + i, KIND_CENTRAL, 1));
    plan = plan_frame(last + 11, 631, KIND_CENTRAL);
    plan_partner_at(last + 70, last_time(plan) + 10, 632, KIND_CENTRAL);
    wait_until(last_time(plan) + 10);
    drain();

    // Twelve short frames in a row, each cut by the next tow_sof, then a complete one
    $display("[%0d] frames: twelve frames of 1 to 12 words, each cut by the next tow_sof", cyc);
    at = cyc + 10;
    for (int i = 0; i < 12; i++) begin
      plan = plan_frame(at, 650 + i, KIND_CENTRAL, i + 1);
      at = last_time(plan) + 1;
    end
    plan = plan_frame(at, 662, KIND_CENTRAL);
    plan_partner_follow(plan, 8, 663, KIND_CENTRAL);
    wait_until(last_time(plan) + 10);
    drain();

    // Every tower at 4095 on both sides
    $display("[%0d] frames: every tower at 4095", cyc);
    at = cyc + 10;
    plan = plan_frame(at, 640, KIND_FULL);
    plan_partner_follow(plan, 8, 641, KIND_FULL);
    wait_until(last_time(plan));
    drain();

    // Candidate SRAM test, stray words at the release
    memory_test_alone(12'h800, 0, RELEASE_STRAY, 2400);
  endtask

  // Partner cases at one wait setting
  task automatic partner_cases(int wait_value, bit leader);
    tower_plan plan;
    int at;
    int last;
    configure(standard_image(leader, wait_value));
    partner_follower = leader;
    $display("[%0d] partner: wait %0d, block is %s", cyc, wait_value, role(leader));
    at = cyc + 10;

    // On time, then missing
    plan = plan_frame(at, 700, KIND_CENTRAL);
    plan_partner_follow(plan, 8, 701, KIND_CENTRAL);
    at = last_time(plan) + 100;
    plan = plan_frame(at, 702, KIND_CENTRAL);
    plan_partner_silent(at + 10);
    at = last_time(plan) + 100;

    // Last sum word exactly W and W + 1 cycles after the own last word
    for (int extra = 0; extra < 2; extra++) begin
      plan = plan_frame(at, 703 + extra, KIND_CENTRAL);
      last = last_time(plan);
      plan_partner_at(at + 10, last + 70 + extra, 705 + extra, KIND_CENTRAL);
      at = last + 150;
    end

    // Silent partner twice
    for (int i = 0; i < 2; i++) begin
      plan = plan_frame(at, 707 + i, KIND_SPARSE);
      plan_partner_silent(at + 10);
      at = last_time(plan) + 100;
    end

    // Partner frame cut short by the next header before the wait runs out
    plan = plan_frame(at, 709, KIND_CENTRAL);
    last = last_time(plan);
    plan_partner_at(at + 10, at + 150, 710, KIND_CENTRAL, 60);
    plan = plan_frame(last + 100, 711, KIND_CENTRAL);
    plan_partner_at(last + 20, last_time(plan) + 10, 712, KIND_CENTRAL);
    at = last_time(plan) + 100;

    // Mismatch: the partner count jumps
    wait_until(at - 50);
    partner_count = (partner_count + 3) & 16'hffff;
    for (int i = 0; i < 3; i++) begin
      plan = plan_frame(at, 713 + i, KIND_CENTRAL);
      plan_partner_follow(plan, 8, 716 + i, KIND_CENTRAL);
      at = last_time(plan) + 100;
    end
    wait_until(at);
    drain();
  endtask

  // Two partner frames at the full link rate, the second header gap cycles after the first frame's last sum
  task automatic partner_burst(int gap);
    tower_plan plan;
    int at;
    int last;
    at = cyc + 10;
    plan = plan_frame(at, 720 + gap, KIND_CENTRAL);
    last = last_time(plan);
    plan_partner_at(at + 90, at + 186, 740 + gap, KIND_CENTRAL);
    plan = plan_frame(last + 1, 760 + gap, KIND_CENTRAL);
    plan_partner_at(at + 186 + gap, at + 282 + gap, 780 + gap, KIND_CENTRAL);
    wait_until(last_time(plan) + 100);
  endtask

  // Three partner frames at the full link rate with no idle link cycle, the third ending offset cycles after
  // the tow_sof of its own frame, which pairs with its held header. The second frame's words wait behind the
  // first frame's search, and the third's behind the second's, until the queue overflows: the third event
  // counts its partner frame as missing, and the paced frames after it pair normally.
  task automatic partner_flood(int offset);
    tower_plan plan;
    int at;
    int header_at;
    at = cyc + 10;
    header_at = at + 94 + offset;
    $display("[%0d] partner: three partner frames at the link rate, the third overflowing, %0d after its tow_sof",
             cyc, offset);
    for (int i = 0; i < 3; i++) begin
      plan = plan_frame(at + 192 * i, 1600 + 10 * offset + i, KIND_CENTRAL);
      plan_partner_at(header_at, header_at + 96, 1650 + 10 * offset + i, KIND_CENTRAL);
      if (i == 2) partner_plans[partner_plans.size()-1].overflow = 1;
      header_at += 97;
    end
    for (int i = 0; i < 2; i++) begin
      plan = plan_frame(last_time(plan) + 1, 1603 + 10 * offset + i, KIND_CENTRAL);
      plan_partner_follow(plan, 8, 1653 + 10 * offset + i, KIND_CENTRAL);
    end
    wait_until(last_time(plan) + 100);
  endtask

  task automatic test_partner();
    start(standard_image(), 0);
    l1_auto = 1;
    l1_policy = 4;
    ready_mode = 0;
    path_reach[PATH_OWN_LAST] = 1;
    path_reach[PATH_PARTNER_LAST] = 1;
    path_reach[PATH_PARTNER_WAIT] = 1;
    partner_cases(70, 0);
    partner_cases(127, 0);
    partner_cases(127, 1);

    // Partner frames back to back while the median search of the first runs
    configure(standard_image(0));
    partner_follower = 0;
    l1_policy = 1;
    for (int gap = 1; gap <= 25; gap += 3) begin
      $display("[%0d] partner: two partner frames at the link rate, %0d cycles apart", cyc, gap);
      partner_burst(gap);
    end
    drain();

    // Drain before each flood, so that every accepted event of it is read out
    for (int offset = 0; offset < 2; offset++) begin
      partner_flood(offset);
      drain();
    end
  endtask

  task automatic test_slots();
    int next_at;
    start(standard_image());
    l1_auto = 1;
    l1_policy = 1;
    ready_mode = 2;
    $display("[%0d] slots: 26 frames accepted with ro_ready low", cyc);
    frames(cyc + 10, 26, 800, KIND_SPARSE, 8, 0, 0, next_at);
    wait_until(next_at + 600);
    $display("[%0d] slots: trg_busy %b, %0d slots held; ro_ready high", cyc, trg_busy, count_held());
    if (!trg_busy) fail("trg_busy low with every slot held");
    ready_mode = 0;
    drain(40000);
    $display("[%0d] slots: %0d headers, %0d not stored", cyc, header_count, not_stored_headers);
    if (not_stored_headers == 0) fail("no header marked not stored");
    frames(cyc + 10, 6, 830, KIND_CENTRAL, 8, 0, 0, next_at);
    wait_until(next_at);
    drain(20000);

    // Jet SRAM test, accesses at the first edge after it
    memory_test_alone(12'h400, 0, RELEASE_FIRST_EDGE, 2500);
  endtask

  task automatic test_level1();
    tower_plan plan;
    int next_at;
    int edge0;
    int at;
    start(standard_image());
    l1_auto = 1;
    l1_policy = 4;
    ready_mode = 0;

    // Decisions at 400 cycles, one missing
    $display("[%0d] level1: decisions at 400 cycles, one skipped", cyc);
    l1_skip_from = 3;
    l1_skip_count = 1;
    frames(cyc + 10, 6, 900, KIND_CENTRAL, 8, 0, 0, next_at);

    // Extra and early decisions
    schedule_decision(next_at - 400, 1, 4'd13);
    schedule_decision(next_at - 150, 1, 4'd6);
    $display("[%0d] level1: extra decision for tag 13, early accept of tag 6", cyc);

    // Core reset at word 100, with a frame at edge 2
    plan = plan_frame(next_at, 906, KIND_CENTRAL);
    plan_partner_follow(plan, 8, 907, KIND_CENTRAL);
    at = plan.time_of[100];
    plan = plan_frame(at + 94, 908, KIND_CENTRAL);
    plan_partner_follow(plan, 8, 909, KIND_CENTRAL);
    core_reset(at, 91, edge0);
    $display("[%0d] level1: core reset at word 100; edge 2 is %0d, frame at %0d", cyc, edge0 + 2, at + 94);
    if (edge0 + 2 != at + 94) fail("bench: edge 2 missed the planned frame");
    frames(last_time(plan) + 1, 5, 910, KIND_CENTRAL, 8, 0, 0, next_at);
    wait_until(next_at);

    // Nine events without decisions
    $display("[%0d] level1: ten events with no decision", cyc);
    l1_auto = 0;
    frames(cyc + 10, 10, 920, KIND_SPARSE, 8, 0, 0, next_at);
    wait_until(next_at + 100);
    l1_auto = 1;
    l1_policy = 1;

    // Count realignment, then accept: the header shows the local count
    $display("[%0d] level1: partner count jumps; accepts after the realignment", cyc);
    partner_count = (partner_count + 9) & 16'hffff;
    frames(cyc + 10, 4, 940, KIND_CENTRAL, 8, 0, 0, next_at);
    wait_until(next_at);
    drain(30000);

    // Candidate SRAM test in mid-traffic
    memory_test_in_traffic(12'h800, 3, 2600);
  endtask

  // Print the commit edges of the latest transfer that the headers left open
  function automatic void report_commit_window(string name);
    transfer_c latest;
    if (transfers.size() == 0) return;
    latest = transfers[transfers.size()-1];
    $display("[%0d] %s: headers place the commit of the update at edge %0d between edges %0d and %0d", cyc, name,
             latest.start_cycle, latest.commit_low, latest.commit_high);
  endfunction

  // Short frames, each cut by the next tow_sof and accepted within a few cycles, so that a header enters the
  // output stage every few edges. The partner chip counts them without sending frames.
  task automatic short_burst(int at, int count, int words, int first_seed);
    for (int i = 0; i < count; i++) void'(plan_frame(at + words * i, first_seed + i, KIND_SPARSE, words));
    plan_partner_silent(at, count);
  endtask

  // Flip count_leader while headers stream out, then while a header waits on the port with ro_ready low
  task automatic leader_flips();
    int at;
    int saved_latency;
    saved_latency = l1_latency;
    l1_latency = 12;
    l1_policy = 1;

    // Commit window inside a stream of headers, one every four edges
    $display("[%0d] ring: count_leader 1 to 0 while 64 short events read out", cyc);
    at = cyc + shift_edges();
    short_burst(at, 64, 4, 1250);
    ring_write_near(make_image(1, 0, 2, 70, 5500, 3500, 9000, 5000, '1), at + 60);
    partner_follower = 0;
    wait_until(at + 400);
    drain();
    report_commit_window("ring");

    // The same with ro_ready high 60% of the time, so that headers also enter the skid register
    $display("[%0d] ring: count_leader 0 to 1 while 48 short events read out under backpressure", cyc);
    ready_mode = 1;
    ready_percent = 60;
    at = cyc + shift_edges();
    short_burst(at, 48, 6, 1320);
    ring_write_near(make_image(1, 1, 2, 70, 5500, 3500, 9000, 5000, '1), at + 60);
    partner_follower = 1;
    wait_until(at + 400);
    drain();
    report_commit_window("ring");

    // A header held on the port across the commit keeps the old bit; those after it take the new one
    $display("[%0d] ring: count_leader 1 to 0 while a header waits with ro_ready low", cyc);
    ready_mode = 2;
    at = cyc + shift_edges();
    short_burst(at, 3, 4, 1370);
    ring_write_near(make_image(1, 0, 2, 70, 5500, 3500, 9000, 5000, '1), at + 200);
    partner_follower = 0;
    wait_cycles(CFG_WINDOW + 20);
    ready_mode = 0;
    drain();
    l1_latency = saved_latency;
    l1_policy = 0;
  endtask

  task automatic test_ring();
    tower_plan plan;
    int at;
    int last;
    image_t base;
    start(standard_image());
    l1_auto = 1;
    l1_policy = 0;
    ready_mode = 0;

    // Shift each image while frames run, then update right after the start of the frame ahead
    // Shift each image during the frames of the offset before
    $display("[%0d] ring: next frame at offsets 0 to 70 after the last word, update within the frame ahead", cyc);
    last = cyc;
    for (int offset = 0; offset <= 70; offset++) begin
      bit [164:0] mask;
      int start_at;
      for (int p = 0; p < 165; p++) mask[p] = (rand_next() % 4) < (offset % 2 ? 1 : 2);
      frames(last + 10, 6, 1000 + 10 * offset, KIND_CENTRAL, 8, 0, 0, at);
      start_at = at > cyc + shift_edges() ? at : cyc + shift_edges();
      plan = plan_frame(start_at, 1007 + 10 * offset, KIND_CENTRAL);
      last = last_time(plan);
      plan_partner_follow(plan, 8, 1008 + 10 * offset, KIND_CENTRAL);
      plan = plan_frame(last + 1 + offset, 1009 + 10 * offset, offset % 2 ? KIND_SPARSE : KIND_CENTRAL);
      if (offset == 70) plan_partner_at(last + 1 + offset - 38, last_time(plan) - 42, 1100 + offset, KIND_CENTRAL);
      else plan_partner_follow(plan, 8, 1100 + offset, KIND_CENTRAL);
      if (offset % 2) ring_write_near(make_image(1, 0, 2, 70, 7000, 4500, 12000, 7000, mask), start_at + 16);
      else ring_write_near(make_image(1, 0, 2, 70, 5500, 3500, 9000, 5000, mask), start_at + 16);
      if (offset % 10 == 0) $display("[%0d] ring: offset %0d", cyc, offset);
      last = last_time(plan);
    end
    wait_until(last);
    drain();

    // Early tow_sof while a complete event waits: A on one image, short B and C on the next. B hands its
    // configuration entry to C, so A takes the other entry in the second round. The partner chip first counts B,
    // which it never sent, so that the counts of the second round match.
    for (int round = 0; round < 2; round++) begin
      $display("[%0d] ring: early tow_sof while an event waits for its partner, round %0d", cyc, round);
      if (round == 1) plan_partner_silent(cyc + 10);
      base = standard_image(1);
      base[CONFIG_LOW+:14] = '1;
      configure(base);
      at = cyc + shift_edges();
      plan = plan_frame(at, 1200, KIND_CENTRAL);
      last = last_time(plan);
      plan_partner_at(at + 10, last + 60, 1201, KIND_CENTRAL);
      void'(plan_frame(last + 1, 1202, KIND_CENTRAL, 20));
      plan = plan_frame(last + 21, 1203, KIND_CENTRAL);
      plan_partner_at(last + 40, last_time(plan) + 10, 1204, KIND_CENTRAL);
      base = standard_image(1, 60, {165{2'b01}});
      ring_write_near(base, at + 16);
      at = last_time(plan) + 1;
      plan = plan_frame(at, 1205, KIND_CENTRAL);
      plan_partner_follow(plan, 8, 1206, KIND_CENTRAL);
      wait_until(last_time(plan));
      drain();
    end
    leader_flips();
  endtask

  task automatic test_resets();
    tower_plan plan;
    int next_at;
    int at;
    int edge0;
    image_t image;
    start(standard_image());
    l1_auto = 1;
    l1_policy = 4;
    ready_mode = 0;

    // Core reset alone, mid-frame with readout running
    $display("[%0d] resets: core reset in mid-traffic, accesses at edge 2", cyc);
    frames(cyc + 10, 5, 1300, KIND_CENTRAL, 8, 0, 0, next_at);
    plan = plan_frame(next_at, 1305, KIND_CENTRAL, 99);
    plan_partner_at(next_at + 10, next_at + 205, 1306, KIND_CENTRAL, 40);
    at = plan.time_of[60];
    plan = plan_frame(at + 40, 1307, KIND_CENTRAL);
    plan_partner_at(at + 40, at + 240, 1308, KIND_CENTRAL);
    schedule_decision(at + 40, 1, 4'd0);
    core_reset(at, 37, edge0);
    if (edge0 + 2 != at + 40) fail("bench: edge 2 missed the planned accesses");
    frames(last_time(plan) + 1, 4, 1310, KIND_CENTRAL, 8, 0, 0, next_at);
    wait_until(next_at);
    drain();

    // Ring reset alone, mid-shift, then a shift from edge 2
    $display("[%0d] resets: ring reset in mid-shift, shift from edge 2", cyc);
    image = standard_image(0, 50, {165{2'b10}});
    frames(cyc + 10, 10, 1320, KIND_CENTRAL, 8, 0, 0, next_at);
    ring_shift(standard_image(0, 20, '0), 100);
    #10 ring_rst_n = 0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #10 ring_rst_n = 1;
    @(negedge ring_clk);
    ring_din = 1;
    @(negedge ring_clk);
    ring_din = 1;
    ring_shift(image);
    ring_pulse();
    wait_until(next_at);
    wait_cycles(CFG_WINDOW + 10);
    frames(cyc + 10, 3, 1330, KIND_CENTRAL, 8, 0, 0, next_at);
    wait_until(next_at);
    drain();

    // Ring reset between an update and the core's copy
    $display("[%0d] resets: ring reset right after ring_update", cyc);
    ring_shift(standard_image(0, 30, '1));
    @(negedge ring_clk);
    ring_update = 1;
    @(posedge ring_clk);
    #4 ring_rst_n = 0;
    @(negedge ring_clk);
    ring_update = 0;
    @(posedge ring_clk);
    #10 ring_rst_n = 1;
    wait_cycles(CFG_WINDOW + 10);
    frames(cyc + 10, 3, 1340, KIND_CENTRAL, 8, 0, 0, next_at);
    wait_until(next_at);
    drain();

    // Update one to four ring clocks after a core reset opens a request
    configure(standard_image(1));
    partner_follower = 1;
    for (int delay = 1; delay <= 4; delay++) begin
      $display("[%0d] resets: ring_update %0d ring clocks after a core reset", cyc, delay);
      wait_ring_clear();
      ring_shift(rand_next(), 1);
      core_reset(cyc + 5, 3, edge0);
      repeat (delay) @(posedge ring_clk);
      ring_pulse();
      wait_cycles(2 * CFG_WINDOW);
      frames(cyc + 10, 2, 1350 + 4 * delay, KIND_CENTRAL, 8, 0, 0, next_at);
      wait_until(next_at);
      drain();
    end

    // Core reset while the ring side stays in reset, so no transfer can arrive and the reset busy level holds.
    // The block was the leader before it, and the reset configuration makes it the follower.
    configure(standard_image(1));
    $display("[%0d] resets: core reset of the leader with the ring held in reset, seven frames without decisions",
             cyc);
    partner_follower = 0;
    #10 ring_rst_n = 0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    core_reset(cyc + 5, 3, edge0);
    l1_auto = 0;
    at = cyc + 10;
    frames(at, 7, 1370, KIND_SPARSE, 8, 0, 0, next_at);

    // Check trg_busy in the middle of each frame: free slots 8 - k after k starts, busy at 2 or fewer
    for (int k = 1; k <= 7; k++) begin
      wait_until(at + 192 * (k - 1) + 100);
      $display("[%0d] resets: %0d slots held, trg_busy %b", cyc, count_held(), trg_busy);
      if (trg_busy !== (8 - k <= 2))
        fail($sformatf("trg_busy %b with %0d free slots before any transfer (reset busy level 2)", trg_busy, 8 - k));
    end

    // Accept the seven while the ring is still in reset; their headers carry the reset count_leader
    $display("[%0d] resets: seven accepts before any transfer", cyc);
    for (int k = 0; k < 7; k++) schedule_decision(cyc + 10 + k, 1, 4'(k));
    wait_until(next_at + 100);
    @(negedge ring_clk);
    ring_rst_n = 1;
    l1_auto = 1;
    configure(standard_image());
    frames(cyc + 10, 3, 1380, KIND_CENTRAL, 8, 0, 0, next_at);
    wait_until(next_at);
    drain();

    // Skip walk with resets during tests
    memory_test_walk(2700);
  endtask

  task automatic test_pairing();
    tower_plan plan;
    int next_at;
    int at;
    int edge0;
    start(standard_image(), 0);
    l1_auto = 1;
    l1_policy = 4;
    ready_mode = 0;
    for (int leader = 0; leader < 2; leader++) begin
      configure(standard_image(leader));
      partner_follower = leader;

      // Core reset of the block at word 100
      $display("[%0d] pairing: block %s, its core reset at word 100", cyc, role(leader));
      frames(cyc + 10, 3, 1400, KIND_CENTRAL, 8, 0, 0, next_at);
      plan = plan_frame(next_at, 1403, KIND_CENTRAL);
      plan_partner_follow(plan, 8, 1404, KIND_CENTRAL);
      at = plan.time_of[100];
      core_reset(at, 2, edge0);
      wait_until(last_time(plan) + CFG_WINDOW);
      frames(cyc + 10, 4, 1405, KIND_CENTRAL, 8, 0, 0, next_at);
      quiet_after = cyc + 10;
      wait_until(next_at);
      drain();
      quiet_after = -1;

      // Core reset of the partner at word 100
      $display("[%0d] pairing: partner core reset at word 100", cyc);
      frames(cyc + 10, 2, 1410, KIND_CENTRAL, 8, 0, 0, next_at);
      plan = plan_frame(next_at, 1412, KIND_CENTRAL);
      plan_partner_follow(plan, 8, 1413, KIND_CENTRAL, 50);
      wait_until(plan.time_of[100]);
      partner_count = 0;
      frames(last_time(plan) + 1, 4, 1414, KIND_CENTRAL, 8, 0, 0, next_at);
      quiet_after = last_time(plan) + 1;
      wait_until(next_at);
      drain();
      quiet_after = -1;

      // Spurious tow_sof at word 100
      $display("[%0d] pairing: spurious tow_sof at word 100", cyc);
      at = cyc + 10;
      plan = plan_frame(at, 1420, KIND_CENTRAL, 192, 0, 100);
      plan_partner_at(at + 10, at + 205, 1421, KIND_CENTRAL);
      frames(last_time(plan) + 1, 4, 1422, KIND_CENTRAL, 8, 0, 0, next_at);
      quiet_after = last_time(plan) + 1;
      wait_until(next_at);
      drain();
      quiet_after = -1;
    end

    // Follower 40 cycles behind the leader, both ways
    $display("[%0d] pairing: partner leads by 40 cycles, block follower", cyc);
    configure(standard_image(0));
    partner_follower = 0;
    quiet_after = cyc;
    at = cyc + 60;
    for (int i = 0; i < 4; i++) begin
      plan = plan_frame(at, 1430 + i, KIND_CENTRAL);
      plan_partner_at(at - 38, last_time(plan) - 42, 1440 + i, KIND_CENTRAL);
      at = last_time(plan) + 1;
    end
    wait_until(at);
    drain();
    $display("[%0d] pairing: partner lags by 40 cycles, block leader", cyc);
    configure(standard_image(1));
    partner_follower = 1;
    quiet_after = cyc;
    frames(cyc + 10, 4, 1450, KIND_CENTRAL, 40, 10, 0, next_at);
    wait_until(next_at);
    drain();
    quiet_after = -1;

    // Keep last: release 2.0 fails these, and the lockstep comparison with it ends at their start
    partner_frames_after_their_event();
  endtask

  // Partner frames that outlive their own event. Only the events whose headers are checked are accepted.
  task automatic partner_frames_after_their_event();
    tower_plan plan;
    frame_data partner;
    int base;
    int count;
    int last;
    int median;
    int npatches;
    int edge0;

    // Follower at wait 70
    ended_event_cases = 1'b1;
    l1_policy = 5;
    partner_follower = 0;
    ring_write(standard_image(0, 70));
    wait_cycles(CFG_WINDOW + 10);

    // Partner reset after 20 sums of event n, no partner frames for n + 1 to n + 3, then n + 4's on time
    $display("[%0d] pairing: partner reset after 20 sums of a frame, three frames without one, then one on time", cyc);
    base = cyc + 10;
    count = pair_next;
    for (int i = 0; i < 5; i++) begin
      plan = plan_frame(base + 192 * i, 1460 + i, KIND_CENTRAL);
      if (i == 0) plan_partner_follow(plan, 6, 1470, KIND_CENTRAL, 20, count);
      if (i == 4) plan_partner_follow(plan, 6, 1474, KIND_CENTRAL, 96, count + 4);
    end
    partner = partner_frame(1474, KIND_CENTRAL);
    partner.compute_jets();
    pileup_median(partner, '1, median, npatches);
    l1_accept_list = {l1_seen + 4};

    // Expect n late 79 cycles after its last word, and n + 4 on time 48 cycles after its partner's last sum at 972
    expect_outcome(base, base + 270, 1);
    expect_outcome(base + 768, base + 1020, 0, 1, 8'h41, median, 165);

    // Write wait 20 for the next case once the last frame has started
    ring_written = 0;
    fork
      begin
        wait_until(base + 800);
        ring_write(standard_image(0, 20));
        ring_written = 1;
      end
    join_none
    wait_until(base + 960);
    drain();
    check_outcomes_seen();
    wait (ring_written);
    wait_cycles(CFG_WINDOW + 10);

    // Core reset, then a one-word event closed by the timeout
    $display("[%0d] pairing: core reset, a late partner frame that ends after three one-word frames, then another", cyc);
    core_reset(cyc + 10, 3, edge0);
    wait_until(edge0 + CFG_WINDOW + 10);
    base = cyc + 10;
    count = pair_next;
    void'(plan_frame(base, 1480, KIND_CENTRAL, 1));

    // Event A, late by 30 cycles, three one-word frames, and event B, also late
    base += 80;
    plan = plan_frame(base, 1481, KIND_CENTRAL);
    last = last_time(plan);
    plan_partner_at(base + 40, last + 50, 1482, KIND_CENTRAL, 96, count + 1);
    for (int i = 0; i < 3; i++) void'(plan_frame(last + 24 + 3 * i, 1483 + i, KIND_CENTRAL, 1));
    plan = plan_frame(last + 33, 1486, KIND_CENTRAL);
    plan_partner_at(last + 54, last_time(plan) + 30, 1487, KIND_CENTRAL, 96, count + 5);
    l1_accept_list = {l1_seen + 5};

    // Expect A and B late, each 29 cycles after its last word with wait 20
    expect_outcome(base, last + 29, 1);
    expect_outcome(last + 33, last_time(plan) + 29, 1, 1, 8'h51, 0, 0);
    wait_until(last_time(plan) + 30);
    drain();
    check_outcomes_seen();
  endtask

  task automatic test_powerup();
    int next_at;
    int at;
    start(make_image(1, 0, 3, 60, 3000, 2000, 8000, 4000, {55{3'b011}}), 1);
    l1_auto = 1;
    l1_policy = 1;
    ready_mode = 0;
    $display("[%0d] powerup: configured through the ring with no frames; frames now", cyc);
    frames(cyc + 10, 3, 1500, KIND_CENTRAL, 8, 0, 0, next_at);
    wait_until(next_at);

    // Two updates 20 us apart, each shortly after a frame start
    $display("[%0d] powerup: two updates 20 us apart", cyc);
    at = cyc + shift_edges();
    frames(at, 16, 1510, KIND_CENTRAL, 8, 0, 0, next_at);
    ring_write_near(make_image(1, 0, 1, 70, 5000, 3500, 12000, 7000, '1), at + 16);
    ring_write_near(make_image(1, 0, 4, 40, 7000, 2500, 9000, 3000, {165{1'b1}} >> 80), at + 13 * 192 + 16);
    wait_until(next_at);
    drain();
  endtask

  task automatic test_reference();
    tower_plan plan;
    image_t image;
    int record;
    int count;
    partner_chip_reset();
    start(standard_image(), 0);
    l1_auto = 1;
    l1_policy = 1;
    ready_mode = 0;
    reference_base = 0;

    // Fail when the reference events were not read
    if ($isunknown(reference_memory[0]) || reference_memory[0] == 0) begin
      fail("no reference events read from tests/cases/reference_events.hex");
      finish_run();
    end
    count = int'(reference_memory[0]);
    for (int i = 0; i < count; i++) begin
      record = reference_record(i);
      image = test_image({reference_memory[record + 7][48:0], reference_memory[record + 6],
                          reference_memory[record + 5], reference_memory[record + 4]}, 0, 0, '1);
      $display("[%0d] reference: event %0d, mask of %0d patches", cyc, i, $countones(image[IMAGE_BITS-1:CONFIG_LOW+76]));
      configure(image);
      plan = plan_frame(cyc + 10, int'(reference_memory[record]), int'(reference_memory[record + 1]));
      plan_partner_follow(plan, 8, int'(reference_memory[record + 2]), int'(reference_memory[record + 3]));
      wait_until(last_time(plan) + 100);
    end
    drain();
    if (reference_count != count) fail("reference events not all sent");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Memory test cases
  // ---------------------------------------------------------------------------------------------

  // Accesses at the release of the datapath: a tow_sof, a partner header and a decision at the first edge after
  // it; tower words without tow_sof across it, then a frame; or a partner header and a decision at the first
  // edge, with the frame's tow_sof 20 edges later
  localparam int RELEASE_FIRST_EDGE = 0;
  localparam int RELEASE_STRAY = 1;
  localparam int RELEASE_HEADER = 2;

  int stray_end = 0;

  // Wait for test_run on trg_busy
  task automatic wait_test_run(bit run, int limit);
    int deadline;
    bit waiting_transfer;
    deadline = cyc + limit;
    waiting_transfer = test_transfer != null;
    while ((core_test_run != run || waiting_transfer) && cyc < deadline) begin
      @(posedge clk);
      waiting_transfer = test_transfer != null;
    end
    if (core_test_run != run) fail($sformatf("memory: test_run %b not in force after %0d edges", run, limit));
    @(posedge clk);
  endtask

  function automatic int test_start();
    return epochs[epochs.size()-1].begin_edge;
  endfunction

  // Edge by which the latest test has ended
  function automatic int test_end();
    test_epoch epoch;
    bit cleared;
    epoch = epochs[epochs.size()-1];
    cleared = epoch.plan == null;
    if (cleared) return cyc;
    return epoch.begin_edge + epoch.plan.operations + 8;
  endfunction

  task automatic ring_write(image_t image);
    ring_shift_control(image);
    ring_pulse();
  endtask

  // Shift an image so that its update lands at edge at or later
  task automatic ring_write_after(image_t image, int at);
    realtime begin_at;
    begin_at = $realtime + (at - cyc) * period_ns - (IMAGE_BITS - STATUS_BITS + 2) * 50.0;
    if (begin_at > $realtime) #(begin_at - $realtime);
    ring_shift_control(image);
    ring_pulse();
  endtask

  // Wait until the loaded status is read
  task automatic wait_status();
    @(posedge ring_clk);
    while (status_position >= 0) @(posedge ring_clk);
  endtask

  // Plan the accesses of the coming release while the datapath is held; update_at is the planned update
  function automatic void arm_release(int kind, int seed, int update_at);
    tower_plan plan;
    partner_plan partner;
    if (!datapath_held) fail("bench: release accesses planned while the datapath runs");
    if (kind == RELEASE_FIRST_EDGE) begin
      plan = plan_frame(1 << 29, seed, KIND_CENTRAL);
      plan.at_release = 1;
    end
    if (kind == RELEASE_FIRST_EDGE || kind == RELEASE_HEADER) begin
      plan_partner_at(1 << 29, (1 << 29) + 200, seed + 1, KIND_CENTRAL);
      partner_plans[partner_plans.size()-1].at_release = 1;
      release_decision = 1;
      release_tag = 4'(seed + 9);
    end
    if (kind == RELEASE_STRAY) begin
      plan = new();
      plan.seed = seed;
      plan.kind = KIND_CENTRAL;
      for (int i = 0; i < 200; i++) begin
        plan.time_of.push_back(update_at - 40 + i);
        plan.index_of.push_back((i + 37) % 192);
        plan.sof_of.push_back(0);
      end
      tower_plans.push_back(plan);
      stray_end = update_at + 159;

      // Partner sum words without a header across the release too
      partner = new();
      for (int i = 0; i < 120; i++) begin
        partner.time_of.push_back(update_at - 20 + i);
        partner.data_of.push_back(hash32(seed + i));
        partner.sof_of.push_back(0);
      end
      partner_plans.push_back(partner);
    end
  endfunction

  // Frames after the release
  task automatic after_release(int kind, int seed, output int next_at);
    tower_plan plan;
    @(posedge clk);
    if (kind == RELEASE_FIRST_EDGE) begin
      next_at = release_edge + 202;
      $display("[%0d] memory: tow_sof, partner header and decision at edge %0d, the first after the release", cyc,
               release_edge);
    end else if (kind == RELEASE_STRAY) begin
      next_at = stray_end + 5;
      $display("[%0d] memory: tower and partner words without tow_sof or header until edge %0d, then frames", cyc,
               stray_end);
    end else begin
      plan = plan_frame(release_edge + 20, seed, KIND_CENTRAL);
      next_at = last_time(plan) + 10;
      $display("[%0d] memory: partner header and decision at edge %0d, the first after the release; tow_sof at %0d",
               cyc, release_edge, release_edge + 20);
    end
    frames(next_at, 2, seed + 1, KIND_CENTRAL, 8, 0, 0, next_at);
  endtask

  // One test of the selected macros at the end of a run: start it over the ring, load its status after its
  // end with test_run 0, which releases the datapath, and read the status out
  task automatic memory_test_alone(bit [11:0] select, int skip, int release_kind, int seed);
    config_t config_bits;
    int reads;
    int update_at;
    int next_at;
    config_bits = current_config();
    reads = status_reads;
    $display("[%0d] memory: test of select %03h with test_skip %0d", cyc, select, skip);
    ring_write(test_image(config_bits, 1, skip, select));
    wait_test_run(1, CFG_WINDOW + 10);
    update_at = test_end() + STATUS_AGE + 10;
    arm_release(release_kind, seed, update_at);
    ring_write_after(test_image(config_bits, 0, skip, select), update_at);
    wait_test_run(0, CFG_WINDOW + 10);
    after_release(release_kind, seed + 2, next_at);
    wait_status();
    wait_until(next_at);
    drain();
    if (status_reads < reads + 2) fail("memory: the test's status was not read");
  endtask

  // test_run set in mid-frame with a readout running, then cleared in mid-test
  task automatic memory_test_in_traffic(bit [11:0] select, int skip, int seed);
    config_t config_bits;
    int at;
    int next_at;
    int reads;
    config_bits = current_config();
    reads = status_reads;
    at = cyc + shift_edges() + 60 - 4 * 192;
    $display("[%0d] memory: test_run set at word 60 of the fifth of eight frames", cyc);
    frames(at, 8, seed, KIND_CENTRAL, 8, 0, 0, next_at);
    ring_write_near(test_image(config_bits, 1, skip, select), at + 4 * 192 + 60);
    wait_test_run(1, CFG_WINDOW + 10);
    $display("[%0d] memory: held at word %0d of a frame, %0d events in flight, readout at word %0d of an event", cyc,
             hold_frame_words, hold_in_flight, hold_readout_word);
    if (hold_frame_words == 0 || hold_readout_word == 0)
      fail("bench: the hold came outside a frame or a readout");

    // Clear test_run in mid-test; the status keeps what the test found
    $display("[%0d] memory: test_run cleared 3000 edges into the test", cyc);
    arm_release(RELEASE_FIRST_EDGE, seed + 50, 0);
    ring_write_near(test_image(config_bits, 0, skip, select), test_start() + 3000);
    wait_test_run(0, CFG_WINDOW + 10);
    after_release(RELEASE_FIRST_EDGE, seed + 60, next_at);
    ring_write(test_image(config_bits, 0, skip, select));
    wait_status();
    wait_until(next_at);
    drain();
    if (status_reads < reads + 3) fail("memory: the stopped test's status was not read");
  endtask

  // Repeat the test with test_skip 0, 1, 2, ... until no read is recorded. A core reset restarts each test from
  // the holding register. Within the walk: an image with test_run 1 during a test, a core reset during a test in
  // mid-traffic, and a ring reset during a test.
  task automatic memory_test_walk(int seed);
    config_t config_bits;
    bit [11:0] select;
    image_t next;
    int total;
    int edge0;
    int next_at;
    int reads;
    config_bits = current_config();
    select = 12'h800;
    reads = status_reads;
    $display("[%0d] memory: test_skip walk over the failing reads of the candidate SRAM", cyc);
    ring_write(test_image(config_bits, 1, 0, select));
    wait_test_run(1, CFG_WINDOW + 10);
    total = epochs[epochs.size()-1].plan.fails.size();
    if (total == 0 || total > 8) fail($sformatf("bench: %0d failing reads for the walk", total));
    for (int skip = 0; skip <= total && skip <= 8; skip++) begin
      $display("[%0d] memory: test with test_skip %0d from edge %0d", cyc, skip, test_start());
      if (skip == 1) begin
        $display("[%0d] memory: image with test_run 1, test_skip 2 and every macro selected during the test", cyc);
        ring_write_near(test_image(config_bits, 1, 2, '1), test_start() + 2500);
      end
      if (skip == 3) begin
        wait_status();
        $display("[%0d] memory: ring reset during the test", cyc);
        #10 ring_rst_n = 0;
        @(posedge ring_clk);
        @(posedge ring_clk);
        #10 ring_rst_n = 1;
      end

      // Load the status after the end; the last image clears test_run
      if (skip < total) begin
        next = test_image(config_bits, 1, skip + 1, select);
      end else begin
        next = test_image(config_bits, 0, 0, select);
        arm_release(RELEASE_HEADER, seed, 0);
      end
      ring_write_after(next, test_end() + STATUS_AGE + 10);
      if (skip == total) break;

      // A core reset makes the core take the holding register again, which starts the next test
      core_reset(cyc + 40, 3, edge0);
      wait_test_run(1, CFG_WINDOW + 20);
      if (skip == 1) begin
        $display("[%0d] memory: core reset 1500 edges into the test, in mid-frame", cyc);
        frames(test_start() + 600, 6, seed + 10, KIND_CENTRAL, 8, 0, 0, next_at);
        wait_until(test_start() + 1500);
        core_reset(cyc, 3, edge0);
        wait_test_run(1, CFG_WINDOW + 20);
      end
    end
    wait_test_run(0, CFG_WINDOW + 10);
    after_release(RELEASE_HEADER, seed + 20, next_at);
    wait_status();
    wait_until(next_at);
    drain();

    // A core reset clears the status; the holding register keeps test_run 0, so no test starts
    $display("[%0d] memory: core reset after the walk, which clears the status", cyc);
    core_reset(cyc + 10, 3, edge0);
    wait_cycles(CFG_WINDOW + 10);
    ring_write(test_image(config_bits, 0, 0, select));
    wait_status();
    if (status_reads < reads + total + 4) fail("memory: the walk's status was not read");
  endtask

  // Whole test of the twelve macros, after a test with test_select 0
  task automatic test_memory();
    config_t config_bits;
    int next_at;
    int reads;
    start(standard_image(), 0);
    l1_auto = 1;
    l1_policy = 1;
    ready_mode = 0;
    config_bits = config_of(standard_image());
    reads = status_reads;
    $display("[%0d] memory: test with test_select 0, which ends at once", cyc);
    ring_write(test_image(config_bits, 1, 0, '0));
    wait_test_run(1, CFG_WINDOW + 10);
    ring_write(test_image(config_bits, 0, 0, '1));
    wait_test_run(0, CFG_WINDOW + 10);

    $display("[%0d] memory: whole test of the twelve macros", cyc);
    ring_write(test_image(config_bits, 1, 0, '1));
    wait_test_run(1, CFG_WINDOW + 10);
    $display("FIGURE memory_test_from_ns %0d", longint'($realtime));
    fork
      begin
        wait_until(test_end());
        $display("FIGURE memory_test_to_ns %0d", longint'($realtime));
      end
    join_none
    arm_release(RELEASE_FIRST_EDGE, 2210, 0);
    ring_write_after(test_image(config_bits, 0, 0, '1), test_end() + STATUS_AGE + 10);
    wait_test_run(0, CFG_WINDOW + 10);
    after_release(RELEASE_FIRST_EDGE, 2220, next_at);
    wait_status();
    wait_until(next_at);
    drain();
    if (status_reads < reads + 4) fail("memory: the whole test's status was not read");
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    wait (cyc >= max_cycles);
    fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
    finish_run();
  end

  // Print figures and the verdict
  task automatic finish_run();
    $display("FIGURE trigger_latency_cycles %0d", max_latency);

    // Print each path's maximum, and fail a path that the run was built to drive to its worst case and missed
    for (int path = 0; path < PATHS; path++) begin
      if (path_count[path] > 0) $display("FIGURE latency_%s_cycles %0d", path_name(path), path_max[path]);
      if (path_reach[path] && path_max[path] != path_figure[path])
        fail($sformatf("the %s path reached %0d cycles over %0d events, not its worst case of %0d",
                       path_name(path), path_max[path], path_count[path], path_figure[path]));
    end
    if (measure_count > 1) begin
      $display("FIGURE frame_cycles %0d", (measure_last - measure_first) / (measure_count - 1));
      $display("workload: %0d triggers measured, mean %.2f cycles between triggers", measure_count,
               real'(measure_last - measure_first) / real'(measure_count - 1));
      if ((measure_last - measure_first) / (measure_count - 1) > FRAME_CYCLES_LIMIT)
        fail($sformatf("frame_cycles %0d above %0d", (measure_last - measure_first) / (measure_count - 1),
                       FRAME_CYCLES_LIMIT));
    end
    if (readout_events > 0)
      $display("readout: %0d stored events read, %.1f cycles per read-out event, frame words %.1f cycles (at most %0d)",
               readout_events, real'(readout_cycles_total) / real'(readout_events),
               real'(frame_read_total) / real'(readout_events), frame_read_max);
    if (busy_window_cycles > 0) begin
      $display("FIGURE readout_busy_pct %.1f", 100.0 * busy_window_high / busy_window_cycles);
      $display("FIGURE workload_from_ns %.0f", busy_window_from_ns);
      $display("FIGURE workload_to_ns %.0f", busy_window_to_ns);
      $display("readout: ro_valid high %0d of %0d cycles from the first frame to the last trigger, %.1f%% of the run",
               busy_window_high, busy_window_cycles, 100.0 * busy_cycles / cyc);
    end
    $display("leader: bit 20 of %0d headers checked (%0d at 1), %0d against a settled configuration, %0d inside a transfer window, %0d open",
             leader_settled + leader_narrowed + leader_open, leader_ones, leader_settled, leader_narrowed, leader_open);
    $display("summary: %0d cycles, %0d triggers, %0d headers (%0d not stored), %0d errors", cyc, trigger_count,
             header_count, not_stored_headers, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");

    // A path's figure can be given on the command line, to see its checks fail
    for (int path = 0; path < PATHS; path++)
      void'($value$plusargs({"figure_", path_name(path), "=%d"}, path_figure[path]));
    rng_state = seed;
    holding_image = reset_image();
    $readmemh("tests/cases/reference_events.hex", reference_memory);
    $readmemh("tests/cases/memory_test_cases.hex", case_memory);
    push_epoch(0, null);
    read_faults();
    $display("[0] test %s, seed %0d", test_name, seed);
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "gaps": test_gaps();
      "frames": test_frames();
      "partner": test_partner();
      "slots": test_slots();
      "level1": test_level1();
      "ring": test_ring();
      "resets": test_resets();
      "pairing": test_pairing();
      "powerup": begin
        test_powerup();
        test_reference();
      end
      "reference": test_reference();
      "memory": test_memory();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (trg_order.size() > 0) fail($sformatf("%0d events never gave trg_valid", trg_order.size()));
    finish_run();
  end

endmodule
