module cluster_engine #(
  parameter int LANE_COUNT = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         next_valid,
  input  logic [383:0] next_signature,
  input  logic         next_overlap,
  input  logic [7:0]   next_index,
  output logic         next_take,
  input  logic [15:0]  match_fraction,
  input  logic [15:0]  overlap_fraction,
  input  logic [9:0]   aging_limit,
  input  logic         aging_tick,
  output logic         window_open,
  output logic         decision_valid,
  output logic [7:0]   decision_index,
  output logic [4:0]   decision_cluster0,
  output logic [4:0]   decision_cluster1,
  output logic         count_unassigned,
  output logic         count_overlap_claim
);

  localparam int SLOT_COUNT = 4 * LANE_COUNT;

  logic [47:0]  previous_slice;
  logic [47:0]  current_slice;
  logic [43:0]  weighted_norm;
  logic         signature_nonzero;
  logic         current_overlap;
  logic [7:0]   current_index;

  logic [SLOT_COUNT-1:0]    slot_valid;
  logic                     pending_move;
  logic                     pending_claim;
  logic [4:0]               pending_cluster;
  logic [1:0]               pending_quadrant;

  logic [LANE_COUNT-1:0]    lane_best_valid;
  logic [20*LANE_COUNT-1:0] lane_best_score;
  logic [2*LANE_COUNT-1:0]  lane_best_slot;
  logic [2*LANE_COUNT-1:0]  lane_best_quadrant;
  logic [LANE_COUNT-1:0]    lane_second_valid;
  logic [20*LANE_COUNT-1:0] lane_second_score;
  logic [2*LANE_COUNT-1:0]  lane_second_slot;

  issue_unit u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .next_valid        (next_valid),
    .next_signature    (next_signature),
    .next_overlap      (next_overlap),
    .next_index        (next_index),
    .next_take         (next_take),
    .match_fraction    (match_fraction),
    .overlap_fraction  (overlap_fraction),
    .window_open       (window_open),
    .previous_slice    (previous_slice),
    .current_slice     (current_slice),
    .weighted_norm     (weighted_norm),
    .signature_nonzero (signature_nonzero),
    .current_overlap   (current_overlap),
    .current_index     (current_index)
  );

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    comparator_lane #(
      .LANE_INDEX (lane)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .issue             (next_take),
      .previous_slice    (previous_slice),
      .current_slice     (current_slice),
      .weighted_norm     (weighted_norm),
      .signature_nonzero (signature_nonzero),
      .slot_valid        (slot_valid[4 * lane +: 4]),
      .pending_move      (pending_move),
      .pending_claim     (pending_claim),
      .pending_cluster   (pending_cluster),
      .pending_quadrant  (pending_quadrant),
      .best_valid        (lane_best_valid[lane]),
      .best_score        (lane_best_score[20 * lane +: 20]),
      .best_slot         (lane_best_slot[2 * lane +: 2]),
      .best_quadrant     (lane_best_quadrant[2 * lane +: 2]),
      .second_valid      (lane_second_valid[lane]),
      .second_score      (lane_second_score[20 * lane +: 20]),
      .second_slot       (lane_second_slot[2 * lane +: 2])
    );
  end

  assignment_unit #(
    .LANE_COUNT (LANE_COUNT)
  ) u_assignment (
    .clk                 (clk),
    .rst_n               (rst_n),
    .issue               (next_take),
    .aging_limit         (aging_limit),
    .aging_tick          (aging_tick),
    .lane_best_valid     (lane_best_valid),
    .lane_best_score     (lane_best_score),
    .lane_best_slot      (lane_best_slot),
    .lane_best_quadrant  (lane_best_quadrant),
    .lane_second_valid   (lane_second_valid),
    .lane_second_score   (lane_second_score),
    .lane_second_slot    (lane_second_slot),
    .signature_nonzero   (signature_nonzero),
    .current_overlap     (current_overlap),
    .current_index       (current_index),
    .slot_valid          (slot_valid),
    .pending_move        (pending_move),
    .pending_claim       (pending_claim),
    .pending_cluster     (pending_cluster),
    .pending_quadrant    (pending_quadrant),
    .decision_valid      (decision_valid),
    .decision_index      (decision_index),
    .decision_cluster0   (decision_cluster0),
    .decision_cluster1   (decision_cluster1),
    .count_unassigned    (count_unassigned),
    .count_overlap_claim (count_overlap_claim)
  );

endmodule
