// Jet sum and gamma candidate store

module result_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        scan_en,

    // engine results
    input  logic        jet_valid,
    input  logic [7:0]  jet_index,
    input  logic [17:0] jet_sum,
    input  logic [3:0]  jet_tag,
    input  logic        cand_valid,
    input  logic [4:0]  cand_region,
    input  logic [13:0] cand_energy,
    input  logic [5:0]  cand_eta,
    input  logic [5:0]  cand_phi,
    input  logic [3:0]  cand_tag,

    // thresholds of a stored event
    input  logic        threshold_valid,
    input  logic [2:0]  threshold_slot,
    input  logic [63:0] threshold_data,

    // reads for the readout
    input  logic        jet_read_request,
    input  logic [8:0]  jet_read_address,
    output logic        jet_read_grant,
    output logic [63:0] jet_read_data,
    input  logic        gamma_read_request,
    input  logic [7:0]  gamma_read_address,
    output logic        gamma_read_grant,
    output logic [31:0] gamma_read_data,

    // memory test accesses
    input  logic        test_active,
    input  logic        test_jet_enable,
    input  logic        test_gamma_enable,
    input  logic        test_write,
    input  logic [8:0]  test_address,
    input  logic [63:0] test_data
);

    // Word 55 of each jet slot keeps the event's thresholds
    localparam logic [5:0] THRESHOLD_ROW = 6'd55;

    // Jet packing
    logic        first_jet;
    logic [1:0]  expected_part;
    logic [5:0]  expected_row;
    logic [1:0]  jet_part;
    logic [5:0]  jet_row;
    logic [17:0] held_sum0;
    logic [17:0] held_sum1;
    logic        jet_write_now;

    assign first_jet = (jet_index == 8'd0);
    assign jet_part = first_jet ? 2'd0 : expected_part;
    assign jet_row = first_jet ? 6'd0 : expected_row;
    assign jet_write_now = jet_valid & jet_tag[3] & (jet_part == 2'd2);

    // Count the patches of a word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_part <= 2'd0;
            expected_row <= 6'd0;
        end
        else if (jet_valid) begin
            if (jet_part == 2'd2) begin
                expected_part <= 2'd0;
                expected_row <= jet_row + 6'd1;
            end
            else begin
                expected_part <= jet_part + 2'd1;
                expected_row <= jet_row;
            end
        end
    end

    // Hold the first two patches of a word, each clocked only when it loads
    logic held0_load;
    logic held1_load;
    logic held0_clk;
    logic held1_clk;

    assign held0_load = jet_valid & (jet_part == 2'd0);
    assign held1_load = jet_valid & (jet_part == 2'd1);

    clock_gate u_held0_gate (
        .clk       (clk),
        .enable    (held0_load),
        .scan_en   (scan_en),
        .gated_clk (held0_clk)
    );

    clock_gate u_held1_gate (
        .clk       (clk),
        .enable    (held1_load),
        .scan_en   (scan_en),
        .gated_clk (held1_clk)
    );

    always_ff @(posedge held0_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_sum0 <= 18'd0;
        end
        else begin
            held_sum0 <= jet_sum;
        end
    end

    always_ff @(posedge held1_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_sum1 <= 18'd0;
        end
        else begin
            held_sum1 <= jet_sum;
        end
    end

    // Hold the thresholds of a stored event until the jet port is free
    logic        threshold_pending;
    logic [2:0]  pending_slot;
    logic [63:0] pending_data;
    logic        threshold_write_now;

    assign threshold_write_now = threshold_pending & ~jet_write_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_pending <= 1'b0;
        end
        else if (threshold_valid) begin
            threshold_pending <= 1'b1;
        end
        else if (threshold_write_now) begin
            threshold_pending <= 1'b0;
        end
    end

    // Clock the pending thresholds only when they load
    logic pending_clk;

    clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (threshold_valid),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_slot <= 3'd0;
            pending_data <= 64'd0;
        end
        else begin
            pending_slot <= threshold_slot;
            pending_data <= threshold_data;
        end
    end

    // Grant a read only when no write wants the port
    assign jet_read_grant = jet_read_request & ~jet_write_now & ~threshold_pending;

    // Register the jet port, the test's accesses while it runs
    logic        jet_enable;
    logic        jet_write;
    logic [8:0]  jet_address;
    logic [63:0] jet_write_data;
    logic [63:0] jet_macro_data;
    logic        jet_data_load;
    logic        jet_access;

    assign jet_data_load = test_active ? test_jet_enable & test_write : jet_write_now | threshold_write_now;
    assign jet_access = test_active ? test_jet_enable : jet_data_load | jet_read_grant;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            jet_enable <= 1'b0;
            jet_write <= 1'b0;
            jet_address <= 9'd0;
        end
        else begin
            jet_enable <= jet_access;
            jet_write <= jet_data_load;
            if (test_active) begin
                if (test_jet_enable) begin
                    jet_address <= test_address;
                end
            end
            else if (jet_write_now) begin
                jet_address <= {jet_tag[2:0], jet_row};
            end
            else if (threshold_write_now) begin
                jet_address <= {pending_slot, THRESHOLD_ROW};
            end
            else if (jet_read_grant) begin
                jet_address <= jet_read_address;
            end
        end
    end

    // Clock the jet write data only on a write
    logic jet_data_clk;

    clock_gate u_jet_data_gate (
        .clk       (clk),
        .enable    (jet_data_load),
        .scan_en   (scan_en),
        .gated_clk (jet_data_clk)
    );

    always_ff @(posedge jet_data_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            jet_write_data <= 64'd0;
        end
        else if (test_active) begin
            jet_write_data <= test_data;
        end
        else if (jet_write_now) begin
            jet_write_data <= {10'd0, jet_sum, held_sum1, held_sum0};
        end
        else begin
            jet_write_data <= pending_data;
        end
    end

    sram_512x64 jet (
        .clk        (clk),
        .enable     (jet_enable),
        .write      (jet_write),
        .address    (jet_address),
        .write_data (jet_write_data),
        .read_data  (jet_macro_data)
    );

    // Capture the jet read data beside the macro
    // Clock the capture only when a read's data arrive, since the readout takes each word in the
    // cycle after it lands.
    logic jet_read_return;
    logic jet_capture_clk;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            jet_read_return <= 1'b0;
        end
        else begin
            jet_read_return <= jet_enable & ~jet_write;
        end
    end

    clock_gate u_jet_capture_gate (
        .clk       (clk),
        .enable    (jet_read_return),
        .scan_en   (scan_en),
        .gated_clk (jet_capture_clk)
    );

    always_ff @(posedge jet_capture_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            jet_read_data <= 64'd0;
        end
        else begin
            jet_read_data <= jet_macro_data;
        end
    end

    // Candidate writes
    logic gamma_write_now;

    assign gamma_write_now = cand_valid & cand_tag[3];
    assign gamma_read_grant = gamma_read_request & ~gamma_write_now;

    // Check that the function leaves both ports to the test while it runs
    assert property (@(posedge clk) disable iff (!core_rst_n)
        !test_active || !(jet_write_now | threshold_write_now | jet_read_grant | gamma_write_now | gamma_read_grant));

    // Register the gamma port, the test's accesses while it runs
    logic        gamma_enable;
    logic        gamma_write;
    logic [7:0]  gamma_address;
    logic [31:0] gamma_write_data;
    logic [31:0] gamma_macro_data;
    logic        gamma_data_load;
    logic        gamma_access;

    assign gamma_data_load = test_active ? test_gamma_enable & test_write : gamma_write_now;
    assign gamma_access = test_active ? test_gamma_enable : gamma_write_now | gamma_read_grant;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gamma_enable <= 1'b0;
            gamma_write <= 1'b0;
            gamma_address <= 8'd0;
        end
        else begin
            gamma_enable <= gamma_access;
            gamma_write <= gamma_data_load;
            if (test_active) begin
                if (test_gamma_enable) begin
                    gamma_address <= test_address[7:0];
                end
            end
            else if (gamma_write_now) begin
                gamma_address <= {cand_tag[2:0], cand_region};
            end
            else if (gamma_read_grant) begin
                gamma_address <= gamma_read_address;
            end
        end
    end

    // Clock the candidate write data only on a write
    logic gamma_data_clk;

    clock_gate u_gamma_data_gate (
        .clk       (clk),
        .enable    (gamma_data_load),
        .scan_en   (scan_en),
        .gated_clk (gamma_data_clk)
    );

    always_ff @(posedge gamma_data_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gamma_write_data <= 32'd0;
        end
        else if (test_active) begin
            gamma_write_data <= test_data[31:0];
        end
        else begin
            gamma_write_data <= {6'd0, cand_phi, cand_eta, cand_energy};
        end
    end

    sram_256x32 gamma (
        .clk        (clk),
        .enable     (gamma_enable),
        .write      (gamma_write),
        .address    (gamma_address),
        .write_data (gamma_write_data),
        .read_data  (gamma_macro_data)
    );

    // Capture the gamma read data beside the macro
    logic gamma_read_return;
    logic gamma_capture_clk;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gamma_read_return <= 1'b0;
        end
        else begin
            gamma_read_return <= gamma_enable & ~gamma_write;
        end
    end

    clock_gate u_gamma_capture_gate (
        .clk       (clk),
        .enable    (gamma_read_return),
        .scan_en   (scan_en),
        .gated_clk (gamma_capture_clk)
    );

    always_ff @(posedge gamma_capture_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gamma_read_data <= 32'd0;
        end
        else begin
            gamma_read_data <= gamma_macro_data;
        end
    end

endmodule
