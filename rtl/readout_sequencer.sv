// Readout sequencer

module readout_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // core configuration
    input  logic        count_leader,

    // readout queue head
    input  logic        event_valid,
    input  logic [15:0] event_local_count,
    input  logic [15:0] event_pair_count,
    input  logic [7:0]  event_flags,
    input  logic [3:0]  event_bits,
    input  logic [7:0]  event_npatches,
    input  logic [17:0] event_median,
    input  logic [2:0]  event_slot,
    input  logic [7:0]  event_missing,
    input  logic [7:0]  event_unmatched,
    input  logic [7:0]  event_lost,
    output logic        event_take,
    output logic        release_valid,
    output logic [2:0]  release_slot,

    // frame store reads
    output logic        read_start,
    output logic [2:0]  read_slot,
    output logic        read_take,
    input  logic        read_valid,
    input  logic [63:0] read_data,

    // result store reads
    output logic        jet_read_request,
    output logic [8:0]  jet_read_address,
    input  logic        jet_read_grant,
    input  logic [63:0] jet_read_data,
    output logic        gamma_read_request,
    output logic [7:0]  gamma_read_address,
    input  logic        gamma_read_grant,
    input  logic [31:0] gamma_read_data,

    // readout link
    output logic [63:0] ro_data,
    output logic        ro_valid,
    output logic        ro_last,
    input  logic        ro_ready
);

    localparam logic [9:0] FRAME_WORDS = 10'd576;
    localparam logic [6:0] RESULT_WORDS = 7'd71;
    localparam logic [5:0] THRESHOLD_ROW = 6'd55;
    localparam logic [6:0] FETCH_STEPS = 7'd88;
    localparam int BUFFER_DEPTH = 6;

    typedef enum logic [2:0] {
        IDLE,
        HEADER0,
        HEADER1,
        FRAME,
        RESULT
    } phase_t;

    // Event registers
    phase_t      phase;
    logic [15:0] local_count;
    logic [15:0] pair_count;
    logic [7:0]  flags;
    logic [3:0]  bits;
    logic [7:0]  npatches;
    logic [17:0] median;
    logic [2:0]  slot;
    logic [7:0]  missing;
    logic [7:0]  unmatched;
    logic [7:0]  lost;
    logic [9:0]  frame_count;
    logic [6:0]  result_count;

    // Upstream word into the output stage
    logic        next_valid;
    logic [63:0] next_data;
    logic        next_last;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic        accept;
    logic        output_load;

    // Result buffer
    logic [63:0] buffer [BUFFER_DEPTH];
    logic [2:0]  buffer_read;
    logic [2:0]  buffer_write;
    logic [2:0]  buffer_count;
    logic [2:0]  reserved;
    logic        buffer_push;
    logic        buffer_pop;
    logic [63:0] buffer_push_data;

    // Select the oldest buffered word
    logic [63:0] buffer_head;

    always_comb begin
        buffer_head = 64'd0;
        for (int entry = 0; entry < BUFFER_DEPTH; entry = entry + 1) begin
            if (buffer_read == 3'(entry)) begin
                buffer_head = buffer[entry];
            end
        end
    end

    // Take the next event when idle
    assign event_take = (phase == IDLE) & event_valid;
    assign read_start = event_take & event_flags[0];
    assign read_slot = event_slot;

    // Choose the upstream word for this phase
    always_comb begin
        next_valid = 1'b0;
        next_data = 64'd0;
        next_last = 1'b0;
        case (phase)
            HEADER0: begin
                next_valid = 1'b1;
                next_data = {local_count, pair_count, flags, 3'd0, count_leader, bits, missing, unmatched};
            end
            HEADER1: begin
                next_valid = 1'b1;
                next_data = {14'd0, lost, 16'd0, npatches, median};
                next_last = ~flags[0];
            end
            FRAME: begin
                next_valid = read_valid;
                next_data = read_data;
            end
            RESULT: begin
                next_valid = (buffer_count != 3'd0);
                next_data = buffer_head;
                next_last = (result_count == RESULT_WORDS - 7'd1);
            end
            default: begin
                next_valid = 1'b0;
            end
        endcase
    end

    assign accept = next_valid & ~skid_valid;
    assign read_take = (phase == FRAME) & ~skid_valid;
    assign buffer_pop = (phase == RESULT) & accept;

    // Clock the event registers only when an event is taken
    logic event_clk;

    clock_gate u_event_gate (
        .clk       (clk),
        .enable    (event_take),
        .scan_en   (scan_en),
        .gated_clk (event_clk)
    );

    always_ff @(posedge event_clk or negedge rst_n) begin
        if (!rst_n) begin
            local_count <= 16'd0;
            pair_count <= 16'd0;
            flags <= 8'd0;
            bits <= 4'd0;
            npatches <= 8'd0;
            median <= 18'd0;
            slot <= 3'd0;
            missing <= 8'd0;
            unmatched <= 8'd0;
            lost <= 8'd0;
        end
        else begin
            local_count <= event_local_count;
            pair_count <= event_pair_count;
            flags <= event_flags;
            bits <= event_bits;
            npatches <= event_npatches;
            median <= event_median;
            slot <= event_slot;
            missing <= event_missing;
            unmatched <= event_unmatched;
            lost <= event_lost;
        end
    end

    // Step through the phases of an event
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            frame_count <= 10'd0;
            result_count <= 7'd0;
            release_valid <= 1'b0;
            release_slot <= 3'd0;
        end
        else begin
            release_valid <= 1'b0;
            case (phase)
                IDLE: begin
                    if (event_take) begin
                        phase <= HEADER0;
                        frame_count <= 10'd0;
                        result_count <= 7'd0;
                    end
                end
                HEADER0: begin
                    if (accept) begin
                        phase <= HEADER1;
                    end
                end
                HEADER1: begin
                    if (accept) begin
                        phase <= flags[0] ? FRAME : IDLE;
                    end
                end
                FRAME: begin
                    if (accept) begin
                        frame_count <= frame_count + 10'd1;
                        if (frame_count == FRAME_WORDS - 10'd1) begin
                            phase <= RESULT;
                        end
                    end
                end
                RESULT: begin
                    if (accept) begin
                        result_count <= result_count + 7'd1;
                        if (next_last) begin
                            phase <= IDLE;
                            release_valid <= 1'b1;
                            release_slot <= slot;
                        end
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // Output register and skid valid; the port's ready selects the load
    assign output_load = ~ro_valid | ro_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_valid <= 1'b0;
            ro_data <= 64'd0;
            ro_last <= 1'b0;
            skid_valid <= 1'b0;
        end
        else if (output_load) begin
            if (skid_valid) begin
                ro_valid <= 1'b1;
                ro_data <= skid_data;
                ro_last <= skid_last;
                skid_valid <= 1'b0;
            end
            else if (accept) begin
                ro_valid <= 1'b1;
                ro_data <= next_data;
                ro_last <= next_last;
            end
            else begin
                ro_valid <= 1'b0;
                ro_data <= 64'd0;
                ro_last <= 1'b0;
            end
        end
        else if (accept) begin
            skid_valid <= 1'b1;
        end
    end

    // Copy every accepted word into the skid register
    // The copy counts only when skid_valid rises with it, so the data needs
    // no ready term and the port's ready drives fewer loads.
    logic skid_clk;

    clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_data <= 64'd0;
            skid_last <= 1'b0;
        end
        else begin
            skid_data <= next_data;
            skid_last <= next_last;
        end
    end

    // Result fetch: thresholds, 55 jet words, then 32 candidates
    logic       fetch_active;
    logic [6:0] fetch_step;
    logic       fetch_jets;
    logic       fetch_word;
    logic       fetch_room;
    logic       fetch_issue;
    logic [5:0] jet_row;
    logic [4:0] gamma_region;

    assign fetch_jets = (fetch_step < 7'd56);
    assign jet_row = (fetch_step == 7'd0) ? THRESHOLD_ROW : 6'(fetch_step - 7'd1);
    assign gamma_region = 5'(fetch_step - 7'd56);
    assign fetch_word = fetch_jets ? (fetch_step != 7'd0) : ~gamma_region[0];
    assign fetch_room = (reserved < 3'(BUFFER_DEPTH));
    assign jet_read_request = fetch_active & fetch_jets & (fetch_room | ~fetch_word);
    assign jet_read_address = {slot, jet_row};
    assign gamma_read_request = fetch_active & ~fetch_jets & (fetch_room | ~fetch_word);
    assign gamma_read_address = {slot, gamma_region};
    assign fetch_issue = (jet_read_request & jet_read_grant) | (gamma_read_request & gamma_read_grant);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_step <= 7'd0;
        end
        else if (event_take) begin
            fetch_active <= event_flags[0];
            fetch_step <= 7'd0;
        end
        else if (fetch_issue) begin
            fetch_step <= fetch_step + 7'd1;
            if (fetch_step == FETCH_STEPS - 7'd1) begin
                fetch_active <= 1'b0;
            end
        end
    end

    // Track each read until its data sits in the capture register
    typedef enum logic [1:0] {
        KIND_THRESHOLD,
        KIND_JET,
        KIND_GAMMA_LOW,
        KIND_GAMMA_HIGH
    } kind_t;

    logic  return1_valid;
    kind_t return1_kind;
    logic  return2_valid;
    kind_t return2_kind;
    logic  return3_valid;
    kind_t return3_kind;
    kind_t issue_kind;

    always_comb begin
        if (fetch_step == 7'd0) begin
            issue_kind = KIND_THRESHOLD;
        end
        else if (fetch_jets) begin
            issue_kind = KIND_JET;
        end
        else if (!gamma_region[0]) begin
            issue_kind = KIND_GAMMA_LOW;
        end
        else begin
            issue_kind = KIND_GAMMA_HIGH;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return1_valid <= 1'b0;
            return1_kind <= KIND_THRESHOLD;
            return2_valid <= 1'b0;
            return2_kind <= KIND_THRESHOLD;
            return3_valid <= 1'b0;
            return3_kind <= KIND_THRESHOLD;
        end
        else begin
            return1_valid <= fetch_issue;
            return1_kind <= issue_kind;
            return2_valid <= return1_valid;
            return2_kind <= return1_kind;
            return3_valid <= return2_valid;
            return3_kind <= return2_kind;
        end
    end

    // Pass limits of the event: reduced energy >= threshold
    logic [18:0] jet_low_limit;
    logic [18:0] jet_high_limit;
    logic [14:0] gamma_low_limit;
    logic [14:0] gamma_high_limit;
    logic        jet_low_zero;
    logic        jet_high_zero;
    logic        gamma_low_zero;
    logic        gamma_high_zero;
    logic [17:0] threshold_jet_low;
    logic [17:0] threshold_jet_high;
    logic [13:0] threshold_gamma_low;
    logic [13:0] threshold_gamma_high;

    assign threshold_jet_low = jet_read_data[63:46];
    assign threshold_jet_high = jet_read_data[45:28];
    assign threshold_gamma_low = jet_read_data[27:14];
    assign threshold_gamma_high = jet_read_data[13:0];

    // Clock the limits only when the thresholds return
    logic limit_load;
    logic limit_clk;

    assign limit_load = return3_valid & (return3_kind == KIND_THRESHOLD);

    clock_gate u_limit_gate (
        .clk       (clk),
        .enable    (limit_load),
        .scan_en   (scan_en),
        .gated_clk (limit_clk)
    );

    always_ff @(posedge limit_clk or negedge rst_n) begin
        if (!rst_n) begin
            jet_low_limit <= 19'd0;
            jet_high_limit <= 19'd0;
            gamma_low_limit <= 15'd0;
            gamma_high_limit <= 15'd0;
            jet_low_zero <= 1'b0;
            jet_high_zero <= 1'b0;
            gamma_low_zero <= 1'b0;
            gamma_high_zero <= 1'b0;
        end
        else begin
            jet_low_limit <= {1'b0, median} + {1'b0, threshold_jet_low};
            jet_high_limit <= {1'b0, median} + {1'b0, threshold_jet_high};
            gamma_low_limit <= {1'b0, median[17:4]} + {1'b0, threshold_gamma_low};
            gamma_high_limit <= {1'b0, median[17:4]} + {1'b0, threshold_gamma_high};
            jet_low_zero <= (threshold_jet_low == 18'd0);
            jet_high_zero <= (threshold_jet_high == 18'd0);
            gamma_low_zero <= (threshold_gamma_low == 14'd0);
            gamma_high_zero <= (threshold_gamma_high == 14'd0);
        end
    end

    // Format a jet field with its pass flags
    function automatic logic [19:0] jet_field(
        input logic [17:0] sum,
        input logic [18:0] low_limit,
        input logic        low_zero,
        input logic [18:0] high_limit,
        input logic        high_zero
    );
        logic pass_low;
        logic pass_high;
        pass_low = low_zero | ({1'b0, sum} >= low_limit);
        pass_high = high_zero | ({1'b0, sum} >= high_limit);
        return {pass_high, pass_low, sum};
    endfunction

    // Format a candidate field with its pass flags
    function automatic logic [31:0] gamma_field(
        input logic [25:0] candidate,
        input logic [14:0] low_limit,
        input logic        low_zero,
        input logic [14:0] high_limit,
        input logic        high_zero
    );
        logic pass_low;
        logic pass_high;
        pass_low = low_zero | ({1'b0, candidate[13:0]} >= low_limit);
        pass_high = high_zero | ({1'b0, candidate[13:0]} >= high_limit);
        return {4'd0, pass_high, pass_low, candidate[25:0]};
    endfunction

    logic [31:0] gamma_held;
    logic [31:0] gamma_formatted;

    // Candidate padding bits
    logic unused_gamma_padding;

    assign unused_gamma_padding = ^gamma_read_data[31:26];

    assign gamma_formatted = gamma_field(gamma_read_data[25:0], gamma_low_limit, gamma_low_zero, gamma_high_limit, gamma_high_zero);

    always_comb begin
        buffer_push = 1'b0;
        buffer_push_data = 64'd0;
        if (return3_valid && return3_kind == KIND_JET) begin
            buffer_push = 1'b1;
            buffer_push_data[19:0] = jet_field(jet_read_data[17:0], jet_low_limit, jet_low_zero, jet_high_limit, jet_high_zero);
            buffer_push_data[39:20] = jet_field(jet_read_data[35:18], jet_low_limit, jet_low_zero, jet_high_limit, jet_high_zero);
            buffer_push_data[59:40] = jet_field(jet_read_data[53:36], jet_low_limit, jet_low_zero, jet_high_limit, jet_high_zero);
        end
        if (return3_valid && return3_kind == KIND_GAMMA_HIGH) begin
            buffer_push = 1'b1;
            buffer_push_data = {gamma_formatted, gamma_held};
        end
    end

    // Hold the even candidate of a pair
    logic held_load;
    logic held_clk;

    assign held_load = return3_valid & (return3_kind == KIND_GAMMA_LOW);

    clock_gate u_held_gate (
        .clk       (clk),
        .enable    (held_load),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            gamma_held <= 32'd0;
        end
        else begin
            gamma_held <= gamma_formatted;
        end
    end

    // Result buffer pointers and room
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_read <= 3'd0;
            buffer_write <= 3'd0;
            buffer_count <= 3'd0;
            reserved <= 3'd0;
        end
        else begin
            if (buffer_push) begin
                buffer_write <= (buffer_write == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_write + 3'd1;
            end
            if (buffer_pop) begin
                buffer_read <= (buffer_read == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_read + 3'd1;
            end
            buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
            reserved <= reserved + {2'd0, fetch_issue & fetch_word} - {2'd0, buffer_pop};
        end
    end

    // Clock each buffer entry only when it loads
    genvar index;
    generate
        for (index = 0; index < BUFFER_DEPTH; index = index + 1) begin : buffer_entry
            logic        entry_load;
            logic        entry_clk;
            logic [63:0] word;

            assign entry_load = buffer_push & (buffer_write == 3'(index));

            clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (entry_load),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    word <= 64'd0;
                end
                else begin
                    word <= buffer_push_data;
                end
            end

            assign buffer[index] = word;
        end
    endgenerate

endmodule
