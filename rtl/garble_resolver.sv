module garble_resolver #(
  parameter int LANE_COUNT = 3
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         sample_valid,
  input  logic         sample_first,
  input  logic [47:0]  sample_data,
  input  logic [127:0] event_in,
  output logic [127:0] event_out,
  output logic         reply_tvalid,
  input  logic         reply_tready,
  output logic [63:0]  reply_tdata,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic               core_rst_n;
  logic               ingest_rst_n;
  logic               envelope_rst_n;
  logic               signature_rst_n;
  logic               pulse_list_rst_n;
  logic               cluster_rst_n;
  logic               attribute_rst_n;
  logic               bracket_rst_n;
  logic               reply_rst_n;
  logic               counters_rst_n;
  logic               registers_rst_n;
  logic               apb_rst_n;

  logic               beat_valid;
  logic               beat_first;
  logic               beat_last;
  logic [2:0]         beat_index;
  logic [47:0]        beat_data;
  logic [23:0]        sample_ts;
  logic [23:0]        now;
  logic               aging_tick;
  logic               align_error;

  logic               leading_edge;
  logic               pulse_valid;
  logic [23:0]        pulse_ts;
  logic [10:0]        pulse_amplitude;
  logic               pulse_overlap;
  logic               signature_valid;
  logic [383:0]       signature;

  logic               detection_request;
  logic [7:0]         detection_index;
  logic [47:0]        detection_word;
  logic               detection_grant;
  logic [8:0]         attribute_pointer;
  logic [8:0]         retire_pointer;
  logic               pulse_dropped;

  logic               next_valid;
  logic [383:0]       next_signature;
  logic               next_overlap;
  logic [7:0]         next_index;
  logic               next_take;
  logic               window_open;
  logic               decision_valid;
  logic [7:0]         decision_index;
  logic [4:0]         decision_cluster0;
  logic [4:0]         decision_cluster1;
  logic               count_unassigned;
  logic               count_overlap_claim;

  logic               assignment_written;
  logic               read_request;
  logic [7:0]         read_address;
  logic               read_grant;
  logic               read_valid;
  logic [47:0]        read_data;

  logic               bracket_valid;
  logic [63:0]        bracket_reply;
  logic               bracket_ready;
  logic               reply_lost;
  logic               reply_sent;

  logic [27:0]        det_threshold;
  logic [15:0]        match_fraction;
  logic [15:0]        overlap_fraction;
  logic [9:0]         aging_limit;
  logic [1:0]         tolerance;
  logic [8:0][31:0]   counter_value;

  // resets
  reset_synchronizer u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // The core reset leaves the synchronizer for one repeater register beside each unit, so that no
  // recovery path spans the block. Every unit leaves reset in the same cycle.
  reset_repeater u_ingest_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_unit (ingest_rst_n)
  );

  reset_repeater u_envelope_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_unit (envelope_rst_n)
  );

  reset_repeater u_signature_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_unit (signature_rst_n)
  );

  reset_repeater u_pulse_list_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_unit (pulse_list_rst_n)
  );

  reset_repeater u_cluster_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_unit (cluster_rst_n)
  );

  reset_repeater u_attribute_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_unit (attribute_rst_n)
  );

  reset_repeater u_bracket_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_unit (bracket_rst_n)
  );

  reset_repeater u_reply_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_unit (reply_rst_n)
  );

  reset_repeater u_counters_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_unit (counters_rst_n)
  );

  reset_repeater u_registers_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_unit (registers_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .test_mode  (test_mode),
    .rst_n_sync (apb_rst_n)
  );

  // pass-through bus
  event_pipeline u_event (
    .clk       (clk),
    .event_in  (event_in),
    .event_out (event_out)
  );

  // front end
  sample_ingest u_sample_ingest (
    .clk          (clk),
    .rst_n        (ingest_rst_n),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .sample_ts    (sample_ts),
    .now          (now),
    .aging_tick   (aging_tick),
    .align_error  (align_error)
  );

  envelope_detector u_envelope (
    .clk             (clk),
    .rst_n           (envelope_rst_n),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .sample_ts       (sample_ts),
    .threshold       (det_threshold),
    .leading_edge    (leading_edge),
    .pulse_valid     (pulse_valid),
    .pulse_ts        (pulse_ts),
    .pulse_amplitude (pulse_amplitude),
    .pulse_overlap   (pulse_overlap)
  );

  signature_builder u_signature (
    .clk             (clk),
    .rst_n           (signature_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .leading_edge    (leading_edge),
    .signature_valid (signature_valid),
    .signature       (signature)
  );

  // pulse ring
  pulse_list u_pulse_list (
    .clk               (clk),
    .rst_n             (pulse_list_rst_n),
    .scan_en           (scan_en),
    .signature_valid   (signature_valid),
    .signature         (signature),
    .pulse_valid       (pulse_valid),
    .pulse_ts          (pulse_ts),
    .pulse_amplitude   (pulse_amplitude),
    .pulse_overlap     (pulse_overlap),
    .detection_request (detection_request),
    .detection_index   (detection_index),
    .detection_word    (detection_word),
    .detection_grant   (detection_grant),
    .attribute_pointer (attribute_pointer),
    .retire_pointer    (retire_pointer),
    .next_valid        (next_valid),
    .next_signature    (next_signature),
    .next_overlap      (next_overlap),
    .next_index        (next_index),
    .next_take         (next_take),
    .pulse_dropped     (pulse_dropped)
  );

  // clustering
  cluster_engine #(
    .LANE_COUNT (LANE_COUNT)
  ) u_cluster (
    .clk                 (clk),
    .rst_n               (cluster_rst_n),
    .scan_en             (scan_en),
    .next_valid          (next_valid),
    .next_signature      (next_signature),
    .next_overlap        (next_overlap),
    .next_index          (next_index),
    .next_take           (next_take),
    .match_fraction      (match_fraction),
    .overlap_fraction    (overlap_fraction),
    .aging_limit         (aging_limit),
    .aging_tick          (aging_tick),
    .window_open         (window_open),
    .decision_valid      (decision_valid),
    .decision_index      (decision_index),
    .decision_cluster0   (decision_cluster0),
    .decision_cluster1   (decision_cluster1),
    .count_unassigned    (count_unassigned),
    .count_overlap_claim (count_overlap_claim)
  );

  // attributes and decode
  attribute_store u_attribute (
    .clk                (clk),
    .rst_n              (attribute_rst_n),
    .decision_valid     (decision_valid),
    .decision_index     (decision_index),
    .decision_cluster0  (decision_cluster0),
    .decision_cluster1  (decision_cluster1),
    .assignment_written (assignment_written),
    .detection_request  (detection_request),
    .detection_index    (detection_index),
    .detection_word     (detection_word),
    .detection_grant    (detection_grant),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .read_valid         (read_valid),
    .read_data          (read_data)
  );

  bracket_decoder #(
    .LANE_COUNT (LANE_COUNT)
  ) u_bracket (
    .clk                (clk),
    .rst_n              (bracket_rst_n),
    .now                (now),
    .tolerance          (tolerance),
    .attribute_pointer  (attribute_pointer),
    .assignment_written (assignment_written),
    .read_request       (read_request),
    .read_address       (read_address),
    .read_grant         (read_grant),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .retire_pointer     (retire_pointer),
    .reply_valid        (bracket_valid),
    .reply_data         (bracket_reply),
    .reply_ready        (bracket_ready),
    .reply_lost         (reply_lost)
  );

  reply_output u_reply (
    .clk          (clk),
    .rst_n        (reply_rst_n),
    .push_valid   (bracket_valid),
    .push_data    (bracket_reply),
    .push_ready   (bracket_ready),
    .reply_tvalid (reply_tvalid),
    .reply_tready (reply_tready),
    .reply_tdata  (reply_tdata),
    .reply_sent   (reply_sent)
  );

  // registers and counters
  core_counters u_counters (
    .clk              (clk),
    .rst_n            (counters_rst_n),
    .now              (now),
    .pulse_detected   (leading_edge),
    .pulse_dropped    (pulse_dropped),
    .pulse_decided    (decision_valid),
    .pulse_unassigned (decision_valid & count_unassigned),
    .overlap_claim    (decision_valid & count_overlap_claim),
    .reply_sent       (reply_sent),
    .reply_lost       (reply_lost),
    .align_error      (align_error),
    .counter_value    (counter_value)
  );

  apb_registers #(
    .LANE_COUNT (LANE_COUNT)
  ) u_apb (
    .pclk             (pclk),
    .presetn          (apb_rst_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .rst_n            (registers_rst_n),
    .sample_done      (beat_last),
    .window_start     (next_take),
    .window_open      (window_open),
    .counter_value    (counter_value),
    .det_threshold    (det_threshold),
    .match_fraction   (match_fraction),
    .overlap_fraction (overlap_fraction),
    .aging_limit      (aging_limit),
    .tolerance        (tolerance)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
