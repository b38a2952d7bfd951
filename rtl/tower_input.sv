// Tower stream input

module tower_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] tow_data,
  input  logic         tow_valid,
  input  logic         tow_sof,
  input  logic [2:0]   alloc_slot,
  input  logic         alloc_stored,
  output logic         word_valid,
  output logic [191:0] word_data,
  output logic [7:0]   word_index,
  output logic [3:0]   word_tag,
  output logic         frame_start,
  output logic         frame_end,
  output logic         frame_short,
  output logic         stray,
  output logic [15:0]  local_count
);

  localparam logic [7:0] LAST_INDEX = 8'd191;
  localparam logic [5:0] IDLE_LAST = 6'd55;

  // Port register
  logic [191:0] port_data;
  logic         port_valid;
  logic         port_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data  <= '0;
      port_valid <= 1'b0;
      port_sof   <= 1'b0;
    end else begin
      port_data  <= tow_data;
      port_valid <= tow_valid;
      port_sof   <= tow_sof;
    end
  end

  // Frame state
  logic       frame_open;
  logic       frame_seen;
  logic [7:0] next_index;
  logic [5:0] idle_cycles;

  // Classify the registered word
  logic start_word;
  logic frame_word;
  logic stray_word;
  logic last_word;
  logic idle_timeout;

  assign start_word   = port_valid & port_sof;
  assign frame_word   = port_valid & ~port_sof & frame_open;
  assign stray_word   = port_valid & ~port_sof & ~frame_open & frame_seen;
  assign last_word    = frame_word & (next_index == LAST_INDEX);
  assign idle_timeout = ~port_valid & frame_open & (idle_cycles == IDLE_LAST);

  // Track the open frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open  <= 1'b0;
      frame_seen  <= 1'b0;
      next_index  <= '0;
      idle_cycles <= '0;
    end else begin
      if (start_word) begin
        frame_open <= 1'b1;
        frame_seen <= 1'b1;
        next_index <= 8'd1;
      end else if (last_word | idle_timeout) begin
        frame_open <= 1'b0;
      end else if (frame_word) begin
        next_index <= next_index + 8'd1;
      end

      if (port_valid | ~frame_open) begin
        idle_cycles <= '0;
      end else begin
        idle_cycles <= idle_cycles + 6'd1;
      end
    end
  end

  // Stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_data   <= '0;
      word_index  <= '0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
      frame_short <= 1'b0;
      stray       <= 1'b0;
    end else begin
      word_valid  <= start_word | frame_word;
      word_data   <= port_data;
      word_index  <= start_word ? 8'd0 : next_index;
      frame_start <= start_word;
      frame_end   <= last_word | idle_timeout | (start_word & frame_open);
      frame_short <= idle_timeout | (start_word & frame_open);
      stray       <= stray_word;
    end
  end

  // Tag and count of the frame that starts
  // The count resets to all ones so that the first frame after reset counts 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_tag    <= '0;
      local_count <= '1;
    end else if (start_word) begin
      word_tag    <= {alloc_stored, alloc_slot};
      local_count <= local_count + 16'd1;
    end
  end

endmodule
