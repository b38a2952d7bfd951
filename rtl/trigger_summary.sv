// Trigger summary processor

module trigger_summary #(
  parameter int ENGINE_COLUMNS = 16
) (
  output logic [31:0]  ptx_data,
  output logic         ptx_valid,
  output logic         ptx_sof,
  input  logic [31:0]  prx_data,
  input  logic         prx_valid,
  input  logic         prx_sof,
  input  logic [191:0] tow_data,
  input  logic         tow_valid,
  input  logic         tow_sof,
  output logic [63:0]  ro_data,
  output logic         ro_valid,
  output logic         ro_last,
  input  logic         ro_ready,
  output logic         trg_valid,
  output logic [3:0]   trg_event,
  output logic         trg_jet_low,
  output logic         trg_jet_high,
  output logic         trg_gamma_low,
  output logic         trg_gamma_high,
  output logic         trg_error,
  output logic         trg_busy,
  input  logic         l1_valid,
  input  logic         l1_accept,
  input  logic [3:0]   l1_event,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_din,
  input  logic         ring_update,
  output logic         ring_dout,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,
  input  logic         clk,
  input  logic         rst_n
);

  // Busy level before the first ring transfer
  localparam logic [2:0] BUSY_LEVEL_RESET = 3'd2;

  // Synchronized resets
  logic core_rst_n;
  logic ring_domain_rst_n;
  logic datapath_rst_n;
  logic datapath_held;
  logic event_busy;

  // Tower word stream
  logic         word_valid;
  logic [191:0] word_data;
  logic [7:0]   word_index;
  logic [3:0]   word_tag;
  logic         frame_start;
  logic         frame_end;
  logic         frame_short;
  logic         stray;
  logic [15:0]  local_count;
  logic [2:0]   alloc_slot;
  logic         alloc_stored;

  // Engine outputs
  logic         pair_start;
  logic         pair_valid;
  logic [31:0]  pair_data;
  logic         jet_valid;
  logic [7:0]   jet_index;
  logic [17:0]  jet_sum;
  logic [3:0]   jet_tag;
  logic         cand_valid;
  logic [4:0]   cand_region;
  logic [13:0]  cand_energy;
  logic [5:0]   cand_eta;
  logic [5:0]   cand_phi;
  logic [3:0]   cand_tag;
  logic         result_valid;
  logic [17:0]  result_max_jet;
  logic [13:0]  result_max_gamma;
  logic [3:0]   result_tag;

  // Partner path
  logic [15:0]  tx_count;
  logic         presult_valid;
  logic         presult_entry;
  logic [17:0]  presult_median;
  logic [7:0]   presult_npatches;
  logic [1:0]   presult_status;
  logic [15:0]  presult_count;

  // Configuration
  logic [240:0] cfg_pending;
  logic         cfg_pending_valid;
  logic         frame_entry;
  logic [240:0] cfg_entry0;
  logic [240:0] cfg_entry1;
  logic [2:0]   busy_level;

  // Event descriptor
  logic         desc_valid;
  logic [3:0]   desc_tag;
  logic [15:0]  desc_local_count;
  logic [15:0]  desc_pair_count;
  logic [7:0]   desc_flags;
  logic [3:0]   desc_bits;
  logic [17:0]  desc_median;
  logic [7:0]   desc_npatches;
  logic [63:0]  desc_thresholds;

  // Result store thresholds
  logic         threshold_valid;
  logic [2:0]   threshold_slot;
  logic [63:0]  threshold_data;

  // Readout queue head
  logic         event_valid;
  logic [15:0]  event_local_count;
  logic [15:0]  event_pair_count;
  logic [7:0]   event_flags;
  logic [3:0]   event_bits;
  logic [7:0]   event_npatches;
  logic [17:0]  event_median;
  logic [2:0]   event_slot;
  logic [7:0]   event_missing;
  logic [7:0]   event_unmatched;
  logic [7:0]   event_lost;
  logic         event_take;
  logic         release_valid;
  logic [2:0]   release_slot;

  // Frame and result reads
  logic         read_start;
  logic [2:0]   read_slot;
  logic         read_take;
  logic         read_valid;
  logic [63:0]  read_data;
  logic         jet_read_request;
  logic [8:0]   jet_read_address;
  logic         jet_read_grant;
  logic [63:0]  jet_read_data;
  logic         gamma_read_request;
  logic [7:0]   gamma_read_address;
  logic         gamma_read_grant;
  logic [31:0]  gamma_read_data;

  // Memory test
  logic             test_run;
  logic [15:0]      test_skip;
  logic [11:0]      test_select;
  logic             test_active;
  logic [11:0]      test_enable;
  logic             test_write;
  logic [8:0]       test_address;
  logic [63:0]      test_data;
  logic [9:0]       test_capture;
  logic [9:0]       test_select_bank;
  logic             test_done;
  logic [11:0]      test_fail;
  logic [15:0]      test_fail_count;
  logic             test_record_valid;
  logic [3:0]       test_record_macro;
  logic [8:0]       test_record_address;
  logic [3:0]       test_record_element;
  logic [63:0]      test_record_bits;
  logic [110:0]     test_status;

  // Scan chains are stitched after placement
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // Reset synchronizers
  reset_synchronizer u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_synchronizer u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_domain_rst_n)
  );

  // Hold the datapath in reset while the pending test_run is 1
  datapath_reset u_datapath_reset (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .test_run       (test_run),
    .datapath_rst_n (datapath_rst_n),
    .held           (datapath_held)
  );

  // Check that the test drives the SRAMs only while the datapath is held
  assert property (@(posedge clk) disable iff (!core_rst_n) !test_active || datapath_held);

  // Tower input
  tower_input u_tower_input (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .tow_data     (tow_data),
    .tow_valid    (tow_valid),
    .tow_sof      (tow_sof),
    .alloc_slot   (alloc_slot),
    .alloc_stored (alloc_stored),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_index   (word_index),
    .word_tag     (word_tag),
    .frame_start  (frame_start),
    .frame_end    (frame_end),
    .frame_short  (frame_short),
    .stray        (stray),
    .local_count  (local_count)
  );

  // Patch engine
  patch_engine #(
    .ENGINE_COLUMNS (ENGINE_COLUMNS)
  ) u_patch_engine (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_index       (word_index),
    .word_tag         (word_tag),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_short      (frame_short),
    .pair_start       (pair_start),
    .pair_valid       (pair_valid),
    .pair_data        (pair_data),
    .jet_valid        (jet_valid),
    .jet_index        (jet_index),
    .jet_sum          (jet_sum),
    .jet_tag          (jet_tag),
    .cand_valid       (cand_valid),
    .cand_region      (cand_region),
    .cand_energy      (cand_energy),
    .cand_eta         (cand_eta),
    .cand_phi         (cand_phi),
    .cand_tag         (cand_tag),
    .result_valid     (result_valid),
    .result_max_jet   (result_max_jet),
    .result_max_gamma (result_max_gamma),
    .result_tag       (result_tag)
  );

  // Partner link out
  partner_tx u_partner_tx (
    .clk         (clk),
    .rst_n       (datapath_rst_n),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .tx_count    (tx_count),
    .pair_start  (pair_start),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data),
    .ptx_data    (ptx_data),
    .ptx_valid   (ptx_valid),
    .ptx_sof     (ptx_sof)
  );

  // Partner link in and median
  partner_rx u_partner_rx (
    .clk              (clk),
    .rst_n            (datapath_rst_n),
    .scan_en          (scan_en),
    .prx_data         (prx_data),
    .prx_valid        (prx_valid),
    .prx_sof          (prx_sof),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_short      (frame_short),
    .frame_entry      (frame_entry),
    .cfg_entry0       (cfg_entry0),
    .cfg_entry1       (cfg_entry1),
    .tx_count         (tx_count),
    .presult_valid    (presult_valid),
    .presult_entry    (presult_entry),
    .presult_median   (presult_median),
    .presult_npatches (presult_npatches),
    .presult_status   (presult_status),
    .presult_count    (presult_count)
  );

  // Compare unit
  compare_unit u_compare_unit (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .frame_short       (frame_short),
    .stray             (stray),
    .local_count       (local_count),
    .word_tag          (word_tag),
    .tx_count          (tx_count),
    .cfg_pending       (cfg_pending),
    .cfg_pending_valid (cfg_pending_valid),
    .result_valid      (result_valid),
    .result_max_jet    (result_max_jet),
    .result_max_gamma  (result_max_gamma),
    .result_tag        (result_tag),
    .presult_valid     (presult_valid),
    .presult_entry     (presult_entry),
    .presult_median    (presult_median),
    .presult_npatches  (presult_npatches),
    .presult_status    (presult_status),
    .presult_count     (presult_count),
    .frame_entry       (frame_entry),
    .cfg_entry0        (cfg_entry0),
    .cfg_entry1        (cfg_entry1),
    .trg_valid         (trg_valid),
    .trg_event         (trg_event),
    .trg_jet_low       (trg_jet_low),
    .trg_jet_high      (trg_jet_high),
    .trg_gamma_low     (trg_gamma_low),
    .trg_gamma_high    (trg_gamma_high),
    .trg_error         (trg_error),
    .desc_valid        (desc_valid),
    .desc_tag          (desc_tag),
    .desc_local_count  (desc_local_count),
    .desc_pair_count   (desc_pair_count),
    .desc_flags        (desc_flags),
    .desc_bits         (desc_bits),
    .desc_median       (desc_median),
    .desc_npatches     (desc_npatches),
    .desc_thresholds   (desc_thresholds)
  );

  // Register ring
  config_ring u_config_ring (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_domain_rst_n),
    .scan_en           (scan_en),
    .ring_din          (ring_din),
    .ring_update       (ring_update),
    .ring_dout         (ring_dout),
    .cfg_pending       (cfg_pending),
    .cfg_pending_valid (cfg_pending_valid),
    .test_run          (test_run),
    .test_skip         (test_skip),
    .test_select       (test_select),
    .test_status       (test_status)
  );

  // Use the ring's busy level once a transfer has arrived
  assign busy_level = cfg_pending_valid ? cfg_pending[4:2] : BUSY_LEVEL_RESET;

  // Event manager
  event_manager u_event_manager (
    .clk               (clk),
    .rst_n             (datapath_rst_n),
    .scan_en           (scan_en),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .frame_short       (frame_short),
    .word_tag          (word_tag),
    .alloc_slot        (alloc_slot),
    .alloc_stored      (alloc_stored),
    .desc_valid        (desc_valid),
    .desc_tag          (desc_tag),
    .desc_local_count  (desc_local_count),
    .desc_pair_count   (desc_pair_count),
    .desc_flags        (desc_flags),
    .desc_bits         (desc_bits),
    .desc_median       (desc_median),
    .desc_npatches     (desc_npatches),
    .desc_thresholds   (desc_thresholds),
    .l1_valid          (l1_valid),
    .l1_accept         (l1_accept),
    .l1_event          (l1_event),
    .busy_level        (busy_level),
    .trg_busy          (event_busy),
    .threshold_valid   (threshold_valid),
    .threshold_slot    (threshold_slot),
    .threshold_data    (threshold_data),
    .event_valid       (event_valid),
    .event_local_count (event_local_count),
    .event_pair_count  (event_pair_count),
    .event_flags       (event_flags),
    .event_bits        (event_bits),
    .event_npatches    (event_npatches),
    .event_median      (event_median),
    .event_slot        (event_slot),
    .event_missing     (event_missing),
    .event_unmatched   (event_unmatched),
    .event_lost        (event_lost),
    .event_take        (event_take),
    .release_valid     (release_valid),
    .release_slot      (release_slot)
  );

  // Report busy while the datapath is held
  assign trg_busy = event_busy | datapath_held;

  // Frame store
  frame_store u_frame_store (
    .clk          (clk),
    .rst_n        (datapath_rst_n),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_index   (word_index),
    .word_tag     (word_tag),
    .read_start   (read_start),
    .read_slot    (read_slot),
    .read_take    (read_take),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .test_active  (test_active),
    .test_enable  (test_enable[9:0]),
    .test_write   (test_write),
    .test_address (test_address),
    .test_data    (test_data),
    .test_capture (test_capture),
    .test_bank_select (test_select_bank)
  );

  // Result store
  result_store u_result_store (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .jet_valid          (jet_valid),
    .jet_index          (jet_index),
    .jet_sum            (jet_sum),
    .jet_tag            (jet_tag),
    .cand_valid         (cand_valid),
    .cand_region        (cand_region),
    .cand_energy        (cand_energy),
    .cand_eta           (cand_eta),
    .cand_phi           (cand_phi),
    .cand_tag           (cand_tag),
    .threshold_valid    (threshold_valid),
    .threshold_slot     (threshold_slot),
    .threshold_data     (threshold_data),
    .jet_read_request   (jet_read_request),
    .jet_read_address   (jet_read_address),
    .jet_read_grant     (jet_read_grant),
    .jet_read_data      (jet_read_data),
    .gamma_read_request (gamma_read_request),
    .gamma_read_address (gamma_read_address),
    .gamma_read_grant   (gamma_read_grant),
    .gamma_read_data    (gamma_read_data),
    .test_active        (test_active),
    .test_jet_enable    (test_enable[10]),
    .test_gamma_enable  (test_enable[11]),
    .test_write         (test_write),
    .test_address       (test_address),
    .test_data          (test_data)
  );

  // Memory test
  memory_test u_memory_test (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .test_run            (test_run),
    .test_skip           (test_skip),
    .test_select         (test_select),
    .test_active         (test_active),
    .test_enable         (test_enable),
    .test_write          (test_write),
    .test_address        (test_address),
    .test_data           (test_data),
    .test_capture        (test_capture),
    .test_select_bank    (test_select_bank),
    .frame_capture       (read_data),
    .jet_capture         (jet_read_data),
    .gamma_capture       (gamma_read_data),
    .test_done           (test_done),
    .test_fail           (test_fail),
    .test_fail_count     (test_fail_count),
    .test_record_valid   (test_record_valid),
    .test_record_macro   (test_record_macro),
    .test_record_address (test_record_address),
    .test_record_element (test_record_element),
    .test_record_bits    (test_record_bits)
  );

  // Status in ring order from bit 0
  assign test_status = {test_record_bits, test_record_element, test_record_address, test_record_macro,
                        test_record_valid, test_fail_count, test_fail, test_done};

  // Readout sequencer
  readout_sequencer u_readout_sequencer (
    .clk                (clk),
    .rst_n              (datapath_rst_n),
    .scan_en            (scan_en),
    .count_leader       (cfg_pending[1]),
    .event_valid        (event_valid),
    .event_local_count  (event_local_count),
    .event_pair_count   (event_pair_count),
    .event_flags        (event_flags),
    .event_bits         (event_bits),
    .event_npatches     (event_npatches),
    .event_median       (event_median),
    .event_slot         (event_slot),
    .event_missing      (event_missing),
    .event_unmatched    (event_unmatched),
    .event_lost         (event_lost),
    .event_take         (event_take),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .read_start         (read_start),
    .read_slot          (read_slot),
    .read_take          (read_take),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .jet_read_request   (jet_read_request),
    .jet_read_address   (jet_read_address),
    .jet_read_grant     (jet_read_grant),
    .jet_read_data      (jet_read_data),
    .gamma_read_request (gamma_read_request),
    .gamma_read_address (gamma_read_address),
    .gamma_read_grant   (gamma_read_grant),
    .gamma_read_data    (gamma_read_data),
    .ro_data            (ro_data),
    .ro_valid           (ro_valid),
    .ro_last            (ro_last),
    .ro_ready           (ro_ready)
  );

endmodule
