// Event slots and level-1 decisions

module event_manager (
    input  logic        clk,
    input  logic        rst_n,

    // tower word stream
    input  logic        frame_start,
    input  logic        frame_end,
    input  logic        frame_short,
    input  logic [3:0]  word_tag,
    output logic [2:0]  alloc_slot,
    output logic        alloc_stored,

    // event descriptor
    input  logic        desc_valid,
    input  logic [3:0]  desc_tag,
    input  logic [15:0] desc_local_count,
    input  logic [15:0] desc_pair_count,
    input  logic [7:0]  desc_flags,
    input  logic [3:0]  desc_bits,
    input  logic [17:0] desc_median,
    input  logic [7:0]  desc_npatches,
    input  logic [63:0] desc_thresholds,

    // level-1 and busy ports
    input  logic        l1_valid,
    input  logic        l1_accept,
    input  logic [3:0]  l1_event,
    input  logic [2:0]  busy_level,
    output logic        trg_busy,

    // thresholds of a stored event for the result store
    output logic        threshold_valid,
    output logic [2:0]  threshold_slot,
    output logic [63:0] threshold_data,

    // readout queue head
    output logic        event_valid,
    output logic [15:0] event_local_count,
    output logic [15:0] event_pair_count,
    output logic [7:0]  event_flags,
    output logic [3:0]  event_bits,
    output logic [7:0]  event_npatches,
    output logic [17:0] event_median,
    output logic [2:0]  event_slot,
    output logic [7:0]  event_missing,
    output logic [7:0]  event_unmatched,
    output logic [7:0]  event_lost,
    input  logic        event_take,

    // slot released at the end of a readout
    input  logic        release_valid,
    input  logic [2:0]  release_slot
);

    localparam int SLOTS = 8;
    localparam int WAITING = 8;
    localparam int QUEUE = 16;

    typedef struct packed {
        logic [15:0] local_count;
        logic [15:0] pair_count;
        logic [7:0]  flags;
        logic [3:0]  bits;
        logic [7:0]  npatches;
        logic [17:0] median;
        logic [2:0]  slot;
    } record_t;

    // Level-1 input register
    logic       decision_valid;
    logic       decision_accept;
    logic [3:0] decision_event;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_valid <= 1'b0;
            decision_accept <= 1'b0;
            decision_event <= 4'd0;
        end
        else begin
            decision_valid <= l1_valid;
            decision_accept <= l1_accept;
            decision_event <= l1_event;
        end
    end

    // Slot state
    logic [SLOTS-1:0] slot_busy;
    logic [SLOTS-1:0] slot_take;
    logic [SLOTS-1:0] slot_free;
    logic [3:0]       open_tag;

    // Offer the lowest free slot
    always_comb begin
        alloc_slot = 3'd0;
        alloc_stored = 1'b0;
        for (int slot = SLOTS - 1; slot >= 0; slot = slot - 1) begin
            if (!slot_busy[slot]) begin
                alloc_slot = slot[2:0];
                alloc_stored = 1'b1;
            end
        end
    end

    // Descriptor record, stored only while the slot is still held
    logic    desc_stored;
    record_t desc_record;

    assign desc_stored = desc_tag[3] & desc_flags[0] & ~desc_flags[1];
    assign desc_record = '{
        local_count: desc_local_count,
        pair_count:  desc_pair_count,
        flags:       {desc_flags[7:1], desc_stored},
        bits:        desc_bits,
        npatches:    desc_npatches,
        median:      desc_median,
        slot:        desc_tag[2:0]
    };

    assign threshold_valid = desc_valid & desc_stored;
    assign threshold_slot = desc_tag[2:0];
    assign threshold_data = desc_thresholds;

    // Waiting list, oldest at the head
    record_t    waiting [WAITING];
    logic [2:0] waiting_head;
    logic [3:0] waiting_count;

    // Readout queue
    record_t    queue [QUEUE];
    logic [3:0] queue_head;
    logic [4:0] queue_count;

    // Find the oldest waiting event with the decided tag
    logic [WAITING-1:0] match;
    logic               found;
    logic [2:0]         found_offset;
    logic [2:0]         found_position;
    record_t            found_record;

    always_comb begin
        match = '0;
        for (int offset = 0; offset < WAITING; offset = offset + 1) begin
            if (offset < waiting_count) begin
                match[offset] = (waiting[3'(waiting_head + offset)].local_count[3:0] == decision_event);
            end
        end
    end

    always_comb begin
        found = 1'b0;
        found_offset = 3'd0;
        for (int offset = WAITING - 1; offset >= 0; offset = offset - 1) begin
            if (decision_valid && match[offset]) begin
                found = 1'b1;
                found_offset = offset[2:0];
            end
        end
    end

    assign found_position = waiting_head + found_offset;
    assign found_record = waiting[found_position];

    // Work out retirements, frees and the queue push
    logic               queue_full;
    logic               accept_push;
    logic               accept_lost;
    logic               overflow;
    logic [3:0]         pop_count;
    logic [3:0]         remaining;
    logic [3:0]         missing_increment;
    logic [SLOTS-1:0]   decision_free;
    logic [SLOTS-1:0]   overflow_free;
    logic [SLOTS-1:0]   close_free;
    logic [SLOTS-1:0]   release_free;
    logic               head_stored;
    logic [2:0]         head_slot;

    assign queue_full = (queue_count == 5'(QUEUE));
    assign accept_push = found & decision_accept & ~queue_full;
    assign accept_lost = found & decision_accept & queue_full;
    assign pop_count = found ? {1'b0, found_offset} + 4'd1 : 4'd0;
    assign remaining = waiting_count - pop_count;
    assign overflow = desc_valid & (remaining == 4'(WAITING));
    assign head_stored = waiting[waiting_head].flags[0];
    assign head_slot = waiting[waiting_head].slot;
    assign missing_increment = found ? {1'b0, found_offset} : {3'd0, overflow};

    always_comb begin
        decision_free = '0;
        for (int offset = 0; offset < WAITING; offset = offset + 1) begin
            if (found && offset < found_offset && waiting[3'(waiting_head + offset)].flags[0]) begin
                decision_free[waiting[3'(waiting_head + offset)].slot] = 1'b1;
            end
        end
        if (found && found_record.flags[0] && !accept_push) begin
            decision_free[found_record.slot] = 1'b1;
        end
    end

    always_comb begin
        overflow_free = '0;
        if (overflow && head_stored) begin
            overflow_free[head_slot] = 1'b1;
        end
    end

    always_comb begin
        close_free = '0;
        if (frame_end && frame_short && open_tag[3]) begin
            close_free[open_tag[2:0]] = 1'b1;
        end
    end

    always_comb begin
        release_free = '0;
        if (release_valid) begin
            release_free[release_slot] = 1'b1;
        end
    end

    always_comb begin
        slot_take = '0;
        if (frame_start && word_tag[3]) begin
            slot_take[word_tag[2:0]] = 1'b1;
        end
    end

    assign slot_free = decision_free | overflow_free | close_free | release_free;

    // Update the slots, a take after a free in the same cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_busy <= '0;
            open_tag <= 4'd0;
        end
        else begin
            slot_busy <= (slot_busy & ~slot_free) | slot_take;
            if (frame_start) begin
                open_tag <= word_tag;
            end
            else if (frame_end) begin
                open_tag <= 4'd0;
            end
        end
    end

    // Count free slots for busy
    logic [3:0] free_count;

    always_comb begin
        free_count = 4'd0;
        for (int slot = 0; slot < SLOTS; slot = slot + 1) begin
            free_count = free_count + {3'd0, ~slot_busy[slot]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trg_busy <= 1'b0;
        end
        else begin
            trg_busy <= (free_count <= {1'b0, busy_level});
        end
    end

    // Update the waiting list
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_head <= 3'd0;
            waiting_count <= 4'd0;
            for (int entry = 0; entry < WAITING; entry = entry + 1) begin
                waiting[entry] <= '0;
            end
        end
        else begin
            waiting_head <= waiting_head + pop_count[2:0] + {2'd0, overflow};
            waiting_count <= remaining + {3'd0, desc_valid} - {3'd0, overflow};
            if (desc_valid) begin
                waiting[3'(waiting_head + waiting_count[2:0])] <= desc_record;
            end
        end
    end

    // Update the readout queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 4'd0;
            queue_count <= 5'd0;
            for (int entry = 0; entry < QUEUE; entry = entry + 1) begin
                queue[entry] <= '0;
            end
        end
        else begin
            if (event_take) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + {4'd0, accept_push} - {4'd0, event_take};
            if (accept_push) begin
                queue[4'(queue_head + queue_count[3:0])] <= found_record;
            end
        end
    end

    // Present the queue head
    record_t queue_record;

    assign queue_record = queue[queue_head];
    assign event_valid = (queue_count != 5'd0);
    assign event_local_count = queue_record.local_count;
    assign event_pair_count = queue_record.pair_count;
    assign event_flags = queue_record.flags;
    assign event_bits = queue_record.bits;
    assign event_npatches = queue_record.npatches;
    assign event_median = queue_record.median;
    assign event_slot = queue_record.slot;

    // Saturating counters, cleared when the readout takes them
    function automatic logic [7:0] saturate_add(input logic [7:0] count, input logic [3:0] increment);
        logic [8:0] sum;
        sum = {1'b0, count} + {5'd0, increment};
        return sum[8] ? 8'hff : sum[7:0];
    endfunction

    logic [7:0] missing_count;
    logic [7:0] unmatched_count;
    logic [7:0] lost_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            missing_count <= 8'd0;
            unmatched_count <= 8'd0;
            lost_count <= 8'd0;
        end
        else begin
            missing_count <= saturate_add(event_take ? 8'd0 : missing_count, missing_increment);
            unmatched_count <= saturate_add(event_take ? 8'd0 : unmatched_count, {3'd0, decision_valid & ~found});
            lost_count <= saturate_add(event_take ? 8'd0 : lost_count, {3'd0, accept_lost});
        end
    end

    assign event_missing = missing_count;
    assign event_unmatched = unmatched_count;
    assign event_lost = lost_count;

endmodule
