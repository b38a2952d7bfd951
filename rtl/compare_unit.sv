// Trigger compare unit

module compare_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic         frame_end,
  input  logic         frame_short,
  input  logic         stray,
  input  logic [15:0]  local_count,
  input  logic [3:0]   word_tag,
  input  logic [15:0]  tx_count,
  input  logic [240:0] cfg_pending,
  input  logic         cfg_pending_valid,
  input  logic         result_valid,
  input  logic [17:0]  result_max_jet,
  input  logic [13:0]  result_max_gamma,
  input  logic [3:0]   result_tag,
  input  logic         presult_valid,
  input  logic         presult_entry,
  input  logic [17:0]  presult_median,
  input  logic [7:0]   presult_npatches,
  input  logic [1:0]   presult_status,
  input  logic [15:0]  presult_count,
  output logic         frame_entry,
  output logic [240:0] cfg_entry0,
  output logic [240:0] cfg_entry1,
  output logic         trg_valid,
  output logic [3:0]   trg_event,
  output logic         trg_jet_low,
  output logic         trg_jet_high,
  output logic         trg_gamma_low,
  output logic         trg_gamma_high,
  output logic         trg_error,
  output logic         desc_valid,
  output logic [3:0]   desc_tag,
  output logic [15:0]  desc_local_count,
  output logic [15:0]  desc_pair_count,
  output logic [7:0]   desc_flags,
  output logic [3:0]   desc_bits,
  output logic [17:0]  desc_median,
  output logic [7:0]   desc_npatches,
  output logic [63:0]  desc_thresholds
);

  // Ring map reset values: mask and thresholds all ones, wait 70, busy level 2
  localparam logic [240:0] RESET_VALUES = {{229{1'b1}}, 7'd70, 3'd2, 1'b0, 1'b0};

  localparam int QUEUE_DEPTH = 10;
  localparam logic [3:0] QUEUE_LAST = 4'd9;
  localparam logic [3:0] SHORT_LIMIT = 4'd8;
  localparam int RECORD_BITS = 41;

  // Match engine results by frame order, so the tag goes unused
  logic unused_result_tag;
  assign unused_result_tag = ^result_tag;

  // Open frame record
  logic        open_valid;
  logic        open_entry;
  logic [15:0] open_local_count;
  logic [15:0] open_pair_count;
  logic [3:0]  open_tag;
  logic        open_long;
  logic        open_overflow;
  logic        open_enable;

  // Pending error flags for the next event
  logic long_pending;
  logic overflow_pending;

  // Configuration entries
  logic [240:0] entry_config [2];
  logic [1:0]   entry_busy;
  logic [1:0]   entry_taken;
  logic [1:0]   entry_free;
  logic         new_entry;
  logic [240:0] start_config;
  logic         start_enable;

  // Event closings
  logic close_complete;
  logic close_short;
  logic push_short;
  logic drop_short;
  logic push_event;

  // Event queue
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic [3:0]  queue_count;
  logic [3:0]  short_count;
  logic [RECORD_BITS-1:0] push_record;
  logic [RECORD_BITS-1:0] row_record [16];
  logic [RECORD_BITS-1:0] head_record;
  logic        head_complete;
  logic        head_entry;
  logic [15:0] head_local_count;
  logic [15:0] head_pair_count;
  logic [3:0]  head_tag;
  logic        head_long;
  logic        head_overflow;
  logic        head_enable;
  logic        head_ready;
  logic        issue;

  // Result order of complete events
  logic [1:0] order_count;
  logic       order_first;
  logic       order_second;
  logic       store_result;

  // Entry results
  logic [1:0]  result_done;
  logic [1:0]  presult_done;
  logic [17:0] entry_jet      [2];
  logic [13:0] entry_gamma    [2];
  logic [17:0] entry_median   [2];
  logic [7:0]  entry_npatches [2];
  logic [1:0]  entry_status   [2];
  logic [15:0] entry_count    [2];
  logic [18:0] entry_jet_difference   [2];
  logic [14:0] entry_gamma_difference [2];

  // Issue stage
  logic        issue_valid;
  logic        issue_short;
  logic        issue_entry;
  logic [15:0] issue_local_count;
  logic [15:0] issue_pair_count;
  logic [3:0]  issue_tag;
  logic        issue_long;
  logic        issue_overflow;
  logic        issue_enable;

  // Subtract stage
  logic        reduce_valid;
  logic        reduce_short;
  logic        reduce_entry;
  logic [15:0] reduce_local_count;
  logic [15:0] reduce_pair_count;
  logic [3:0]  reduce_tag;
  logic        reduce_long;
  logic        reduce_overflow;
  logic        reduce_enable;
  logic [18:0] jet_reduced;
  logic [14:0] gamma_reduced;

  // Compare stage
  logic [63:0] thresholds;
  logic [17:0] jet_low;
  logic [17:0] jet_high;
  logic [13:0] gamma_low;
  logic [13:0] gamma_high;
  logic [3:0]  pass_bits;
  logic [1:0]  status;
  logic        desc_entry;
  logic        desc_short;
  logic        release_entry;

  // Close the open frame
  assign close_complete = open_valid & frame_end & ~frame_short;
  assign close_short    = open_valid & frame_end & frame_short;
  assign push_short     = close_short & (short_count != SHORT_LIMIT);
  assign drop_short     = close_short & (short_count == SHORT_LIMIT);
  assign push_event     = close_complete | push_short;

  // Free the entry of a leaving trigger or a short frame
  assign release_entry = desc_valid & ~desc_short;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_free[e] = ~entry_busy[e]
                    | (release_entry & (desc_entry == e[0]))
                    | (close_short & (open_entry == e[0]));
    end
  end

  // Take the other entry when it is free
  assign new_entry   = entry_free[~open_entry] ? ~open_entry : open_entry;
  assign frame_entry = frame_start ? new_entry : open_entry;

  // Load the reset values until a transfer has arrived
  assign start_config = cfg_pending_valid ? cfg_pending : RESET_VALUES;
  assign start_enable = start_config[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_busy <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        entry_busy[e] <= entry_taken[e] | ~entry_free[e];
      end
    end
  end

  // Configuration entry registers
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic entry_clk;
    logic [240:0] entry_value;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_taken[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_value <= '0;
      end else begin
        entry_value <= start_config;
      end
    end

    assign entry_config[e] = entry_value;
  end

  // Show the count leader bit of a starting frame at once
  // The entry registers load at the end of the frame_start cycle, but the
  // partner receiver pairs headers in that cycle and needs the new frame's
  // count leader bit then. The other fields are read later.
  assign entry_taken[0] = frame_start & ~new_entry;
  assign entry_taken[1] = frame_start & new_entry;

  assign cfg_entry0 = {entry_config[0][240:2], entry_taken[0] ? start_config[1] : entry_config[0][1], entry_config[0][0]};
  assign cfg_entry1 = {entry_config[1][240:2], entry_taken[1] ? start_config[1] : entry_config[1][1], entry_config[1][0]};

  // Record the frame that starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid       <= 1'b0;
      open_entry       <= 1'b1;
      open_local_count <= '0;
      open_pair_count  <= '0;
      open_tag         <= '0;
      open_long        <= 1'b0;
      open_overflow    <= 1'b0;
      open_enable      <= 1'b0;
      long_pending     <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      if (frame_start) begin
        open_valid       <= 1'b1;
        open_entry       <= new_entry;
        open_local_count <= local_count;
        open_pair_count  <= tx_count;
        open_tag         <= word_tag;
        open_long        <= long_pending;
        open_overflow    <= overflow_pending | drop_short;
        open_enable      <= start_enable;
      end else if (frame_end) begin
        open_valid <= 1'b0;
      end

      if (frame_start) begin
        long_pending <= 1'b0;
      end else if (stray) begin
        long_pending <= 1'b1;
      end

      if (frame_start) begin
        overflow_pending <= 1'b0;
      end else if (drop_short) begin
        overflow_pending <= 1'b1;
      end
    end
  end

  // Queue rows in event order
  assign push_record = {close_complete, open_entry, open_local_count, open_pair_count,
                        open_tag, open_long, open_overflow, open_enable};

  for (genvar row = 0; row < QUEUE_DEPTH; row++) begin : gen_row
    logic row_clk;
    logic [RECORD_BITS-1:0] row_value;

    clock_gate u_row_gate (
      .clk       (clk),
      .enable    (push_event & (queue_write == row[3:0])),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        row_value <= '0;
      end else begin
        row_value <= push_record;
      end
    end

    assign row_record[row] = row_value;
  end

  // Fill the unused pointer codes so the head read stays defined
  for (genvar row = QUEUE_DEPTH; row < 16; row++) begin : gen_spare_row
    assign row_record[row] = '0;
  end

  assign head_record = row_record[queue_read];
  assign {head_complete, head_entry, head_local_count, head_pair_count,
          head_tag, head_long, head_overflow, head_enable} = head_record;

  // Issue the head once its results are in
  assign head_ready    = ~head_complete | (result_done[head_entry] & presult_done[head_entry]);
  assign issue         = (queue_count != 4'd0) & head_ready;

  // Move the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      short_count <= '0;
    end else begin
      if (push_event) begin
        queue_write <= (queue_write == QUEUE_LAST) ? 4'd0 : queue_write + 4'd1;
      end

      if (issue) begin
        queue_read <= (queue_read == QUEUE_LAST) ? 4'd0 : queue_read + 4'd1;
      end

      queue_count <= queue_count + {3'd0, push_event} - {3'd0, issue};
      short_count <= short_count + {3'd0, push_short} - {3'd0, issue & ~head_complete};
    end
  end

  // Match engine results to complete events in order
  assign store_result = result_valid & (order_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count  <= '0;
      order_first  <= 1'b0;
      order_second <= 1'b0;
    end else begin
      case ({close_complete, store_result})
        2'b10: begin
          order_count <= order_count + 2'd1;
          if (order_count == 2'd0) begin
            order_first <= open_entry;
          end else begin
            order_second <= open_entry;
          end
        end
        2'b01: begin
          order_count <= order_count - 2'd1;
          order_first <= order_second;
        end
        2'b11: begin
          if (order_count == 2'd1) begin
            order_first <= open_entry;
          end else begin
            order_first  <= order_second;
            order_second <= open_entry;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Entry result registers
  for (genvar e = 0; e < 2; e++) begin : gen_result
    logic result_clk;
    logic presult_clk;
    logic result_load;
    logic presult_load;
    logic [17:0] jet_value;
    logic [13:0] gamma_value;
    logic [17:0] median_value;
    logic [7:0]  npatches_value;
    logic [1:0]  status_value;
    logic [15:0] count_value;

    assign result_load  = store_result & (order_first == e[0]);
    assign presult_load = presult_valid & (presult_entry == e[0]);

    clock_gate u_result_gate (
      .clk       (clk),
      .enable    (result_load),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
      if (!rst_n) begin
        jet_value   <= '0;
        gamma_value <= '0;
      end else begin
        jet_value   <= result_max_jet;
        gamma_value <= result_max_gamma;
      end
    end

    clock_gate u_presult_gate (
      .clk       (clk),
      .enable    (presult_load),
      .scan_en   (scan_en),
      .gated_clk (presult_clk)
    );

    always_ff @(posedge presult_clk or negedge rst_n) begin
      if (!rst_n) begin
        median_value   <= '0;
        npatches_value <= '0;
        status_value   <= '0;
        count_value    <= '0;
      end else begin
        median_value   <= presult_median;
        npatches_value <= presult_npatches;
        status_value   <= presult_status;
        count_value    <= presult_count;
      end
    end

    assign entry_jet[e]      = jet_value;
    assign entry_gamma[e]    = gamma_value;
    assign entry_median[e]   = median_value;
    assign entry_npatches[e] = npatches_value;
    assign entry_status[e]   = status_value;
    assign entry_count[e]    = count_value;

    // Subtract the pileup density once the results are in, keeping the sign
    // An event issues at the earliest a cycle after its last result loads,
    // and its results hold until its trigger leaves, so the difference is
    // ready when the event reaches the subtract stage.
    logic [18:0] jet_difference;
    logic [14:0] gamma_difference;

    // Clock the difference only in the cycle after a result loads
    // The results hold otherwise, so every other load would repeat the same value.
    logic difference_load;
    logic difference_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        difference_load <= 1'b0;
      end else begin
        difference_load <= result_load | presult_load;
      end
    end

    clock_gate u_difference_gate (
      .clk       (clk),
      .enable    (difference_load),
      .scan_en   (scan_en),
      .gated_clk (difference_clk)
    );

    always_ff @(posedge difference_clk or negedge rst_n) begin
      if (!rst_n) begin
        jet_difference   <= '0;
        gamma_difference <= '0;
      end else begin
        jet_difference   <= {1'b0, jet_value} - {1'b0, median_value};
        gamma_difference <= {1'b0, gamma_value} - {1'b0, median_value[17:4]};
      end
    end

    assign entry_jet_difference[e]   = jet_difference;
    assign entry_gamma_difference[e] = gamma_difference;

    // Clear the flags when a new frame takes the entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_done[e]  <= 1'b0;
        presult_done[e] <= 1'b0;
      end else begin
        if (entry_taken[e]) begin
          result_done[e] <= 1'b0;
        end else if (result_load) begin
          result_done[e] <= 1'b1;
        end

        if (entry_taken[e]) begin
          presult_done[e] <= 1'b0;
        end else if (presult_load) begin
          presult_done[e] <= 1'b1;
        end
      end
    end
  end

  // Issue stage
  // The fields of this stage and the next two are clocked only when an event moves into them,
  // since every reader takes them under the stage's valid.
  logic issue_clk;

  clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_short       <= 1'b0;
      issue_entry       <= 1'b0;
      issue_local_count <= '0;
      issue_pair_count  <= '0;
      issue_tag         <= '0;
      issue_long        <= 1'b0;
      issue_overflow    <= 1'b0;
      issue_enable      <= 1'b0;
    end else begin
      issue_short       <= ~head_complete;
      issue_entry       <= head_entry;
      issue_local_count <= head_local_count;
      issue_pair_count  <= head_complete ? entry_count[head_entry] : head_pair_count;
      issue_tag         <= head_tag;
      issue_long        <= head_long;
      issue_overflow    <= head_overflow;
      issue_enable      <= head_enable;
    end
  end

  // Subtract stage
  logic reduce_clk;

  clock_gate u_reduce_gate (
    .clk       (clk),
    .enable    (issue_valid),
    .scan_en   (scan_en),
    .gated_clk (reduce_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= issue_valid;
    end
  end

  always_ff @(posedge reduce_clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_short       <= 1'b0;
      reduce_entry       <= 1'b0;
      reduce_local_count <= '0;
      reduce_pair_count  <= '0;
      reduce_tag         <= '0;
      reduce_long        <= 1'b0;
      reduce_overflow    <= 1'b0;
      reduce_enable      <= 1'b0;
      jet_reduced        <= '0;
      gamma_reduced      <= '0;
    end else begin
      reduce_short       <= issue_short;
      reduce_entry       <= issue_entry;
      reduce_local_count <= issue_local_count;
      reduce_pair_count  <= issue_pair_count;
      reduce_tag         <= issue_tag;
      reduce_long        <= issue_long;
      reduce_overflow    <= issue_overflow;
      reduce_enable      <= issue_enable;
      jet_reduced        <= entry_jet_difference[issue_entry];
      gamma_reduced      <= entry_gamma_difference[issue_entry];
    end
  end

  // Compare against the event's thresholds
  // A negative difference stands for 0, which passes only a threshold of 0.
  assign thresholds = reduce_entry ? cfg_entry1[75:12] : cfg_entry0[75:12];
  assign jet_low    = thresholds[63:46];
  assign jet_high   = thresholds[45:28];
  assign gamma_low  = thresholds[27:14];
  assign gamma_high = thresholds[13:0];

  assign pass_bits[0] = jet_reduced[18] ? (jet_low == 18'd0) : (jet_reduced[17:0] >= jet_low);
  assign pass_bits[1] = jet_reduced[18] ? (jet_high == 18'd0) : (jet_reduced[17:0] >= jet_high);
  assign pass_bits[2] = gamma_reduced[14] ? (gamma_low == 14'd0) : (gamma_reduced[13:0] >= gamma_low);
  assign pass_bits[3] = gamma_reduced[14] ? (gamma_high == 14'd0) : (gamma_reduced[13:0] >= gamma_high);

  assign status = reduce_short ? 2'd0 : entry_status[reduce_entry];

  // Event descriptor
  logic desc_clk;

  clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (reduce_valid),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= reduce_valid;
    end
  end

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_entry       <= 1'b0;
      desc_short       <= 1'b0;
      desc_tag         <= '0;
      desc_local_count <= '0;
      desc_pair_count  <= '0;
      desc_flags       <= '0;
      desc_bits        <= '0;
      desc_median      <= '0;
      desc_npatches    <= '0;
      desc_thresholds  <= '0;
    end else begin
      desc_entry       <= reduce_entry;
      desc_short       <= reduce_short;
      desc_tag         <= reduce_tag;
      desc_local_count <= reduce_local_count;
      desc_pair_count  <= reduce_pair_count;
      desc_flags[0]    <= reduce_tag[3] & ~reduce_short;
      desc_flags[1]    <= reduce_short;
      desc_flags[2]    <= reduce_long;
      desc_flags[3]    <= status == 2'd1;
      desc_flags[4]    <= status == 2'd2;
      desc_flags[5]    <= status == 2'd3;
      desc_flags[6]    <= reduce_enable;
      desc_flags[7]    <= reduce_overflow;
      desc_bits        <= (reduce_short | ~reduce_enable) ? 4'd0 : pass_bits;
      desc_median      <= reduce_short ? 18'd0 : entry_median[reduce_entry];
      desc_npatches    <= reduce_short ? 8'd0 : entry_npatches[reduce_entry];
      desc_thresholds  <= thresholds;
    end
  end

  // Trigger output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trg_valid      <= 1'b0;
      trg_event      <= '0;
      trg_jet_low    <= 1'b0;
      trg_jet_high   <= 1'b0;
      trg_gamma_low  <= 1'b0;
      trg_gamma_high <= 1'b0;
      trg_error      <= 1'b0;
    end else begin
      trg_valid      <= desc_valid;
      trg_event      <= desc_valid ? desc_local_count[3:0] : 4'd0;
      trg_jet_low    <= desc_valid & desc_bits[0];
      trg_jet_high   <= desc_valid & desc_bits[1];
      trg_gamma_low  <= desc_valid & desc_bits[2];
      trg_gamma_high <= desc_valid & desc_bits[3];
      trg_error      <= desc_valid & ((|desc_flags[5:1]) | desc_flags[7]);
    end
  end

endmodule
