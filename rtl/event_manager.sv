// Event slots and level-1 decisions

module event_manager (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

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

    // Waiting list, a ring of entries with the oldest at the head
    record_t    waiting [WAITING];
    logic [2:0] waiting_head;
    logic [3:0] waiting_count;

    // Readout queue
    record_t    queue [QUEUE];
    logic [3:0] queue_head;
    logic [4:0] queue_count;

    // Head and occupied entries, kept decoded beside the head and count
    logic [WAITING-1:0] entry_head;
    logic [WAITING-1:0] entry_valid;

    // Age of each entry from the head
    logic [2:0] entry_age [WAITING];

    always_comb begin
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            entry_age[entry] = 3'(entry) - waiting_head;
        end
    end

    // Order the entries from the decoded head
    // ahead[entry][other] is set when entry other is the older one: counting
    // up from other to entry, with wrap, does not reach the head.
    logic [WAITING-1:0] ahead [WAITING];

    always_comb begin
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            for (int other = 0; other < WAITING; other = other + 1) begin
                ahead[entry][other] = 1'b0;
                if (other < entry) begin
                    ahead[entry][other] = 1'b1;
                    for (int between = other + 1; between <= entry; between = between + 1) begin
                        if (entry_head[between]) begin
                            ahead[entry][other] = 1'b0;
                        end
                    end
                end
                if (other > entry) begin
                    for (int between = entry + 1; between <= other; between = between + 1) begin
                        if (entry_head[between]) begin
                            ahead[entry][other] = 1'b1;
                        end
                    end
                end
            end
        end
    end

    // Decode the slot of each stored entry
    logic [SLOTS-1:0] entry_slot [WAITING];

    always_comb begin
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            entry_slot[entry] = '0;
            if (waiting[entry].flags[0]) begin
                entry_slot[entry][waiting[entry].slot] = 1'b1;
            end
        end
    end

    // Find the oldest waiting event with the decided tag
    logic [WAITING-1:0] match;
    logic [WAITING-1:0] found_entry;
    logic               found;
    record_t            found_record;

    always_comb begin
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            match[entry] = decision_valid & entry_valid[entry] & (waiting[entry].local_count[3:0] == decision_event);
        end
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            found_entry[entry] = match[entry] & ~|(match & ahead[entry]);
        end
    end

    assign found = |match;

    // Select the record of the found entry
    always_comb begin
        found_record = '0;
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            if (found_entry[entry]) begin
                found_record = found_record | waiting[entry];
            end
        end
    end

    // Work out retirements, frees and the queue push
    logic               queue_full;
    logic               accept_push;
    logic               accept_lost;
    logic               overflow;
    logic [WAITING-1:0] retired;
    logic [SLOTS-1:0]   decision_free;
    logic [SLOTS-1:0]   overflow_free;
    logic [SLOTS-1:0]   close_free;
    logic [SLOTS-1:0]   release_free;

    assign queue_full = (queue_count == 5'(QUEUE));
    assign accept_push = found & decision_accept & ~queue_full;
    assign accept_lost = found & decision_accept & queue_full;
    assign overflow = desc_valid & (waiting_count == 4'(WAITING)) & ~found;

    // Mark the entries older than the found one
    always_comb begin
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            retired[entry] = 1'b0;
            for (int other = 0; other < WAITING; other = other + 1) begin
                retired[entry] = retired[entry] | (found_entry[other] & ahead[other][entry]);
            end
        end
    end

    always_comb begin
        decision_free = '0;
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            if (retired[entry] || (found_entry[entry] && !accept_push)) begin
                decision_free = decision_free | entry_slot[entry];
            end
        end
    end

    always_comb begin
        overflow_free = '0;
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            if (overflow && entry_head[entry]) begin
                overflow_free = overflow_free | entry_slot[entry];
            end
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

    // Load a new descriptor into the entry after the tail
    logic [2:0]         waiting_tail;
    logic [WAITING-1:0] waiting_load;

    assign waiting_tail = waiting_head + waiting_count[2:0];

    always_comb begin
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            waiting_load[entry] = desc_valid & (waiting_tail == 3'(entry));
        end
    end

    // Advance the head past the found entry, or past the head on an overflow
    // Each entry's successor and remaining count are prepared from the
    // registers, so that the late match only selects among them.
    logic [2:0] head_after [WAITING];
    logic [3:0] count_after [WAITING];
    logic [2:0] next_head;
    logic [3:0] remaining;

    always_comb begin
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            head_after[entry] = 3'(entry + 1);
            count_after[entry] = waiting_count - {1'b0, entry_age[entry]} - 4'd1;
        end
    end

    always_comb begin
        next_head = 3'd0;
        remaining = 4'd0;
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            if (found_entry[entry]) begin
                next_head = next_head | head_after[entry];
                remaining = remaining | count_after[entry];
            end
        end
        if (!found) begin
            next_head = waiting_head + {2'd0, overflow};
            remaining = waiting_count;
        end
    end

    logic [3:0]         next_count;
    logic [WAITING-1:0] next_entry_head;
    logic [WAITING-1:0] next_entry_valid;

    assign next_count = remaining + {3'd0, desc_valid} - {3'd0, overflow};

    // Move the decoded head and occupied entries
    // The found entry and those older than it leave, an overflow drops the
    // head, and a new descriptor fills the entry after the tail.
    always_comb begin
        next_entry_head = entry_head;
        if (overflow) begin
            next_entry_head = {entry_head[WAITING-2:0], entry_head[WAITING-1]};
        end
        if (found) begin
            next_entry_head = {found_entry[WAITING-2:0], found_entry[WAITING-1]};
        end
        next_entry_valid = (entry_valid & ~retired & ~found_entry & ~({WAITING{overflow}} & entry_head)) | waiting_load;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_head <= 3'd0;
            waiting_count <= 4'd0;
            entry_head <= 8'd1;
            entry_valid <= 8'd0;
        end
        else begin
            waiting_head <= next_head;
            waiting_count <= next_count;
            entry_head <= next_entry_head;
            entry_valid <= next_entry_valid;
        end
    end

    // Clock each waiting entry only when it loads
    genvar index;
    generate
        for (index = 0; index < WAITING; index = index + 1) begin : waiting_entry
            logic    entry_clk;
            record_t record;

            clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (waiting_load[index]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    record <= '0;
                end
                else begin
                    record <= desc_record;
                end
            end

            assign waiting[index] = record;
        end
    endgenerate

    // Update the readout queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 4'd0;
            queue_count <= 5'd0;
        end
        else begin
            if (event_take) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + {4'd0, accept_push} - {4'd0, event_take};
        end
    end

    // Load an accepted record into the entry after the queue tail
    logic [3:0]       queue_tail;
    logic [QUEUE-1:0] queue_load;

    assign queue_tail = queue_head + queue_count[3:0];

    always_comb begin
        for (int entry = 0; entry < QUEUE; entry = entry + 1) begin
            queue_load[entry] = accept_push & (queue_tail == 4'(entry));
        end
    end

    // Clock each queue entry only when it loads
    generate
        for (index = 0; index < QUEUE; index = index + 1) begin : queue_entry
            logic    entry_clk;
            record_t record;

            clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (queue_load[index]),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    record <= '0;
                end
                else begin
                    record <= found_record;
                end
            end

            assign queue[index] = record;
        end
    endgenerate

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

    // Add one to a saturating count, the late increment selecting the sum
    function automatic logic [7:0] saturate_step(input logic [7:0] count, input logic increment);
        logic [7:0] result;
        result = count;
        if (increment && count != 8'hff) begin
            result = count + 8'd1;
        end
        return result;
    endfunction

    // Saturating counters, cleared when the readout takes them
    logic [7:0] missing_count;
    logic [7:0] unmatched_count;
    logic [7:0] lost_count;
    logic [7:0] missing_base;
    logic [7:0] unmatched_base;
    logic [7:0] lost_base;

    assign missing_base = event_take ? 8'd0 : missing_count;
    assign unmatched_base = event_take ? 8'd0 : unmatched_count;
    assign lost_base = event_take ? 8'd0 : lost_count;

    // Add the retired count to the low bits, one sum for each possible found entry
    // A retirement adds at most seven, so the upper five bits take a carry of one at most.
    logic [3:0] low_after [WAITING];
    logic [3:0] low_sum;
    logic [4:0] upper_step;
    logic [7:0] missing_next;

    always_comb begin
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            low_after[entry] = {1'b0, missing_base[2:0]} + {1'b0, entry_age[entry]};
        end
        low_sum = 4'd0;
        for (int entry = 0; entry < WAITING; entry = entry + 1) begin
            if (found_entry[entry]) begin
                low_sum = low_sum | low_after[entry];
            end
        end
        if (!found) begin
            low_sum = {1'b0, missing_base[2:0]} + {3'd0, overflow};
        end
    end

    assign upper_step = missing_base[7:3] + 5'd1;

    always_comb begin
        missing_next = {missing_base[7:3], low_sum[2:0]};
        if (low_sum[3]) begin
            missing_next = (missing_base[7:3] == 5'h1f) ? 8'hff : {upper_step, low_sum[2:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            missing_count <= 8'd0;
            unmatched_count <= 8'd0;
            lost_count <= 8'd0;
        end
        else begin
            missing_count <= missing_next;
            unmatched_count <= saturate_step(unmatched_base, decision_valid & ~found);
            lost_count <= saturate_step(lost_base, accept_lost);
        end
    end

    assign event_missing = missing_count;
    assign event_unmatched = unmatched_count;
    assign event_lost = lost_count;

endmodule
