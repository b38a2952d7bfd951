// Partner link sender

module partner_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [15:0] tx_count,
  input  logic        pair_start,
  input  logic        pair_valid,
  input  logic [31:0] pair_data,
  output logic [31:0] ptx_data,
  output logic        ptx_valid,
  output logic        ptx_sof
);

  localparam logic [15:0] HEADER_MARK = 16'hA55A;
  localparam int COUNT_DEPTH = 8;
  localparam int WORD_DEPTH = 2;

  // Count queue
  // A frame's count waits here from its frame_start until its pair_start
  // comes out of the engine, behind the previous frame's pairs. Frames that
  // start in successive cycles after a complete frame wait behind its last
  // six pairs, so up to eight counts are held.
  logic [15:0] count_word [COUNT_DEPTH];
  logic [2:0]  count_write;
  logic [2:0]  count_read;
  logic [3:0]  count_fill;
  logic        count_push;
  logic        count_pop;
  logic        count_empty;
  logic [15:0] header_count;

  assign count_empty  = (count_fill == 4'd0);
  assign count_push   = frame_start & (count_fill != 4'(COUNT_DEPTH));
  assign count_pop    = pair_start & ~count_empty;
  assign header_count = count_empty ? tx_count : count_word[count_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_write <= '0;
      count_read  <= '0;
      count_fill  <= '0;
    end else begin
      if (count_push) begin
        count_write <= count_write + 3'd1;
      end
      if (count_pop) begin
        count_read <= count_read + 3'd1;
      end
      count_fill <= count_fill + {3'b0, count_push} - {3'b0, count_pop};
    end
  end

  // Clock each count entry only when it loads
  for (genvar entry = 0; entry < COUNT_DEPTH; entry++) begin : count_entry
    logic        entry_clk;
    logic [15:0] count;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (count_push & (count_write == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= tx_count;
      end
    end

    assign count_word[entry] = count;
  end

  // Words offered in this cycle, header first
  logic        offer_first_valid;
  logic [32:0] offer_first;
  logic        offer_second_valid;
  logic [32:0] offer_second;

  always_comb begin
    offer_first_valid  = pair_start | pair_valid;
    offer_first        = pair_start ? {1'b1, HEADER_MARK, header_count} : {1'b0, pair_data};
    offer_second_valid = pair_start & pair_valid;
    offer_second       = {1'b0, pair_data};
  end

  // Word queue
  // A header and a pair can arrive together, so words wait here in order.
  logic [32:0] queue_word [WORD_DEPTH];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_fill;
  logic        queue_empty;
  logic        send_valid;
  logic [32:0] send_word;
  logic [1:0]  push_count;
  logic        push_first;
  logic        push_second;
  logic [32:0] push_first_word;

  assign queue_empty = (queue_fill == 2'd0);

  // Send the oldest word and queue the rest
  always_comb begin
    if (!queue_empty) begin
      send_valid      = 1'b1;
      send_word       = queue_word[queue_read];
      push_first      = offer_first_valid;
      push_first_word = offer_first;
      push_second     = offer_second_valid & (queue_fill != 2'd2);
    end else begin
      send_valid      = offer_first_valid;
      send_word       = offer_first;
      push_first      = offer_second_valid;
      push_first_word = offer_second;
      push_second     = 1'b0;
    end
    push_count = {1'b0, push_first} + {1'b0, push_second};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_fill  <= '0;
    end else begin
      queue_write <= queue_write ^ push_count[0];
      if (!queue_empty) begin
        queue_read <= ~queue_read;
      end
      queue_fill <= queue_fill + push_count - {1'b0, ~queue_empty};
    end
  end

  // Clock each queued word only when it loads
  // The first push goes to the write entry and the second to the other, so an entry takes one of them.
  for (genvar entry = 0; entry < WORD_DEPTH; entry++) begin : queue_entry
    logic        first_here;
    logic        second_here;
    logic        entry_clk;
    logic [32:0] word;

    assign first_here  = push_first & (queue_write == 1'(entry));
    assign second_here = push_second & (queue_write != 1'(entry));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (first_here | second_here),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= ({33{second_here}} & offer_second) | ({33{~second_here}} & push_first_word);
      end
    end

    assign queue_word[entry] = word;
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ptx_data  <= '0;
      ptx_valid <= 1'b0;
      ptx_sof   <= 1'b0;
    end else begin
      ptx_valid <= send_valid;
      ptx_sof   <= send_valid & send_word[32];
      ptx_data  <= send_valid ? send_word[31:0] : 32'd0;
    end
  end

endmodule
