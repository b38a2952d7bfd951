// Configuration register ring

module config_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         ring_din,
  input  logic         ring_update,
  output logic         ring_dout,
  output logic [240:0] cfg_pending,
  output logic         cfg_pending_valid,
  output logic         test_run,
  output logic [15:0]  test_skip,
  output logic [11:0]  test_select,
  input  logic [110:0] test_status
);

  // Control reset values: mask and thresholds all ones, wait 70, busy level 2, every macro selected
  localparam logic [269:0] RESET_VALUES = {{229{1'b1}}, 7'd70, 3'd2, 1'b0, 1'b0, {12{1'b1}}, 16'd0, 1'b0};

  // Ring side
  logic [269:0] ring_shift;
  logic [110:0] ring_shift_status;
  logic [269:0] ring_capture;
  logic [269:0] ring_holding;
  logic         capture_full;
  logic         ring_request;
  logic         ring_running;
  logic         acknowledge_synced;
  logic         resend_synced;
  logic         handshake_idle;
  logic         transfer_capture;
  logic         transfer_resend;

  // Core side
  logic [269:0] core_staging;
  logic         core_acknowledge;
  logic         core_resend;
  logic         request_synced;
  logic         ring_running_synced;
  logic         copy_holding;
  logic [1:0]   settle_count;
  logic         settle_clean;
  logic         commit_staging;

  // Gated clocks
  logic shift_clk;
  logic capture_clk;
  logic holding_clk;
  logic staging_clk;
  logic pending_clk;

  // Status crossing, ring side
  logic [110:0] status_copy;
  logic         status_acknowledge;
  logic         status_request_synced;
  logic         status_copy_load;
  logic         status_copy_clk;

  // Status crossing, core side
  logic [110:0] status_holding;
  logic         status_request;
  logic         status_acknowledge_synced;
  logic         status_holding_load;
  logic         status_holding_clk;

  // Shift the control bits toward bit 0 except at an update edge
  clock_gate u_shift_gate (
    .clk       (ring_clk),
    .enable    (~ring_update),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_shift <= '0;
    end else begin
      ring_shift <= {ring_din, ring_shift[269:1]};
    end
  end

  // Shift the status bits below them, or load the status copy at an update edge
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_shift_status <= '0;
    end else if (ring_update) begin
      ring_shift_status <= status_copy;
    end else begin
      ring_shift_status <= {ring_shift[0], ring_shift_status[110:1]};
    end
  end

  assign ring_dout = ring_shift_status[0];

  // Capture the image at an update edge
  clock_gate u_capture_gate (
    .clk       (ring_clk),
    .enable    (ring_update),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_capture <= RESET_VALUES;
    end else begin
      ring_capture <= ring_shift;
    end
  end

  // Bring the core's levels into the ring domain
  synchronizer u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_acknowledge),
    .q     (acknowledge_synced)
  );

  synchronizer u_resend_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_resend),
    .q     (resend_synced)
  );

  // Start a transfer when both handshake levels are low
  assign handshake_idle   = ~ring_request & ~acknowledge_synced;
  assign transfer_capture = handshake_idle & capture_full;
  assign transfer_resend  = handshake_idle & ~capture_full & resend_synced;

  // Load the holding register only while no request is open
  clock_gate u_holding_gate (
    .clk       (ring_clk),
    .enable    (transfer_capture),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  always_ff @(posedge holding_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_holding <= RESET_VALUES;
    end else begin
      ring_holding <= ring_capture;
    end
  end

  // Raise the request, drop it on the acknowledge
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_request <= 1'b0;
      capture_full <= 1'b0;
    end else begin
      if (transfer_capture | transfer_resend) begin
        ring_request <= 1'b1;
      end else if (acknowledge_synced) begin
        ring_request <= 1'b0;
      end

      if (ring_update) begin
        capture_full <= 1'b1;
      end else if (transfer_capture) begin
        capture_full <= 1'b0;
      end
    end
  end

  // Mark the ring side out of reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_running <= 1'b0;
    end else begin
      ring_running <= 1'b1;
    end
  end

  // Bring the request and the ring state into the core
  synchronizer u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request_synced)
  );

  synchronizer u_ring_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_running),
    .q     (ring_running_synced)
  );

  // Copy the holding register on a new request
  assign copy_holding = request_synced & ~core_acknowledge;

  clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (copy_holding),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_staging <= '0;
    end else begin
      core_staging <= ring_holding;
    end
  end

  // Acknowledge follows the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= request_synced;
    end
  end

  // Keep the copy only if the ring stays out of reset for three cycles after it
  // A ring reset loads the holding register asynchronously, so a copy taken
  // near it may mix two images. The synchronized reset shows such a reset
  // within three cycles of the copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      settle_clean <= 1'b0;
    end else if (copy_holding) begin
      settle_count <= 2'd3;
      settle_clean <= ring_running_synced;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
      settle_clean <= settle_clean & ring_running_synced;
    end
  end

  assign commit_staging = (settle_count == 2'd1) & settle_clean & ring_running_synced;

  // Commit the staging copy
  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (commit_staging),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= '0;
      test_select <= '0;
      test_skip <= '0;
      test_run <= 1'b0;
    end else begin
      cfg_pending <= core_staging[269:29];
      test_select <= core_staging[28:17];
      test_skip <= core_staging[16:1];
      test_run <= core_staging[0];
    end
  end

  // Hold the leader bit low until the first commit
  // The readout header takes cfg_pending[1] without cfg_pending_valid, which
  // is right only while the bit keeps its reset value (0) until then.
  assert property (@(posedge clk) disable iff (!rst_n) cfg_pending_valid || !cfg_pending[1]);

  // Ask for a transfer after a core reset until one commits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending_valid <= 1'b0;
      core_resend       <= 1'b1;
    end else if (commit_staging) begin
      cfg_pending_valid <= 1'b1;
      core_resend       <= 1'b0;
    end
  end

  // Load the status holding register while both handshake levels are low
  assign status_holding_load = ~status_request & ~status_acknowledge_synced;

  clock_gate u_status_holding_gate (
    .clk       (clk),
    .enable    (status_holding_load),
    .scan_en   (scan_en),
    .gated_clk (status_holding_clk)
  );

  always_ff @(posedge status_holding_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_holding <= '0;
    end else begin
      status_holding <= test_status;
    end
  end

  // Raise the status request with each load, drop it on the acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_holding_load) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_synced) begin
      status_request <= 1'b0;
    end
  end

  // Bring the status request into the ring domain
  synchronizer u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_synced)
  );

  // Copy the status holding register on a new request
  assign status_copy_load = status_request_synced & ~status_acknowledge;

  clock_gate u_status_copy_gate (
    .clk       (ring_clk),
    .enable    (status_copy_load),
    .scan_en   (scan_en),
    .gated_clk (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_holding;
    end
  end

  // Acknowledge follows the request
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_synced;
    end
  end

  // Bring the acknowledge back into the core
  synchronizer u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_synced)
  );

endmodule
