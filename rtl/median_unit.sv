// Partner median unit

module median_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         patch_write,
  input  logic [3:0]   patch_row,
  input  logic [2:0]   patch_slot,
  input  logic [17:0]  patch_low,
  input  logic [17:0]  patch_high,
  input  logic         search_start,
  input  logic [164:0] search_mask,
  output logic         search_busy,
  output logic         result_valid,
  output logic [17:0]  result_median,
  output logic [7:0]   result_npatches
);

  localparam int PATCHES = 165;
  localparam int ROWS = 15;
  localparam int COLUMNS = 11;
  localparam int GROUPS = 5;
  localparam int GROUP_SIZE = 33;
  localparam logic [5:0] LAST_PHASE = 6'd36;

  // Count the ones of one group
  function automatic logic [5:0] count_group(input logic [GROUP_SIZE-1:0] bits);
    logic [1:0] pair_sum [16];
    logic [2:0] quad_sum [8];
    logic [3:0] oct_sum  [4];
    logic [4:0] half_sum [2];
    for (int i = 0; i < 16; i++) begin
      pair_sum[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      oct_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      half_sum[i] = {1'b0, oct_sum[2*i]} + {1'b0, oct_sum[2*i+1]};
    end
    return {1'b0, half_sum[0]} + {1'b0, half_sum[1]} + {5'd0, bits[32]};
  endfunction

  // Search state
  logic                     busy;
  logic [5:0]               phase;
  logic [GROUPS-1:0]        count_all;
  logic                     load_total;
  logic                     decide;
  logic                     last_step;
  logic [PATCHES-1:0]       candidate;
  logic [PATCHES-1:0]       top_bit;
  logic [PATCHES-1:0]       counted;
  logic [5:0]               group_count [GROUPS];
  logic [6:0]               pair_count [2];
  logic [5:0]               last_count;
  logic [7:0]               total;
  logic [7:0]               rank;
  logic [7:0]               rank_start;
  logic [7:0]               rank_next;
  logic [7:0]               group_rank [GROUPS];
  logic [GROUPS-1:0]        group_one;
  logic [PATCHES-1:0]       decision;
  logic [7:0]               npatches;
  logic                     empty;
  logic                     bit_one;
  logic [16:0]              median_bits;
  logic [17:0]              median_next;

  // Decode the phase one cycle ahead
  // The phase flags drive about 3,500 loads, so they come straight from flops.
  // count_all has a copy for each group to keep its load small.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_all  <= '0;
      load_total <= 1'b0;
      decide     <= 1'b0;
      last_step  <= 1'b0;
    end else begin
      count_all  <= {GROUPS{search_start}};
      load_total <= count_all[0];
      decide     <= busy & ~search_start & ~last_step & phase[0];
      last_step  <= busy & ~search_start & (phase == LAST_PHASE - 6'd1);
    end
  end

  // Keep last_step's input low in reset, so that a clock edge in reset clears it
  assert property (@(posedge clk) rst_n || !(busy && !search_start && phase == LAST_PHASE - 6'd1));

  // Decode the write position
  logic [ROWS-1:0] row_select;
  logic [5:0]      slot_select;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_select[r] = patch_write & (patch_row == r[3:0]);
    end
    for (int s = 0; s < 6; s++) begin
      slot_select[s] = (patch_slot == s[2:0]);
    end
  end

  // Patch array
  // Each entry shifts left by one bit in every decision cycle, so bit 17
  // always holds the bit under test. The D pins of an entry see the patch bus
  // only while the patch row is its own, and its shifted value otherwise, so
  // that they keep still while the bus moves for other rows and the entry's
  // clock is stopped.
  for (genvar p = 0; p < PATCHES; p++) begin : gen_patch
    localparam int ROW = p / COLUMNS;
    localparam int COLUMN = p % COLUMNS;
    localparam int SLOT = (COLUMN + 1) / 2;
    localparam bit FROM_LOW = (COLUMN % 2) == 1;

    logic        load;
    logic        patch_clk;
    logic [17:0] value;

    assign load = row_select[ROW] & slot_select[SLOT];

    clock_gate u_patch_gate (
      .clk       (clk),
      .enable    (load | decide),
      .scan_en   (scan_en),
      .gated_clk (patch_clk)
    );

    always_ff @(posedge patch_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (decide || patch_row != ROW[3:0]) begin
        value <= {value[16:0], 1'b0};
      end else begin
        value <= FROM_LOW ? patch_low : patch_high;
      end
    end

    assign top_bit[p] = value[17];
  end

  // Clock of the search registers
  // Every register on this clock changes only in a search or, for the result
  // flag and the rank copies, in the cycle after it, so the gate opens in
  // those cycles alone.
  logic search_clk;

  clock_gate u_search_gate (
    .clk       (clk),
    .enable    (busy | result_valid),
    .scan_en   (scan_en),
    .gated_clk (search_clk)
  );

  // Count candidates in groups
  // Phase 0 counts every candidate to give N; later phases count the
  // candidates whose bit under test is 0. Pairs of groups are added before
  // the register, which leaves the decision cycle a sum of three.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      counted[g*GROUP_SIZE +: GROUP_SIZE] = candidate[g*GROUP_SIZE +: GROUP_SIZE]
                                          & ~(top_bit[g*GROUP_SIZE +: GROUP_SIZE] & {GROUP_SIZE{~count_all[g]}});
      group_count[g] = count_group(counted[g*GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count[0] <= '0;
      pair_count[1] <= '0;
      last_count    <= '0;
    end else if (busy) begin
      pair_count[0] <= {1'b0, group_count[0]} + {1'b0, group_count[1]};
      pair_count[1] <= {1'b0, group_count[2]} + {1'b0, group_count[3]};
      last_count    <= group_count[4];
    end
  end

  // Add the counts
  assign total = {1'b0, pair_count[0]} + {1'b0, pair_count[1]} + {2'd0, last_count};

  // Decide the bit under test
  // Each group compares against its own copy of the rank, so that one
  // decision drives only the 33 candidate flags of its group.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_one[g] = (total <= group_rank[g]);
      decision[g*GROUP_SIZE +: GROUP_SIZE] = {GROUP_SIZE{group_one[g]}};
    end
  end

  assign bit_one     = (total <= rank);
  assign median_next = {median_bits, bit_one};

  // Candidate flags
  logic candidate_clk;

  clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (search_start | decide),
    .scan_en   (scan_en),
    .gated_clk (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
    end else if (search_start) begin
      candidate <= search_mask;
    end else begin
      candidate <= candidate & ~(top_bit ^ decision);
    end
  end

  // Step the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      phase <= '0;
    end else begin
      if (search_start) begin
        busy  <= 1'b1;
        phase <= '0;
      end else if (last_step) begin
        busy  <= 1'b0;
      end else if (busy) begin
        phase <= phase + 6'd1;
      end
    end
  end

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      npatches    <= '0;
      empty       <= 1'b0;
      median_bits <= '0;
    end else begin
      if (load_total) begin
        npatches <= total;
        empty    <= (total == 8'd0);
      end

      if (decide) begin
        median_bits <= median_next[16:0];
      end
    end
  end

  // Rank of the lower median, floor((N - 1) / 2)
  assign rank_start = (total - 8'd1) >> 1;

  always_comb begin
    rank_next = rank;
    if (load_total) begin
      rank_next = rank_start;
    end else if (decide & bit_one) begin
      rank_next = rank - total;
    end
  end

  // Rank registers, one for the bit decision and one for each group
  // The group copies follow the rank a cycle late, which is in time because
  // decisions come every other cycle. The first decision follows load_total
  // at once, so the copies take the start value directly.
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      rank <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_rank[g] <= '0;
      end
    end else begin
      rank <= rank_next;
      for (int g = 0; g < GROUPS; g++) begin
        group_rank[g] <= load_total ? rank_start : rank;
      end
    end
  end

  // Result registers
  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid    <= 1'b0;
      result_median   <= '0;
      result_npatches <= '0;
    end else begin
      result_valid <= last_step;
      if (last_step) begin
        result_median   <= empty ? 18'd0 : median_next;
        result_npatches <= npatches;
      end
    end
  end

  assign search_busy = busy;

endmodule
