module assignment_unit #(
  parameter int LANE_COUNT = 4,
  parameter int SLOT_COUNT = 4 * LANE_COUNT
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      issue,
  input  logic [9:0]                aging_limit,
  input  logic                      aging_tick,
  input  logic [LANE_COUNT-1:0]     lane_best_valid,
  input  logic [20*LANE_COUNT-1:0]  lane_best_score,
  input  logic [2*LANE_COUNT-1:0]   lane_best_slot,
  input  logic [2*LANE_COUNT-1:0]   lane_best_quadrant,
  input  logic [LANE_COUNT-1:0]     lane_second_valid,
  input  logic [20*LANE_COUNT-1:0]  lane_second_score,
  input  logic [2*LANE_COUNT-1:0]   lane_second_slot,
  input  logic                      signature_nonzero,
  input  logic                      current_overlap,
  input  logic [7:0]                current_index,
  output logic [SLOT_COUNT-1:0]     slot_valid,
  output logic                      pending_move,
  output logic                      pending_claim,
  output logic [4:0]                pending_cluster,
  output logic [1:0]                pending_quadrant,
  output logic                      decision_valid,
  output logic [7:0]                decision_index,
  output logic [4:0]                decision_cluster0,
  output logic [4:0]                decision_cluster1,
  output logic                      count_unassigned,
  output logic                      count_overlap_claim
);

  localparam logic [4:0] NO_CLUSTER = 5'd31;
  localparam int SLOT_INDEX_WIDTH = $clog2(SLOT_COUNT);

  typedef struct packed {
    logic               valid;
    logic signed [19:0] score;
    logic [4:0]         cluster;
    logic [1:0]         quadrant;
  } candidate_t;

  typedef struct packed {
    candidate_t best;
    candidate_t second;
  } ranking_t;

  // a candidate from a later lane has the higher cluster, so it must score strictly higher
  function automatic logic beats(input candidate_t later, input candidate_t earlier);
    return later.valid & (~earlier.valid | (later.score > earlier.score));
  endfunction

  function automatic ranking_t merge(input ranking_t earlier, input ranking_t later);
    ranking_t merged;
    if (beats(later.best, earlier.best)) begin
      merged.best = later.best;
      merged.second = beats(later.second, earlier.best) ? later.second : earlier.best;
    end else begin
      merged.best = earlier.best;
      merged.second = beats(later.best, earlier.second) ? later.best : earlier.second;
    end
    return merged;
  endfunction

  logic [5:0] cycle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_q <= 6'd63;
    end else if (issue) begin
      cycle_q <= 6'd1;
    end else if (cycle_q != 6'd63) begin
      cycle_q <= cycle_q + 6'd1;
    end
  end

  // lane results
  ranking_t lane_ranking [LANE_COUNT];

  always_comb begin
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      lane_ranking[lane].best.valid = lane_best_valid[lane];
      lane_ranking[lane].best.score = lane_best_score[20 * lane +: 20];
      lane_ranking[lane].best.cluster = 5'(4 * lane) + 5'(lane_best_slot[2 * lane +: 2]);
      lane_ranking[lane].best.quadrant = lane_best_quadrant[2 * lane +: 2];
      lane_ranking[lane].second.valid = lane_second_valid[lane];
      lane_ranking[lane].second.score = lane_second_score[20 * lane +: 20];
      lane_ranking[lane].second.cluster = 5'(4 * lane) + 5'(lane_second_slot[2 * lane +: 2]);
      lane_ranking[lane].second.quadrant = '0;
    end
  end

  // selection over lanes, lanes 0 to 2 then 3 and 4
  ranking_t merge_first;
  ranking_t merge_second;
  ranking_t merge_first_q;
  ranking_t merge_second_q;

  always_comb begin
    merge_first = lane_ranking[0];
    for (int lane = 1; lane < LANE_COUNT && lane < 3; lane++) begin
      merge_first = merge(merge_first, lane_ranking[lane]);
    end
    merge_second = merge_first_q;
    for (int lane = 3; lane < LANE_COUNT; lane++) begin
      merge_second = merge(merge_second, lane_ranking[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (cycle_q == 6'd44) begin
      merge_first_q <= merge_first;
    end
    if (cycle_q == 6'd45) begin
      merge_second_q <= merge_second;
    end
  end

  // slot table
  logic [SLOT_COUNT-1:0] claimed_q;
  logic [9:0]            age_q [SLOT_COUNT];
  logic [SLOT_COUNT-1:0] slot_valid_q;
  logic [SLOT_COUNT-1:0] touched_q;
  logic                  claim_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
    end else if (issue) begin
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        slot_valid_q[slot] <= claimed_q[slot] & (age_q[slot] < aging_limit);
      end
    end
  end

  // the decision's own cycle resets ages, and a tick in that cycle is lost for them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed_q <= '0;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        age_q[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (decision_valid & touched_q[slot]) begin
          age_q[slot] <= '0;
        end else if (aging_tick & (age_q[slot] != 10'd1023)) begin
          age_q[slot] <= age_q[slot] + 10'd1;
        end
      end
      if (decision_valid & claim_q) begin
        claimed_q[SLOT_INDEX_WIDTH'(decision_cluster0)] <= 1'b1;
      end
    end
  end

  assign slot_valid = slot_valid_q;

  // decision
  logic                  has_free;
  logic [4:0]            lowest_free;
  logic                  decide;
  candidate_t            best;
  candidate_t            second;
  logic                  take_second;

  always_comb begin
    has_free = 1'b0;
    lowest_free = NO_CLUSTER;
    for (int slot = SLOT_COUNT - 1; slot >= 0; slot--) begin
      if (!slot_valid_q[slot]) begin
        has_free = 1'b1;
        lowest_free = 5'(slot);
      end
    end
  end

  assign decide = cycle_q == 6'd47;
  assign best = merge_second_q.best;
  assign second = merge_second_q.second;
  assign take_second = current_overlap & second.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      count_unassigned <= 1'b0;
      count_overlap_claim <= 1'b0;
      pending_move <= 1'b0;
      pending_claim <= 1'b0;
      claim_q <= 1'b0;
      touched_q <= '0;
    end else begin
      decision_valid <= decide;
      count_unassigned <= 1'b0;
      count_overlap_claim <= 1'b0;
      if (decide) begin
        touched_q <= '0;
        if (best.valid) begin
          pending_move <= 1'b1;
          pending_claim <= 1'b0;
          claim_q <= 1'b0;
          touched_q[SLOT_INDEX_WIDTH'(best.cluster)] <= 1'b1;
          if (take_second) begin
            touched_q[SLOT_INDEX_WIDTH'(second.cluster)] <= 1'b1;
          end
        end else if (signature_nonzero & has_free) begin
          pending_move <= 1'b0;
          pending_claim <= 1'b1;
          claim_q <= 1'b1;
          touched_q[SLOT_INDEX_WIDTH'(lowest_free)] <= 1'b1;
          count_overlap_claim <= current_overlap;
        end else begin
          pending_move <= 1'b0;
          pending_claim <= 1'b0;
          claim_q <= 1'b0;
          count_unassigned <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      decision_index <= current_index;
      if (best.valid) begin
        decision_cluster0 <= best.cluster;
        decision_cluster1 <= take_second ? second.cluster : NO_CLUSTER;
        pending_cluster <= best.cluster;
        pending_quadrant <= best.quadrant;
      end else if (signature_nonzero & has_free) begin
        decision_cluster0 <= lowest_free;
        decision_cluster1 <= NO_CLUSTER;
        pending_cluster <= lowest_free;
        pending_quadrant <= 2'd0;
      end else begin
        decision_cluster0 <= NO_CLUSTER;
        decision_cluster1 <= NO_CLUSTER;
      end
    end
  end

endmodule
