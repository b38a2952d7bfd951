// Partner link receiver

module partner_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  prx_data,
  input  logic         prx_valid,
  input  logic         prx_sof,
  input  logic         frame_start,
  input  logic         frame_end,
  input  logic         frame_short,
  input  logic         frame_entry,
  // Read only the leader bit, the wait and the mask of each entry
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [240:0] cfg_entry0,
  input  logic [240:0] cfg_entry1,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  tx_count,
  output logic         presult_valid,
  output logic         presult_entry,
  output logic [17:0]  presult_median,
  output logic [7:0]   presult_npatches,
  output logic [1:0]   presult_status,
  output logic [15:0]  presult_count
);

  localparam logic [15:0] HEADER_MARK = 16'hA55A;
  localparam logic [6:0]  FRAME_WORDS = 7'd96;
  localparam logic [6:0]  LAST_WORD = 7'd95;
  localparam logic [6:0]  PAIR_WINDOW = 7'd96;
  localparam logic [6:0]  WAIT_LIMIT = 7'd70;
  localparam logic [7:0]  RESULT_TIMEOUT = 8'd255;
  localparam int          QUEUE_DEPTH = 32;

  localparam logic [1:0] STATUS_ON_TIME = 2'd0;
  localparam logic [1:0] STATUS_MISSING = 2'd1;
  localparam logic [1:0] STATUS_LATE = 2'd2;
  localparam logic [1:0] STATUS_MISMATCH = 2'd3;

  // Port register
  // The data of both stages loads only with a valid word, since nothing reads
  // it in other cycles. The link may move in them, and the stages and the
  // word queue behind would follow.
  logic [31:0] port_data;
  logic        port_valid;
  logic        port_sof;
  logic        port_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sof   <= 1'b0;
    end else begin
      port_valid <= prx_valid;
      port_sof   <= prx_sof;
    end
  end

  clock_gate u_port_gate (
    .clk       (clk),
    .enable    (prx_valid),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else begin
      port_data <= prx_data;
    end
  end

  // Stage register
  // The second stage puts link words two edges after the port, the same as
  // frame_start, so that one cycle here is one port cycle on both links.
  // The count after a header's is added here, ahead of the pairing logic.
  logic [31:0] link_data;
  logic        link_valid;
  logic        link_sof;
  logic [15:0] header_next;
  logic        link_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_sof   <= 1'b0;
    end else begin
      link_valid <= port_valid;
      link_sof   <= port_sof;
    end
  end

  clock_gate u_link_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (link_clk)
  );

  always_ff @(posedge link_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_data   <= '0;
      header_next <= 16'd1;
    end else begin
      link_data   <= port_data;
      header_next <= port_data[15:0] + 16'd1;
    end
  end

  // Event records, one for each configuration entry
  logic [1:0]  event_live;
  logic [1:0]  event_generation;
  logic [1:0]  event_complete;
  logic [1:0]  event_paired;
  logic [1:0]  event_mismatch;
  logic [1:0]  event_arrived;
  logic [1:0]  event_cut;
  logic [7:0]  event_elapsed [2];
  logic [15:0] event_count   [2];
  logic        head_entry;

  // Own frame state
  logic [15:0] next_count;
  logic        open_valid;
  logic        latest_entry;
  logic        latest_paired;
  logic [6:0]  since_start;

  // Received frame state
  logic        receive_active;
  logic [6:0]  receive_count;
  logic        receive_paired;
  logic        receive_owner;
  logic        receive_generation;
  logic        receive_corrupt;
  logic        receive_drop;
  logic        held_valid;
  logic [6:0]  held_age;
  logic [15:0] held_count;
  logic [15:0] held_next;

  // Classify the link word
  logic        header_seen;
  logic        header_good;
  logic [15:0] header_count;
  logic        sum_word;
  logic        last_word;
  logic        frame_cut;

  assign header_seen  = link_valid & link_sof;
  assign header_good  = header_seen & (link_data[31:16] == HEADER_MARK);
  assign header_count = link_data[15:0];
  assign sum_word     = link_valid & ~link_sof & receive_active & (receive_count != FRAME_WORDS);
  assign last_word    = sum_word & (receive_count == LAST_WORD);
  assign frame_cut    = header_seen & receive_active & (receive_count != FRAME_WORDS);

  // Select configuration fields by entry
  logic       latest_leader;
  logic [6:0] head_wait_field;
  logic [6:0] head_wait;

  assign latest_leader   = latest_entry ? cfg_entry1[1] : cfg_entry0[1];
  assign head_wait_field = head_entry ? cfg_entry1[11:5] : cfg_entry0[11:5];
  assign head_wait       = (head_wait_field > WAIT_LIMIT) ? WAIT_LIMIT : head_wait_field;

  // Pair a header with an own frame
  // A header pairs with the latest own frame that started at most 96 cycles
  // before it and has no partner; otherwise it is held for the next own frame
  // start within 96 cycles. A pairing at frame start takes the header of its
  // cycle if there is one, else the held header, so header_seen alone picks
  // the count.
  logic        latest_near;
  logic        pair_latest;
  logic        latest_alive;
  logic        pair_start_header;
  logic        pair_start_held;
  logic        pair_start;
  logic [15:0] start_header_count;
  logic        hold_header;
  logic        held_expired;
  logic        latest_mismatch;
  logic        start_mismatch;
  logic        latest_align;
  logic        new_generation;

  assign latest_near        = (since_start <= PAIR_WINDOW) & ~latest_paired;
  assign pair_latest        = header_good & ~frame_start & latest_near;
  assign latest_alive       = event_live[latest_entry] & open_valid;
  assign pair_start_header  = header_good & frame_start;
  assign pair_start_held    = frame_start & ~header_seen & held_valid & (held_age <= PAIR_WINDOW);
  assign pair_start         = pair_start_header | pair_start_held;
  assign start_header_count = header_seen ? header_count : held_count;
  assign hold_header        = header_good & ~frame_start & ~latest_near;
  assign held_expired       = held_valid & (held_age > PAIR_WINDOW) & ~header_seen;

  assign latest_mismatch = header_count != event_count[latest_entry];
  assign latest_align    = pair_latest & latest_alive & latest_mismatch & ~latest_leader;
  assign new_generation  = ~event_generation[frame_entry];

  // Alignment of a pairing made at frame start
  // The new entry's configuration loads at frame_start, so its leader bit is
  // read in the next cycle and the follower's count is corrected then.
  logic        align_pending;
  logic        align_entry;
  logic [15:0] align_header;
  logic [15:0] align_next;
  logic        align_leader;
  logic        align_now;
  logic [15:0] start_count;

  assign align_leader = align_entry ? cfg_entry1[1] : cfg_entry0[1];
  assign align_now    = align_pending & event_live[align_entry] & event_mismatch[align_entry] & ~align_leader;
  assign start_count  = align_now ? align_next : next_count;

  // Compare with both counts, so that the late align_now only selects
  assign start_mismatch = align_now ? (start_header_count != align_next) : (start_header_count != next_count);

  // Owner of the received frame
  logic owner_alive;
  logic owner_arrive;
  logic owner_cut;

  assign owner_alive  = receive_paired & event_live[receive_owner]
                      & (event_generation[receive_owner] == receive_generation);
  assign owner_arrive = owner_alive & last_word;
  assign owner_cut    = owner_alive & frame_cut;

  // Word queue, a head register in front of a store of 32 words
  logic        queue_push;
  logic        queue_pop;
  logic        queue_full;
  logic        queue_empty;
  logic        queue_overflow;
  logic [32:0] queue_in;
  logic        head_valid;
  logic [32:0] queue_head;
  logic        head_load;
  logic        head_from_store;
  logic        store_push;
  logic        store_empty;
  logic [4:0]  store_write;
  logic [4:0]  store_read;
  logic [5:0]  store_fill;
  logic [32:0] store_word [QUEUE_DEPTH];

  assign queue_in       = {receive_count == 7'd0, link_data};
  assign queue_full     = (store_fill == 6'd32);
  assign queue_empty    = ~head_valid;
  assign queue_push     = sum_word & ~receive_drop & ~queue_full;
  assign queue_overflow = sum_word & ~receive_drop & queue_full;
  assign store_empty    = (store_fill == 6'd0);

  // Search and result state
  logic        search_busy;
  logic        search_start;
  logic        search_entry;
  logic        search_generation;
  logic        median_valid;
  logic [17:0] median_value;
  logic [7:0]  median_npatches;
  logic        done_valid;
  logic        done_entry;
  logic        done_generation;
  logic        last_word_seen;
  logic        result_valid;
  logic        result_entry;
  logic        result_generation;
  logic        done_alive;
  logic        search_named;
  logic        search_alive;
  logic        result_alive;

  // Resolve the head event
  logic       head_live;
  logic       head_ready;
  logic       head_result;
  logic       resolve;
  logic [1:0] resolve_status;

  assign head_live   = event_live[head_entry] & event_complete[head_entry];
  assign head_result = (result_valid & (result_entry == head_entry)
                        & (result_generation == event_generation[head_entry]))
                     | (median_valid & search_named & (search_entry == head_entry)
                        & (search_generation == event_generation[head_entry]));

  always_comb begin
    head_ready     = 1'b0;
    resolve_status = STATUS_ON_TIME;
    if (!event_paired[head_entry]) begin
      head_ready     = 1'b1;
      resolve_status = STATUS_MISSING;
    end else if (event_mismatch[head_entry]) begin
      head_ready     = 1'b1;
      resolve_status = STATUS_MISMATCH;
    end else if (event_cut[head_entry]) begin
      head_ready     = 1'b1;
      resolve_status = STATUS_MISSING;
    end else if (event_arrived[head_entry]) begin
      // Give up on a result that never came
      if (head_result) begin
        head_ready     = 1'b1;
        resolve_status = STATUS_ON_TIME;
      end else if (event_elapsed[head_entry] == RESULT_TIMEOUT) begin
        head_ready     = 1'b1;
        resolve_status = STATUS_LATE;
      end
    end else if (event_elapsed[head_entry] > {1'b0, head_wait}) begin
      head_ready     = 1'b1;
      resolve_status = STATUS_LATE;
    end
  end

  assign resolve = head_live & head_ready;

  // Update the event records
  logic [1:0]  live_next;
  logic [1:0]  generation_next;
  logic [1:0]  complete_next;
  logic [1:0]  paired_next;
  logic [1:0]  mismatch_next;
  logic [1:0]  arrived_next;
  logic [1:0]  cut_next;
  logic [7:0]  elapsed_next [2];
  logic [15:0] count_next   [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      live_next[e]       = event_live[e];
      generation_next[e] = event_generation[e];
      complete_next[e]   = event_complete[e];
      paired_next[e]     = event_paired[e];
      mismatch_next[e]   = event_mismatch[e];
      arrived_next[e]    = event_arrived[e];
      cut_next[e]        = event_cut[e];
      elapsed_next[e]    = event_elapsed[e];
      count_next[e]      = event_count[e];

      // Count cycles since the own last word
      if (event_complete[e] && event_elapsed[e] != RESULT_TIMEOUT) begin
        elapsed_next[e] = event_elapsed[e] + 8'd1;
      end

      // Close the open frame
      if (frame_end && open_valid && latest_entry == e[0]) begin
        if (frame_short) begin
          live_next[e] = 1'b0;
        end else begin
          complete_next[e] = 1'b1;
          elapsed_next[e]  = 8'd1;
        end
      end

      // Pair the latest frame
      if (pair_latest && latest_entry == e[0]) begin
        paired_next[e]   = 1'b1;
        mismatch_next[e] = latest_mismatch;
        if (latest_align) begin
          count_next[e] = header_count;
        end
      end

      // Take the leader's count
      if (align_now && align_entry == e[0]) begin
        count_next[e] = align_header;
      end

      // Mark the partner frame's end
      if (owner_arrive && receive_owner == e[0]) begin
        if (receive_corrupt | queue_overflow) begin
          cut_next[e] = 1'b1;
        end else begin
          arrived_next[e] = 1'b1;
        end
      end
      if (owner_cut && receive_owner == e[0]) begin
        cut_next[e] = 1'b1;
      end

      // Free a resolved event
      if (resolve && head_entry == e[0]) begin
        live_next[e] = 1'b0;
      end

      // Start a new event
      if (frame_start && frame_entry == e[0]) begin
        live_next[e]       = 1'b1;
        generation_next[e] = new_generation;
        complete_next[e]   = 1'b0;
        paired_next[e]     = pair_start;
        mismatch_next[e]   = pair_start & start_mismatch;
        arrived_next[e]    = pair_start_held & last_word & ~(receive_corrupt | queue_overflow);
        cut_next[e]        = pair_start_held & last_word & (receive_corrupt | queue_overflow);
        elapsed_next[e]    = 8'd0;
        count_next[e]      = start_count;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_live       <= '0;
      event_generation <= '0;
      event_complete   <= '0;
      event_paired     <= '0;
      event_mismatch   <= '0;
      event_arrived    <= '0;
      event_cut        <= '0;
      for (int e = 0; e < 2; e++) begin
        event_elapsed[e] <= '0;
      end
    end else begin
      event_live       <= live_next;
      event_generation <= generation_next;
      event_complete   <= complete_next;
      event_paired     <= paired_next;
      event_mismatch   <= mismatch_next;
      event_arrived    <= arrived_next;
      event_cut        <= cut_next;
      for (int e = 0; e < 2; e++) begin
        event_elapsed[e] <= elapsed_next[e];
      end
    end
  end

  // Clock of the pairing counts
  // The counts, the held header and the alignment change only at a header, at
  // an own frame start or in the cycle after a pairing at frame start, so the
  // gate opens in those cycles alone.
  logic pairing_clk;

  clock_gate u_pairing_gate (
    .clk       (clk),
    .enable    (header_seen | frame_start | align_pending),
    .scan_en   (scan_en),
    .gated_clk (pairing_clk)
  );

  always_ff @(posedge pairing_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        event_count[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 2; e++) begin
        event_count[e] <= count_next[e];
      end
    end
  end

  // Keep the head on the oldest live event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entry <= 1'b0;
    end else if (!live_next[head_entry] && live_next[~head_entry]) begin
      head_entry <= ~head_entry;
    end
  end

  // Track own frame starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid    <= 1'b0;
      latest_entry  <= 1'b0;
      latest_paired <= 1'b0;
      since_start   <= '1;
    end else begin
      if (frame_start) begin
        open_valid    <= 1'b1;
        latest_entry  <= frame_entry;
        latest_paired <= pair_start;
        since_start   <= 7'd1;
      end else begin
        if (frame_end) begin
          open_valid <= 1'b0;
        end
        if (pair_latest) begin
          latest_paired <= 1'b1;
        end
        if (since_start != 7'h7f) begin
          since_start <= since_start + 7'd1;
        end
      end
    end
  end

  // Count pairing counts
  // Both increments start from flops and align_now only selects, because
  // align_now settles late behind the entry choice of a starting frame.
  logic [15:0] start_next;

  assign start_next = align_now ? align_header + 16'd2 : next_count + 16'd1;

  always_ff @(posedge pairing_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_count <= '0;
    end else if (frame_start) begin
      next_count <= start_next;
    end else if (align_now) begin
      next_count <= align_next;
    end else if (latest_align) begin
      next_count <= header_next;
    end
  end

  assign tx_count = start_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_pending <= 1'b0;
    end else begin
      align_pending <= pair_start;
    end
  end

  always_ff @(posedge pairing_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_entry  <= 1'b0;
      align_header <= '0;
      align_next   <= 16'd1;
    end else if (pair_start) begin
      align_entry  <= frame_entry;
      align_header <= start_header_count;
      align_next   <= header_seen ? header_next : held_next;
    end
  end

  // Track the received frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_active     <= 1'b0;
      receive_count      <= '0;
      receive_paired     <= 1'b0;
      receive_owner      <= 1'b0;
      receive_generation <= 1'b0;
      receive_corrupt    <= 1'b0;
      receive_drop       <= 1'b0;
      held_valid         <= 1'b0;
      held_age           <= '0;
    end else if (header_seen) begin
      receive_active     <= header_good;
      receive_count      <= '0;
      receive_corrupt    <= 1'b0;
      receive_paired     <= pair_start_header | (pair_latest & latest_alive);
      receive_owner      <= pair_start_header ? frame_entry : latest_entry;
      receive_generation <= pair_start_header ? new_generation : event_generation[latest_entry];
      receive_drop       <= pair_latest & ~latest_alive;
      held_valid         <= hold_header;
      held_age           <= 7'd1;
    end else begin
      if (sum_word) begin
        receive_count <= receive_count + 7'd1;
      end

      // Drop the owner once its event has ended
      // An entry's generation has one bit, so after two more starts the old
      // name would fit an unrelated event. A name is cleared in the cycle
      // after its event ends, before a second start can reuse it.
      if (receive_paired && !owner_alive) begin
        receive_paired <= 1'b0;
      end
      if (queue_overflow) begin
        receive_corrupt <= 1'b1;
      end
      if (pair_start_held) begin
        receive_paired     <= 1'b1;
        receive_owner      <= frame_entry;
        receive_generation <= new_generation;
        held_valid         <= 1'b0;
      end else if (held_expired) begin
        receive_drop <= 1'b1;
        held_valid   <= 1'b0;
      end
      if (held_valid && held_age <= PAIR_WINDOW) begin
        held_age <= held_age + 7'd1;
      end
    end
  end

  always_ff @(posedge pairing_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= '0;
      held_next  <= 16'd1;
    end else if (header_seen) begin
      held_count <= header_count;
      held_next  <= header_next;
    end
  end

  // Store a word behind the head
  // The head register takes a word straight from the link when the store is
  // empty, so the queue adds no cycle, and the 32-word read has a cycle alone.
  assign head_from_store = ~store_empty & (queue_pop | ~head_valid);
  assign head_load       = head_from_store | (queue_push & (queue_pop | ~head_valid));
  assign store_push      = queue_push & ~(store_empty & (queue_pop | ~head_valid));

  // Hold the store's input between pushes
  // The link word moves in every cycle, and the 32 rows would see it at their
  // D pins while their clocks are stopped. The held copy is the last pushed word.
  logic        store_hold_clk;
  logic [32:0] store_hold;
  logic [32:0] store_in;

  assign store_in = store_push ? queue_in : store_hold;

  clock_gate u_store_hold_gate (
    .clk       (clk),
    .enable    (store_push),
    .scan_en   (scan_en),
    .gated_clk (store_hold_clk)
  );

  always_ff @(posedge store_hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_hold <= '0;
    end else begin
      store_hold <= store_in;
    end
  end

  for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : gen_queue
    logic        queue_clk;
    logic [32:0] stored;

    clock_gate u_queue_gate (
      .clk       (clk),
      .enable    (store_push & (store_write == row[4:0])),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= store_in;
      end
    end

    assign store_word[row] = stored;
  end

  // Head register
  logic head_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
    end else if (head_from_store) begin
      queue_head <= store_word[store_read];
    end else begin
      queue_head <= queue_in;
    end
  end

  // Move the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      store_write <= '0;
      store_read  <= '0;
      store_fill  <= '0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (queue_pop) begin
        head_valid <= 1'b0;
      end
      if (store_push) begin
        store_write <= store_write + 5'd1;
      end
      if (head_from_store) begin
        store_read <= store_read + 5'd1;
      end
      store_fill <= store_fill + {5'd0, store_push} - {5'd0, head_from_store};
    end
  end

  // Clock of the registers that load at each pop
  // One gate keeps queue_pop's load small, since the pop decision is late.
  logic pop_clk;

  clock_gate u_pop_gate (
    .clk       (clk),
    .enable    (queue_pop),
    .scan_en   (scan_en),
    .gated_clk (pop_clk)
  );

  // Position of the popped word
  logic [3:0]  pop_row;
  logic [2:0]  pop_slot;
  logic [3:0]  word_row;
  logic [2:0]  word_slot;
  logic [2:0]  next_slot;
  logic        word_first;

  assign word_first = queue_head[32];
  assign word_row   = word_first ? 4'd0 : pop_row;
  assign word_slot  = word_first ? 3'd0 : pop_slot;
  assign next_slot  = (word_slot == 3'd5) ? 3'd0 : word_slot + 3'd1;

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_row  <= '0;
      pop_slot <= '0;
    end else begin
      if (word_slot == 3'd5) begin
        pop_row <= word_row + 4'd1;
      end else begin
        pop_row <= word_row;
      end
      pop_slot <= next_slot;
    end
  end

  // Subregion row buffer
  // A slot's D pins see the head word only while it is the slot's own, so
  // that they keep still through the other five pops of a row.
  logic [31:0] row_word [6];
  logic [31:0] above_word;

  for (genvar slot = 0; slot < 6; slot++) begin : gen_row_buffer
    logic row_clk;

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (queue_pop & (word_slot == slot[2:0])),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    logic [31:0] stored;
    logic [31:0] row_in;

    assign row_in = (word_slot == slot[2:0]) ? queue_head[31:0] : stored;

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= row_in;
      end
    end

    assign row_word[slot] = stored;
  end

  // Read the row above for the next pop
  // The register holds row_word[pop_slot], so the sums start from flops. A
  // pop never writes the slot that the next pop reads, and a first word goes
  // to slot 0 of row 0, whose sums are never used, so the read need not wait
  // for the word's first flag.
  logic [31:0] above_next;

  always_comb begin
    case (next_slot)
      3'd1:    above_next = row_word[1];
      3'd2:    above_next = row_word[2];
      3'd3:    above_next = row_word[3];
      3'd4:    above_next = row_word[4];
      3'd5:    above_next = row_word[5];
      default: above_next = row_word[0];
    endcase
  end

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      above_word <= '0;
    end else begin
      above_word <= above_next;
    end
  end

  // Vertical sums of two subregion rows
  // The patch sums are split at bit 9: the low parts are added as the word
  // pops and the high parts as the array loads, so that neither cycle holds
  // two carry chains of full length. Only the high vertical sum is kept
  // whole, for the next word's low patch.
  logic        vertical_valid;
  logic [3:0]  vertical_row;
  logic [2:0]  vertical_slot;
  logic [16:9] vertical_low;
  logic [16:0] vertical_high;
  logic [16:9] vertical_carry;
  logic [9:0]  split_low;
  logic [9:0]  split_high;
  logic        vertical_advance;
  logic [16:0] low_sum;
  logic [16:0] high_sum;

  assign low_sum  = {1'b0, above_word[15:0]} + {1'b0, queue_head[15:0]};
  assign high_sum = {1'b0, above_word[31:16]} + {1'b0, queue_head[31:16]};

  assign vertical_advance = vertical_valid & ~((vertical_row != 4'd0) & search_busy);
  assign queue_pop        = ~queue_empty & (~vertical_valid | vertical_advance);

  // Hold the popped word until its patches are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_valid <= 1'b0;
    end else if (queue_pop) begin
      vertical_valid <= 1'b1;
    end else if (vertical_advance) begin
      vertical_valid <= 1'b0;
    end
  end

  // Load the sums at each pop
  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_row   <= '0;
      vertical_slot  <= '0;
      vertical_low   <= '0;
      vertical_high  <= '0;
      vertical_carry <= '0;
      split_low      <= '0;
      split_high     <= '0;
    end else begin
      vertical_row   <= word_row;
      vertical_slot  <= word_slot;
      vertical_low   <= low_sum[16:9];
      vertical_high  <= high_sum;
      vertical_carry <= vertical_high[16:9];
      split_low      <= {1'b0, vertical_high[8:0]} + {1'b0, low_sum[8:0]};
      split_high     <= {1'b0, low_sum[8:0]} + {1'b0, high_sum[8:0]};
    end
  end

  // Write jet patches of the row above
  logic        patch_write;
  logic [3:0]  patch_row;
  logic [8:0]  patch_low_top;
  logic [8:0]  patch_high_top;
  logic [17:0] patch_low;
  logic [17:0] patch_high;
  logic        patch_last;

  assign patch_low_top  = {1'b0, vertical_carry[16:9]} + {1'b0, vertical_low[16:9]} + {8'd0, split_low[9]};
  assign patch_high_top = {1'b0, vertical_low[16:9]} + {1'b0, vertical_high[16:9]} + {8'd0, split_high[9]};
  assign patch_low      = {patch_low_top, split_low[8:0]};
  assign patch_high     = {patch_high_top, split_high[8:0]};

  assign patch_write  = vertical_advance & (vertical_row != 4'd0);
  assign patch_row    = vertical_row - 4'd1;
  assign patch_last   = patch_write & (vertical_row == 4'd15) & (vertical_slot == 3'd5);
  assign search_start = patch_last & done_valid & done_alive;

  // Check that a tagged event still waits
  assign done_alive   = event_live[done_entry] & (event_generation[done_entry] == done_generation);
  assign search_alive = search_named & event_live[search_entry]
                      & (event_generation[search_entry] == search_generation);
  assign result_alive = event_live[result_entry] & (event_generation[result_entry] == result_generation);

  // Note the owner of a frame whose last word was queued
  // The owner is read a cycle after the last word, once a pairing made in
  // that cycle is in the registers; the last patch row follows no sooner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word_seen  <= 1'b0;
      done_valid      <= 1'b0;
      done_entry      <= 1'b0;
      done_generation <= 1'b0;
    end else begin
      last_word_seen <= last_word & queue_push;
      if (last_word_seen) begin
        done_valid      <= owner_alive & ~receive_corrupt & ~event_mismatch[receive_owner];
        done_entry      <= receive_owner;
        done_generation <= receive_generation;
      end else if (patch_last || !done_alive) begin
        done_valid <= 1'b0;
      end
    end
  end

  // Remember whose search runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_named      <= 1'b0;
      search_entry      <= 1'b0;
      search_generation <= 1'b0;
    end else if (search_start) begin
      search_named      <= 1'b1;
      search_entry      <= done_entry;
      search_generation <= done_generation;
    end else if (!search_alive) begin
      search_named <= 1'b0;
    end
  end

  // Search with the mask of the owner's entry
  logic [164:0] done_mask;

  assign done_mask = done_entry ? cfg_entry1[240:76] : cfg_entry0[240:76];

  median_unit u_median_unit (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .patch_write     (patch_write),
    .patch_row       (patch_row),
    .patch_slot      (vertical_slot),
    .patch_low       (patch_low),
    .patch_high      (patch_high),
    .search_start    (search_start),
    .search_mask     (done_mask),
    .search_busy     (search_busy),
    .result_valid    (median_valid),
    .result_median   (median_value),
    .result_npatches (median_npatches)
  );

  // Hold the last search result for its event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid      <= 1'b0;
      result_entry      <= 1'b0;
      result_generation <= 1'b0;
    end else if (median_valid) begin
      result_valid      <= search_alive & ~(resolve & (head_entry == search_entry));
      result_entry      <= search_entry;
      result_generation <= search_generation;
    end else if (!live_next[result_entry] || !result_alive || (resolve && head_entry == result_entry)) begin
      result_valid <= 1'b0;
    end
  end

  // Output register
  // The fields are zero outside a result, so they need a clock only to take
  // one and to clear in the cycle after it.
  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (resolve | presult_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      presult_valid <= 1'b0;
    end else begin
      presult_valid <= resolve;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      presult_entry    <= 1'b0;
      presult_median   <= '0;
      presult_npatches <= '0;
      presult_status   <= '0;
      presult_count    <= '0;
    end else begin
      presult_entry    <= resolve & head_entry;
      presult_status   <= resolve ? resolve_status : 2'd0;
      presult_count    <= resolve ? event_count[head_entry] : 16'd0;
      if (resolve && resolve_status == STATUS_ON_TIME) begin
        presult_median   <= median_value;
        presult_npatches <= median_npatches;
      end else begin
        presult_median   <= '0;
        presult_npatches <= '0;
      end
    end
  end

endmodule
