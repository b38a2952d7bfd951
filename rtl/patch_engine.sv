// Patch engine

module patch_engine #(
  parameter int ENGINE_COLUMNS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [191:0] word_data,
  input  logic [7:0]   word_index,
  input  logic [3:0]   word_tag,
  input  logic         frame_start,
  input  logic         frame_end,
  input  logic         frame_short,
  output logic         pair_start,
  output logic         pair_valid,
  output logic [31:0]  pair_data,
  output logic         jet_valid,
  output logic [7:0]   jet_index,
  output logic [17:0]  jet_sum,
  output logic [3:0]   jet_tag,
  output logic         cand_valid,
  output logic [4:0]   cand_region,
  output logic [13:0]  cand_energy,
  output logic [5:0]   cand_eta,
  output logic [5:0]   cand_phi,
  output logic [3:0]   cand_tag,
  output logic         result_valid,
  output logic [17:0]  result_max_jet,
  output logic [13:0]  result_max_gamma,
  output logic [3:0]   result_tag
);

  // Step geometry
  localparam int COLUMNS = ENGINE_COLUMNS;
  localparam int STEPS = 48 / COLUMNS;
  localparam int GROUPS = COLUMNS / 4;
  localparam int PAIRS = COLUMNS / 8;
  localparam int JETS = 11;
  localparam int STEP_BITS = (STEPS > 2) ? 2 : 1;

  // Gamma lanes of a step
  // Lane l holds the patch anchored at eta COLUMNS j - 1 + l. Side A (lanes below SPLIT) and side B
  // each fall in one region half at every step, because SPLIT is the lane of anchor 24.
  localparam int SPLIT = 25 % COLUMNS;
  localparam int SIZE_A = SPLIT;
  localparam int SIZE_B = COLUMNS - SPLIT;
  localparam int ZERO_LAST_STEP = 24 / COLUMNS;

  // Tree levels over count leaves
  function automatic int levels_for(int count);
    int levels = 0;
    for (int level = 0; level < 8; level++) begin
      if ((1 << level) < count) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int TREE_STAGES = (levels_for((SIZE_A > SIZE_B) ? SIZE_A : SIZE_B) + 1) / 2;
  localparam int DEPTH = TREE_STAGES + 1;
  localparam int LANE_BITS_A = levels_for(SIZE_A);
  localparam int LANE_BITS_B = levels_for(SIZE_B);

  // Leaves under a node of a four-way tree
  function automatic int leaves_under(int size, int stage, int node);
    int span = 1 << (2 * stage);
    return (size - span * node < span) ? size - span * node : span;
  endfunction

  function automatic int nodes_at(int size, int stage);
    int span = 1 << (2 * stage);
    return (size + span - 1) / span;
  endfunction

  // Step that a word completes, or -1
  function automatic int step_at_word(int position);
    int done_before = (16 * position) / COLUMNS;
    int done_after = (16 * (position + 1)) / COLUMNS;
    return (done_after > done_before) ? done_after - 1 : -1;
  endfunction

  // First tower of that step in the previous and current word
  function automatic int offset_at_word(int position);
    int step = step_at_word(position);
    return (step < 0) ? 0 : COLUMNS * step - 16 * (position - 1);
  endfunction

  // First and last word positions that complete a step
  function automatic int first_step_position();
    int first = 2;
    for (int position = 2; position >= 0; position--) begin
      if (step_at_word(position) >= 0) begin
        first = position;
      end
    end
    return first;
  endfunction

  function automatic int last_step_position();
    int last = 0;
    for (int position = 0; position < 3; position++) begin
      if (step_at_word(position) >= 0) begin
        last = position;
      end
    end
    return last;
  endfunction

  localparam int FIRST_POSITION = first_step_position();
  localparam int LAST_POSITION = last_step_position();

  // Step of jet buffer entry e and its lane
  function automatic int entry_step(int entry);
    return (entry + 1) / GROUPS;
  endfunction

  function automatic int entry_lane(int entry);
    return entry + 1 - GROUPS * entry_step(entry);
  endfunction

  // Sum of three values through one carry-save row
  function automatic logic [17:0] add_three(logic [17:0] first, logic [17:0] second, logic [17:0] third);
    logic [17:0] sum_bits;
    logic [16:0] carry_bits;
    sum_bits = first ^ second ^ third;
    carry_bits = (first[16:0] & second[16:0]) | (first[16:0] & third[16:0]) | (second[16:0] & third[16:0]);
    return sum_bits + {carry_bits, 1'b0};
  endfunction

  // Frame close
  logic kill;
  logic complete;

  assign kill = frame_end & frame_short;
  assign complete = frame_end & ~frame_short;

  // Count the word's place in the frame
  // The place is counted here, so word_index is not needed.
  logic [1:0] next_position;
  logic [5:0] next_row;
  logic [1:0] word_position;
  logic [5:0] word_row;

  assign word_position = frame_start ? 2'd0 : next_position;
  assign word_row = frame_start ? 6'd0 : next_row;

  logic [1:0] position_after;

  assign position_after = (word_position == 2'd2) ? 2'd0 : word_position + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_position <= '0;
      next_row <= '0;
    end else if (word_valid) begin
      next_position <= position_after;
      next_row <= (word_position == 2'd2) ? word_row + 6'd1 : word_row;
    end
  end

  logic                      step_fire;
  logic [STEP_BITS-1:0]      step_index;
  logic [COLUMNS-1:0][11:0]  step_tower;

  // Fire a step at the words that complete one
  always_comb begin
    step_fire = 1'b0;
    step_index = '0;
    for (int position = 0; position < 3; position++) begin
      if ((step_at_word(position) >= 0) && (word_position == 2'(position))) begin
        step_fire = word_valid;
        step_index = STEP_BITS'(step_at_word(position));
      end
    end
  end

  // Gearbox
  // A 24-column step can take towers from the word before, which is kept. Towers are chosen by the
  // counted position alone: a frame's first word completes no step at 24 columns, and every word
  // takes the same towers at 16 columns, so frame_start stays out of the adder path.
  if (COLUMNS % 16 != 0) begin : carry
    logic                   carry_clk;
    logic [191:0]           previous_word;
    logic [31:0][11:0]      joined;

    clock_gate u_carry_gate (
      .clk       (clk),
      .enable    (word_valid),
      .scan_en   (scan_en),
      .gated_clk (carry_clk)
    );

    always_ff @(posedge carry_clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_word <= '0;
      end else begin
        previous_word <= word_data;
      end
    end

    assign joined = {word_data, previous_word};

    // Copy the select for each lane
    // A 24-column step takes its towers at one of two offsets. One flop would otherwise drive every
    // tower bit through a buffer tree ahead of the adders.
    logic [COLUMNS-1:0] early_copy;

    always_ff @(posedge carry_clk or negedge rst_n) begin
      if (!rst_n) begin
        early_copy <= '0;
      end else begin
        early_copy <= {COLUMNS{position_after == 2'(FIRST_POSITION)}};
      end
    end

    always_comb begin
      for (int lane = 0; lane < COLUMNS; lane++) begin
        step_tower[lane] = early_copy[lane] ? joined[offset_at_word(FIRST_POSITION) + lane]
                                            : joined[offset_at_word(LAST_POSITION) + lane];
      end
    end
  end else begin : aligned
    assign step_tower = word_data[12 * COLUMNS - 1:0];
  end

  // Row buffer
  // Keep one entry per step, written in turn and read just before the write, so the entry read is
  // the same step of the previous row. Each entry is clocked once a row instead of shifting every step.
  logic                          patch_clk;
  logic [GROUPS-1:0][STEPS-1:0]  row_pointer;
  logic [COLUMNS-1:0][11:0]      row_buffer [STEPS];
  logic [COLUMNS-1:0][11:0]      row_above;

  clock_gate u_patch_gate (
    .clk       (clk),
    .enable    (step_fire),
    .scan_en   (scan_en),
    .gated_clk (patch_clk)
  );

  // Turn one pointer copy for each group of four lanes
  // One flop for all lanes would drive every read select through a buffer tree ahead of the adders.
  // The pointer runs on the free clock, so that clock edges during reset also load its one-hot value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int group = 0; group < GROUPS; group++) begin
        row_pointer[group] <= STEPS'(1);
      end
    end else if (step_fire) begin
      for (int group = 0; group < GROUPS; group++) begin
        row_pointer[group] <= {row_pointer[group][STEPS-2:0], row_pointer[group][STEPS-1]};
      end
    end
  end

  for (genvar step = 0; step < STEPS; step++) begin : row_entry
    logic                      row_clk;
    logic [COLUMNS-1:0][11:0]  towers;

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (step_fire & row_pointer[0][step]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        towers <= '0;
      end else begin
        towers <= step_tower;
      end
    end

    assign row_buffer[step] = towers;
  end

  // Read the entry at the pointer
  always_comb begin
    for (int lane = 0; lane < COLUMNS; lane++) begin
      row_above[lane] = '0;
      for (int step = 0; step < STEPS; step++) begin
        row_above[lane] = row_above[lane] | ({12{row_pointer[lane / 4][step]}} & row_buffer[step][lane]);
      end
    end
  end

  // Add vertical tower pairs
  logic [COLUMNS-1:0][12:0] vertical;

  always_comb begin
    for (int lane = 0; lane < COLUMNS; lane++) begin
      vertical[lane] = {1'b0, step_tower[lane]} + {1'b0, row_above[lane]};
    end
  end

  // Add neighbouring pairs into gamma patches
  // Lane 0 takes the last column of the step before.
  logic [12:0]               vertical_last;
  logic [COLUMNS-1:0][13:0]  patch;

  always_ff @(posedge patch_clk or negedge rst_n) begin
    if (!rst_n) begin
      vertical_last <= '0;
      patch <= '0;
    end else begin
      vertical_last <= vertical[COLUMNS - 1];
      patch[0] <= {1'b0, vertical_last} + {1'b0, vertical[0]};
      for (int lane = 1; lane < COLUMNS; lane++) begin
        patch[lane] <= {1'b0, vertical[lane - 1]} + {1'b0, vertical[lane]};
      end
    end
  end

  // Step tokens
  // A token is killed when its frame closes short. Tokens of a complete frame are safe.
  logic [DEPTH:1]       token_valid;
  logic [DEPTH:1]       token_safe;
  logic [DEPTH:1]       token_live;
  logic [5:0]           token_row [1:DEPTH];
  logic [STEP_BITS-1:0] token_step [1:DEPTH];
  logic [3:0]           token_tag [1:DEPTH];

  assign token_live = token_valid & ~({DEPTH{kill}} & ~token_safe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_safe <= '0;
      for (int stage = 1; stage <= DEPTH; stage++) begin
        token_row[stage] <= '0;
        token_step[stage] <= '0;
        token_tag[stage] <= '0;
      end
    end else begin
      token_valid[1] <= step_fire;
      token_safe[1] <= complete;
      token_row[1] <= word_row;
      token_step[1] <= step_index;
      token_tag[1] <= word_tag;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        token_valid[stage] <= token_live[stage - 1];
        token_safe[stage] <= token_safe[stage - 1] | complete;
        token_row[stage] <= token_row[stage - 1];
        token_step[stage] <= token_step[stage - 1];
        token_tag[stage] <= token_tag[stage - 1];
      end
    end
  end

  // Subregion sums
  // Rows 4 sp + 1 put the sums of rows 4 sp and 4 sp + 1 into the accumulator, and rows 4 sp + 3
  // add the other two rows.
  logic accumulate_row;
  logic finish_row;
  logic jet_column_row;

  assign accumulate_row = token_live[1] & (token_row[1][1:0] == 2'd1);
  assign finish_row = token_live[1] & (token_row[1][1:0] == 2'd3);
  assign jet_column_row = finish_row & (token_row[1][5:2] != 4'd0);

  logic [GROUPS-1:0][14:0] accumulator [STEPS];
  logic [GROUPS-1:0][15:0] subregion_row [STEPS];
  logic [GROUPS-1:0][14:0] accumulated;
  logic [GROUPS-1:0][15:0] previous_chunk;
  logic [GROUPS-1:0][15:0] subregion_sum;

  // Copy the row and step selects for each group
  // The copies load with the patches, so they match token_row[1] and token_step[1] whenever a step
  // is in stage 1. One flop for all groups would drive every bit of the sums below through a buffer
  // tree ahead of the adders.
  logic [GROUPS-1:0]            upper_rows;
  logic [GROUPS-1:0][STEPS-1:0] chunk_select;

  always_ff @(posedge patch_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_rows <= '0;
      chunk_select <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        upper_rows[group] <= word_row[1];
        for (int step = 0; step < STEPS; step++) begin
          chunk_select[group][step] <= (step_index == STEP_BITS'(step));
        end
      end
    end
  end

  // Add the patches to the accumulator and take the chunk below
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      previous_chunk[group] = '0;
      for (int step = 0; step < STEPS; step++) begin
        previous_chunk[group] = previous_chunk[group] | ({16{chunk_select[group][step]}} & subregion_row[step][group]);
      end
      accumulated[group] = '0;
      for (int step = 0; step < STEPS; step++) begin
        accumulated[group] = accumulated[group] | ({15{chunk_select[group][step]}} & accumulator[step][group]);
      end
      accumulated[group] = {15{upper_rows[group]}} & accumulated[group];
      subregion_sum[group] = 16'(add_three({3'b0, accumulated[group]},
                                           {4'b0, patch[4 * group + 1]},
                                           {4'b0, patch[4 * group + 3]}));
    end
  end

  // Keep the accumulator by step
  // Only the sums of rows 4 sp + 1 are read again, at the same step of row 4 sp + 3, so each entry
  // loads at its step of those rows alone.
  for (genvar step = 0; step < STEPS; step++) begin : partial
    logic                    partial_clk;
    logic [GROUPS-1:0][14:0] sums;

    clock_gate u_partial_gate (
      .clk       (clk),
      .enable    (accumulate_row & (token_step[1] == STEP_BITS'(step))),
      .scan_en   (scan_en),
      .gated_clk (partial_clk)
    );

    always_ff @(posedge partial_clk or negedge rst_n) begin
      if (!rst_n) begin
        sums <= '0;
      end else begin
        for (int group = 0; group < GROUPS; group++) begin
          sums[group] <= subregion_sum[group][14:0];
        end
      end
    end

    assign accumulator[step] = sums;
  end

  // Keep the finished subregion row by step
  for (genvar step = 0; step < STEPS; step++) begin : chunk
    logic                    subregion_clk;
    logic [GROUPS-1:0][15:0] subregion_q;

    clock_gate u_subregion_gate (
      .clk       (clk),
      .enable    (finish_row & (token_step[1] == STEP_BITS'(step))),
      .scan_en   (scan_en),
      .gated_clk (subregion_clk)
    );

    always_ff @(posedge subregion_clk or negedge rst_n) begin
      if (!rst_n) begin
        subregion_q <= '0;
      end else begin
        subregion_q <= subregion_sum;
      end
    end

    assign subregion_row[step] = subregion_q;
  end

  // Jet columns
  // A jet patch is four subregions. The pair below in phi is added here from registers, beside the
  // subregion sum, and the pair above joins it in the next stage, so each stage holds one carry chain.
  logic                     jet_column_clk;
  logic [GROUPS-1:0][15:0]  column_upper;
  logic [GROUPS-1:0][16:0]  lower_pair;
  logic [15:0]              lower_last;

  clock_gate u_jet_column_gate (
    .clk       (clk),
    .enable    (jet_column_row),
    .scan_en   (scan_en),
    .gated_clk (jet_column_clk)
  );

  always_ff @(posedge jet_column_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_upper <= '0;
      lower_pair <= '0;
      lower_last <= '0;
    end else begin
      column_upper <= subregion_sum;
      lower_pair[0] <= {1'b0, lower_last} + {1'b0, previous_chunk[0]};
      for (int group = 1; group < GROUPS; group++) begin
        lower_pair[group] <= {1'b0, previous_chunk[group - 1]} + {1'b0, previous_chunk[group]};
      end
      lower_last <= previous_chunk[GROUPS - 1];
    end
  end

  // Add the upper neighbouring subregions
  logic                     jet_write;
  logic [15:0]              upper_last;
  logic [GROUPS-1:0][17:0]  jet_value;

  assign jet_write = token_live[2] & (token_row[2][1:0] == 2'd3) & (token_row[2][5:2] != 4'd0);

  always_comb begin
    jet_value[0] = add_three({1'b0, lower_pair[0]}, {2'b0, upper_last}, {2'b0, column_upper[0]});
    for (int group = 1; group < GROUPS; group++) begin
      jet_value[group] = add_three({1'b0, lower_pair[group]}, {2'b0, column_upper[group - 1]},
                                   {2'b0, column_upper[group]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_last <= '0;
    end else if (jet_write) begin
      upper_last <= column_upper[GROUPS - 1];
    end
  end

  // Jet buffer
  logic [17:0] jet_buffer [JETS];

  for (genvar step = 0; step < STEPS; step++) begin : jet_group
    logic jet_clk;

    clock_gate u_jet_gate (
      .clk       (clk),
      .enable    (jet_write & (token_step[2] == STEP_BITS'(step))),
      .scan_en   (scan_en),
      .gated_clk (jet_clk)
    );

    for (genvar entry = 0; entry < JETS; entry++) begin : slot
      if (entry_step(entry) == step) begin : owned
        logic [17:0] value_q;

        always_ff @(posedge jet_clk or negedge rst_n) begin
          if (!rst_n) begin
            value_q <= '0;
          end else begin
            value_q <= jet_value[entry_lane(entry)];
          end
        end

        assign jet_buffer[entry] = value_q;
      end
    end
  end

  // Send the jet patches in order
  logic [JETS-1:0] jet_ready;
  logic [JETS-1:0] jet_safe;
  logic [3:0]      jet_read;
  logic            jet_first_row;
  logic            jet_last_row;
  logic [3:0]      jet_row_tag;
  logic [7:0]      jet_count;
  logic            jet_first_sent;
  logic            jet_last_sent;

  logic            jet_take;
  logic            jet_first_out;
  logic            jet_last_out;
  logic [17:0]     jet_selected;
  logic [7:0]      jet_number;

  always_comb begin
    jet_take = 1'b0;
    jet_selected = jet_buffer[0];
    for (int entry = 0; entry < JETS; entry++) begin
      if (jet_read == 4'(entry)) begin
        jet_take = jet_ready[entry] & ~(kill & ~jet_safe[entry]);
        jet_selected = jet_buffer[entry];
      end
    end
    jet_first_out = jet_take & jet_first_row & (jet_read == 4'd0);
    jet_last_out = jet_take & jet_last_row & (jet_read == 4'(JETS - 1));
    jet_number = jet_first_out ? 8'd0 : jet_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jet_ready <= '0;
      jet_safe <= '0;
      jet_read <= '0;
      jet_first_row <= 1'b0;
      jet_last_row <= 1'b0;
      jet_row_tag <= '0;
      jet_count <= '0;
      jet_first_sent <= 1'b0;
      jet_last_sent <= 1'b0;
      jet_valid <= 1'b0;
      jet_index <= '0;
      jet_sum <= '0;
      jet_tag <= '0;
    end else begin
      for (int entry = 0; entry < JETS; entry++) begin
        if (jet_write && (token_step[2] == STEP_BITS'(entry_step(entry)))) begin
          jet_ready[entry] <= 1'b1;
          jet_safe[entry] <= token_safe[2] | complete;
        end else begin
          jet_ready[entry] <= jet_ready[entry] & ~(kill & ~jet_safe[entry])
                              & ~(jet_take & (jet_read == 4'(entry)));
          jet_safe[entry] <= jet_safe[entry] | complete;
        end
      end

      // Start a jet row at its first step
      if (jet_write && (token_step[2] == '0)) begin
        jet_read <= '0;
        jet_first_row <= (token_row[2][5:2] == 4'd1);
        jet_last_row <= (token_row[2][5:2] == 4'd15);
        jet_row_tag <= token_tag[2];
      end else if (jet_take) begin
        jet_read <= (jet_read == 4'(JETS - 1)) ? 4'd0 : jet_read + 4'd1;
      end

      if (jet_take) begin
        jet_count <= jet_number + 8'd1;
      end

      jet_first_sent <= jet_first_out;
      jet_last_sent <= jet_last_out;
      jet_valid <= jet_take;
      jet_index <= jet_take ? jet_number : 8'd0;
      jet_sum <= jet_take ? jet_selected : 18'd0;
      jet_tag <= jet_take ? jet_row_tag : 4'd0;
    end
  end

  // Pair output
  // A frame's pair_start waits behind the pairs of the frame before it, at most six, so a
  // four-bit count of waiting starts is enough. A frame that closes short sends no further pairs.
  localparam int ROW_PAIRS = 6;

  logic [ROW_PAIRS-1:0] pair_ready;
  logic [ROW_PAIRS-1:0] pair_safe;
  logic [2:0]           pair_read;
  logic [3:0]           start_count;

  logic                 pair_take;
  logic                 start_take;
  logic [31:0]          pair_selected;

  always_comb begin
    pair_take = 1'b0;
    pair_selected = '0;
    for (int pair = 0; pair < ROW_PAIRS; pair++) begin
      if (pair_read == 3'(pair)) begin
        pair_take = pair_ready[pair] & ~(kill & ~pair_safe[pair]);
        pair_selected = {subregion_row[(2 * pair + 1) / GROUPS][(2 * pair + 1) % GROUPS],
                         subregion_row[(2 * pair) / GROUPS][(2 * pair) % GROUPS]};
      end
    end
    start_take = ~pair_take & (start_count != 4'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ready <= '0;
      pair_safe <= '0;
      pair_read <= '0;
      start_count <= '0;
      pair_start <= 1'b0;
      pair_valid <= 1'b0;
      pair_data <= '0;
    end else begin
      for (int pair = 0; pair < ROW_PAIRS; pair++) begin
        if (finish_row && (token_step[1] == STEP_BITS'(pair / PAIRS))) begin
          pair_ready[pair] <= 1'b1;
          pair_safe[pair] <= token_safe[1] | complete;
        end else begin
          pair_ready[pair] <= pair_ready[pair] & ~(kill & ~pair_safe[pair])
                              & ~(pair_take & (pair_read == 3'(pair)));
          pair_safe[pair] <= pair_safe[pair] | complete;
        end
      end

      if (pair_take) begin
        pair_read <= (pair_read == 3'(ROW_PAIRS - 1)) ? 3'd0 : pair_read + 3'd1;
      end else if (start_take) begin
        pair_read <= '0;
      end

      start_count <= start_count + {3'd0, frame_start} - {3'd0, start_take};

      pair_start <= start_take;
      pair_valid <= pair_take;
      pair_data <= pair_take ? pair_selected : 32'd0;
    end
  end

  // Gamma maximum trees
  // A node keeps the largest energy below it in bits 13:0 and that patch's lane among its own
  // leaves above them. Every pair of children is compared at once and a tie keeps the lower lane.
  // At the first step of a row lane 0 has no patch, so it loses to every other lane there.
  if (SIZE_A > 1) begin : lane_zero
    logic first_step;

    always_ff @(posedge patch_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_step <= 1'b0;
      end else begin
        first_step <= (step_index == '0);
      end
    end
  end

  for (genvar stage = 1; stage <= TREE_STAGES; stage++) begin : tree_gate
    logic tree_clk;

    clock_gate u_tree_gate (
      .clk       (clk),
      .enable    (token_valid[stage]),
      .scan_en   (scan_en),
      .gated_clk (tree_clk)
    );
  end

  for (genvar side = 0; side < 2; side++) begin : tree
    localparam int SIZE = (side == 0) ? SIZE_A : SIZE_B;
    localparam int FIRST = (side == 0) ? 0 : SIZE_A;

    for (genvar stage = 0; stage <= TREE_STAGES; stage++) begin : level
      for (genvar node = 0; node < nodes_at(SIZE, stage); node++) begin : branch
        localparam int BITS = 14 + levels_for(leaves_under(SIZE, stage, node));
        logic [BITS-1:0] value;

        if (stage == 0) begin : leaf
          assign value = patch[FIRST + node];
        end else begin : reduce
          localparam int LEAVES = leaves_under(SIZE, stage, node);
          localparam int SPAN = 1 << (2 * (stage - 1));
          localparam int CHILDREN = (LEAVES + SPAN - 1) / SPAN;
          logic [BITS-1:0] child [4];
          logic [BITS-1:0] best;

          // Place each child's lane in this node
          for (genvar index = 0; index < 4; index++) begin : place
            if (index < CHILDREN) begin : present
              logic [BITS-1:0] below;
              assign below = BITS'(level[stage - 1].branch[4 * node + index].value);
              if (BITS == 14) begin : single
                assign child[index] = below;
              end else begin : offset
                assign child[index] = {below[BITS-1:14] + (BITS - 14)'(index * SPAN), below[13:0]};
              end
            end else begin : absent
              assign child[index] = '0;
            end
          end

          // Drop lane 0 at the first step of a row
          logic skip_first;

          if ((side == 0) && (stage == 1) && (node == 0) && (SIZE_A > 1)) begin : first_lane
            assign skip_first = lane_zero.first_step;
          end else begin : other_lanes
            assign skip_first = 1'b0;
          end

          // Compare every pair of children
          // A child wins when it beats every lower child and no higher child beats it.
          logic [3:0] larger [4];
          logic [3:0] wins;

          always_comb begin
            for (int high = 0; high < 4; high++) begin
              for (int low = 0; low < 4; low++) begin
                larger[high][low] = (low < high) && (high < CHILDREN) && (child[high][13:0] > child[low][13:0]);
              end
            end
            for (int index = 0; index < 4; index++) begin
              wins[index] = (index < CHILDREN);
              for (int low = 0; low < index; low++) begin
                wins[index] = wins[index] & (larger[index][low] | ((low == 0) & skip_first));
              end
              for (int high = index + 1; high < 4; high++) begin
                wins[index] = wins[index] & ~larger[high][index];
              end
            end
            wins[0] = wins[0] & ~skip_first;
          end

          // Take the winner
          always_comb begin
            best = '0;
            for (int index = 0; index < 4; index++) begin
              best = best | ({BITS{wins[index]}} & child[index]);
            end
          end

          always_ff @(posedge tree_gate[stage].tree_clk or negedge rst_n) begin
            if (!rst_n) begin
              value <= '0;
            end else begin
              value <= best;
            end
          end
        end
      end
    end
  end

  // Regional maxima
  // Each half of the current region row keeps its largest patch. Side A comes first in stream order.
  logic                  gamma_live;
  logic                  gamma_step;
  logic                  region_done;
  logic [STEP_BITS-1:0]  gamma_step_index;
  logic [5:0]            gamma_row;
  logic [5:0]            eta_base;
  logic [13:0]           energy_a;
  logic [13:0]           energy_b;
  logic [4:0]            lane_a;
  logic [4:0]            lane_b;
  logic                  valid_a;
  logic                  half_a;
  logic                  half_b;
  logic [1:0]            merged_valid;
  logic [13:0]           merged_energy [2];
  logic [5:0]            merged_eta [2];
  logic [1:0]            region_update;
  logic [1:0]            region_complete;

  logic [13:0]           run_energy [2];
  logic [5:0]            run_eta [2];
  logic [5:0]            run_phi [2];
  logic [1:0]            fresh;
  logic [1:0]            pending;
  logic [1:0]            pending_safe;
  logic [3:0]            pending_row [2];
  logic [3:0]            pending_tag [2];

  assign gamma_live = token_live[DEPTH];
  assign gamma_row = token_row[DEPTH];
  assign gamma_step_index = token_step[DEPTH];
  assign gamma_step = gamma_live & (gamma_row != 6'd0);
  assign region_done = ((gamma_row[1:0] == 2'd0) & (gamma_row != 6'd0)) | (gamma_row == 6'd63);
  assign eta_base = 6'(COLUMNS * int'(gamma_step_index) - 1);
  assign half_a = (COLUMNS * int'(gamma_step_index) - 1) >= 24;
  assign half_b = (COLUMNS * int'(gamma_step_index) - 1 + SPLIT) >= 24;

  // Take the winner of each side
  logic [4:0] offset_a;
  logic [4:0] offset_b;

  assign energy_a = tree[0].level[TREE_STAGES].branch[0].value[13:0];
  assign energy_b = tree[1].level[TREE_STAGES].branch[0].value[13:0];
  assign valid_a = (SIZE_A > 1) || (gamma_step_index != '0);

  if (SIZE_A > 1) begin : lanes_a
    assign offset_a = 5'(tree[0].level[TREE_STAGES].branch[0].value[LANE_BITS_A+13:14]);
  end else begin : single_a
    assign offset_a = 5'd0;
  end

  assign offset_b = 5'(tree[1].level[TREE_STAGES].branch[0].value[LANE_BITS_B+13:14]);
  assign lane_a = offset_a;
  assign lane_b = 5'(SIZE_A) + offset_b;

  // Compare both sides and both running maxima at once
  logic       b_over_a;
  logic [1:0] a_over_run;
  logic [1:0] b_over_run;
  logic [5:0] eta_a;
  logic [5:0] eta_b;

  assign b_over_a = energy_b > energy_a;
  assign eta_a = eta_base + {1'b0, lane_a};
  assign eta_b = eta_base + {1'b0, lane_b};

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic take_a;
      logic take_b;
      logic pick_b;
      a_over_run[half] = energy_a > run_energy[half];
      b_over_run[half] = energy_b > run_energy[half];
      take_a = valid_a & (half_a == half[0]);
      take_b = (half_b == half[0]);
      pick_b = take_b & (~take_a | b_over_a);
      merged_valid[half] = take_a | take_b;
      merged_energy[half] = pick_b ? energy_b : energy_a;
      merged_eta[half] = pick_b ? eta_b : eta_a;
      region_update[half] = gamma_step & merged_valid[half]
                            & (fresh[half] | (pick_b ? b_over_run[half] : a_over_run[half]));
    end
    region_complete[0] = gamma_step & region_done & (gamma_step_index == STEP_BITS'(ZERO_LAST_STEP));
    region_complete[1] = gamma_step & region_done & (gamma_step_index == STEP_BITS'(STEPS - 1));
  end

  // Send the candidates in order
  logic        cand_take;
  logic        cand_half;
  logic [4:0]  cand_number;
  logic        cand_first_out;
  logic [13:0] gamma_max;
  logic [13:0] gamma_max_next;
  logic [1:0]  pending_live;

  assign pending_live = pending & ~({2{kill}} & ~pending_safe);
  assign cand_take = pending_live[0] | pending_live[1];
  assign cand_half = ~pending_live[0];
  assign cand_number = {pending_row[cand_half], cand_half};
  assign cand_first_out = cand_take & (cand_number == 5'd0);
  assign gamma_max_next = (cand_first_out || (run_energy[cand_half] > gamma_max)) ? run_energy[cand_half] : gamma_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        run_energy[half] <= '0;
        run_eta[half] <= '0;
        run_phi[half] <= '0;
        pending_row[half] <= '0;
        pending_tag[half] <= '0;
      end
      fresh <= '1;
      pending <= '0;
      pending_safe <= '0;
      gamma_max <= '0;
      cand_valid <= 1'b0;
      cand_region <= '0;
      cand_energy <= '0;
      cand_eta <= '0;
      cand_phi <= '0;
      cand_tag <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (region_update[half]) begin
          run_energy[half] <= merged_energy[half];
          run_eta[half] <= merged_eta[half];
          run_phi[half] <= gamma_row - 6'd1;
        end

        // Restart at a frame's first row and after each region row
        if (region_complete[half] || (gamma_live && (gamma_row == 6'd0))) begin
          fresh[half] <= 1'b1;
        end else if (gamma_step && merged_valid[half]) begin
          fresh[half] <= 1'b0;
        end

        if (region_complete[half]) begin
          pending[half] <= 1'b1;
          pending_safe[half] <= token_safe[DEPTH] | complete;
          pending_row[half] <= 4'((gamma_row - 6'd1) >> 2);
          pending_tag[half] <= token_tag[DEPTH];
        end else begin
          pending[half] <= pending_live[half] & ~(cand_take & (cand_half == half[0]));
          pending_safe[half] <= pending_safe[half] | complete;
        end
      end

      if (cand_take) begin
        gamma_max <= gamma_max_next;
      end

      cand_valid <= cand_take;
      cand_region <= cand_take ? cand_number : 5'd0;
      cand_energy <= cand_take ? run_energy[cand_half] : 14'd0;
      cand_eta <= cand_take ? run_eta[cand_half] : 6'd0;
      cand_phi <= cand_take ? run_phi[cand_half] : 6'd0;
      cand_tag <= cand_take ? pending_tag[cand_half] : 4'd0;
    end
  end

  // Largest jet patch
  // Taken from the jet output register, so the 11-way read select stays out of the compare.
  logic [17:0] jet_max;
  logic [17:0] jet_max_next;

  assign jet_max_next = (jet_first_sent || (jet_sum > jet_max)) ? jet_sum : jet_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jet_max <= '0;
    end else if (jet_valid) begin
      jet_max <= jet_max_next;
    end
  end

  // Frame result
  // The last candidate always leaves before the last jet patch, whose path is longer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_max_jet <= '0;
      result_max_gamma <= '0;
      result_tag <= '0;
    end else begin
      result_valid <= jet_last_sent;
      result_max_jet <= jet_last_sent ? jet_max_next : 18'd0;
      result_max_gamma <= jet_last_sent ? gamma_max : 14'd0;
      result_tag <= jet_last_sent ? jet_tag : 4'd0;
    end
  end

endmodule
