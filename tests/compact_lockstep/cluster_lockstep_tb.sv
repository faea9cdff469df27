`timescale 1ns / 1ps

module cluster_lockstep_tb;

  localparam int LaneCount = 4;
  localparam int BaseCount = 24;
  localparam int WindowCycles = 50;
  localparam int WritebackLast = 39;
  localparam int CoverCycle = 40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         next_valid = 1'b0;
  logic [383:0] next_signature = '0;
  logic         next_overlap = 1'b0;
  logic [7:0]   next_index = '0;
  logic [15:0]  match_fraction = 16'hE666;
  logic [15:0]  overlap_fraction = 16'h8000;
  logic [9:0]   aging_limit = 10'd64;
  logic         aging_tick = 1'b0;

  logic         four_lane_next_take;
  logic         four_lane_window_open;
  logic         four_lane_decision_valid;
  logic [7:0]   four_lane_decision_index;
  logic [4:0]   four_lane_decision_cluster0;
  logic [4:0]   four_lane_decision_cluster1;
  logic         four_lane_count_unassigned;
  logic         four_lane_count_overlap_claim;
  logic         compact_next_take;
  logic         compact_window_open;
  logic         compact_decision_valid;
  logic [7:0]   compact_decision_index;
  logic [4:0]   compact_decision_cluster0;
  logic [4:0]   compact_decision_cluster1;
  logic         compact_count_unassigned;
  logic         compact_count_overlap_claim;

  cluster_engine #(
    .LANE_COUNT (LaneCount)
  ) four_lane (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lane_rst_n          ({LaneCount{rst_n}}),
    .scan_en             (1'b0),
    .next_valid          (next_valid),
    .next_signature      (next_signature),
    .next_overlap        (next_overlap),
    .next_index          (next_index),
    .next_take           (four_lane_next_take),
    .match_fraction      (match_fraction),
    .overlap_fraction    (overlap_fraction),
    .aging_limit         (aging_limit),
    .aging_tick          (aging_tick),
    .window_open         (four_lane_window_open),
    .decision_valid      (four_lane_decision_valid),
    .decision_index      (four_lane_decision_index),
    .decision_cluster0   (four_lane_decision_cluster0),
    .decision_cluster1   (four_lane_decision_cluster1),
    .count_unassigned    (four_lane_count_unassigned),
    .count_overlap_claim (four_lane_count_overlap_claim)
  );

  compact_cluster_engine #(
    .LANE_COUNT (LaneCount)
  ) compact (
    .clk                 (clk),
    .rst_n               (rst_n),
    .lane_rst_n          ({LaneCount{rst_n}}),
    .scan_en             (1'b0),
    .next_valid          (next_valid),
    .next_signature      (next_signature),
    .next_overlap        (next_overlap),
    .next_index          (next_index),
    .next_take           (compact_next_take),
    .match_fraction      (match_fraction),
    .overlap_fraction    (overlap_fraction),
    .aging_limit         (aging_limit),
    .aging_tick          (aging_tick),
    .window_open         (compact_window_open),
    .decision_valid      (compact_decision_valid),
    .decision_index      (compact_decision_index),
    .decision_cluster0   (compact_decision_cluster0),
    .decision_cluster1   (compact_decision_cluster1),
    .count_unassigned    (compact_count_unassigned),
    .count_overlap_claim (compact_count_overlap_claim)
  );

  always #3.125 clk = ~clk;

  // run length and seed
  int pulse_target = 4000;
  int seed = 1;

  initial begin
    if ($value$plusargs("pulses=%d", pulse_target)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    void'($urandom(seed));
  end

  // comparison of both engines, from the first edge on, since reset is low from time 0
  int     cycle = 0;
  longint values_compared = 0;
  longint cycles_compared = 0;
  bit     finished = 1'b0;

  task automatic mismatch(input string signal, input logic [63:0] four_lane_value, input logic [63:0] compact_value);
    if (finished) return;
    finished = 1'b1;
    $display("LOCKSTEP MISMATCH cycle %0d window cycle %0d (%0t): %s four-lane 0x%0h compact 0x%0h", cycle,
             four_lane.u_issue.window_cycle_q, $time, signal, four_lane_value, compact_value);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic compare(input string signal, input logic [63:0] four_lane_value, input logic [63:0] compact_value);
    values_compared++;
    if (four_lane_value !== compact_value) mismatch(signal, four_lane_value, compact_value);
  endtask

  task automatic compare_lane(input int lane, input string signal, input logic [63:0] four_lane_value,
                              input logic [63:0] compact_value);
    values_compared++;
    if (four_lane_value !== compact_value) mismatch($sformatf("lane %0d %s", lane, signal), four_lane_value, compact_value);
  endtask

  always @(posedge clk) begin
    cycles_compared++;
    compare("next_take", four_lane_next_take, compact_next_take);
    compare("window_open", four_lane_window_open, compact_window_open);
    compare("decision_valid", four_lane_decision_valid, compact_decision_valid);
    compare("decision_index", four_lane_decision_index, compact_decision_index);
    compare("decision_cluster0", four_lane_decision_cluster0, compact_decision_cluster0);
    compare("decision_cluster1", four_lane_decision_cluster1, compact_decision_cluster1);
    compare("count_unassigned", four_lane_count_unassigned, compact_count_unassigned);
    compare("count_overlap_claim", four_lane_count_overlap_claim, compact_count_overlap_claim);
    compare("slot_valid", four_lane.slot_valid, compact.slot_valid);
    compare("pending_move", four_lane.pending_move, compact.pending_move);
    compare("pending_claim", four_lane.pending_claim, compact.pending_claim);
    compare("pending_cluster", four_lane.pending_cluster, compact.pending_cluster);
    compare("pending_quadrant", four_lane.pending_quadrant, compact.pending_quadrant);
  end

  // A result's score, slot and quadrant are compared while it is valid, and a memory's address
  // while it is enabled and its data while it writes.
  for (genvar lane = 0; lane < LaneCount; lane++) begin : g_lane_check
    always @(posedge clk) begin
      compare_lane(lane, "best_valid", four_lane.g_lane[lane].u_lane.best_valid, compact.g_lane[lane].u_lane.best_valid);
      if (four_lane.g_lane[lane].u_lane.best_valid) begin
        compare_lane(lane, "best_score", four_lane.g_lane[lane].u_lane.best_score, compact.g_lane[lane].u_lane.best_score);
        compare_lane(lane, "best_slot", four_lane.g_lane[lane].u_lane.best_slot, compact.g_lane[lane].u_lane.best_slot);
        compare_lane(lane, "best_quadrant", four_lane.g_lane[lane].u_lane.best_quadrant,
                     compact.g_lane[lane].u_lane.best_quadrant);
      end
      compare_lane(lane, "second_valid", four_lane.g_lane[lane].u_lane.second_valid,
                   compact.g_lane[lane].u_lane.second_valid);
      if (four_lane.g_lane[lane].u_lane.second_valid) begin
        compare_lane(lane, "second_score", four_lane.g_lane[lane].u_lane.second_score,
                     compact.g_lane[lane].u_lane.second_score);
        compare_lane(lane, "second_slot", four_lane.g_lane[lane].u_lane.second_slot,
                     compact.g_lane[lane].u_lane.second_slot);
      end
      compare_lane(lane, "SRAM enable", four_lane.g_lane[lane].u_lane.u_centroid_sram.enable,
                   compact.g_lane[lane].u_lane.u_centroid_sram.enable);
      compare_lane(lane, "SRAM write", four_lane.g_lane[lane].u_lane.u_centroid_sram.write,
                   compact.g_lane[lane].u_lane.u_centroid_sram.write);
      if (four_lane.g_lane[lane].u_lane.u_centroid_sram.enable) begin
        compare_lane(lane, "SRAM address", four_lane.g_lane[lane].u_lane.u_centroid_sram.address,
                     compact.g_lane[lane].u_lane.u_centroid_sram.address);
        if (four_lane.g_lane[lane].u_lane.u_centroid_sram.write) begin
          compare_lane(lane, "SRAM write data", four_lane.g_lane[lane].u_lane.u_centroid_sram.write_data,
                       compact.g_lane[lane].u_lane.u_centroid_sram.write_data);
        end
      end
    end
  end

  // signatures
  logic [383:0] bases [BaseCount];

  function automatic logic [11:0] saturated(input int value);
    if (value > 2047) return 12'h7FF;
    if (value < -2048) return 12'h800;
    return 12'(value);
  endfunction

  function automatic logic [383:0] random_signature();
    logic [383:0] signature;
    for (int component = 0; component < 32; component++) signature[12 * component +: 12] = 12'($urandom);
    return signature;
  endfunction

  // components at the ends of the range, most of them -2048
  function automatic logic [383:0] extreme_signature();
    logic [383:0] signature;
    int all_low;
    all_low = $urandom_range(3) == 0;
    for (int component = 0; component < 32; component++) begin
      case (all_low ? 0 : $urandom_range(7))
        0, 1, 2, 3: signature[12 * component +: 12] = 12'h800;
        4: signature[12 * component +: 12] = 12'h7FF;
        5: signature[12 * component +: 12] = 12'h000;
        6: signature[12 * component +: 12] = 12'hFFF;
        default: signature[12 * component +: 12] = 12'h001;
      endcase
    end
    return signature;
  endfunction

  // each element turned by quarter turns, with noise of up to the given size on each component
  function automatic logic [383:0] turned(input logic [383:0] signature, input int quarters, input int noise);
    logic [383:0] result;
    int real_part;
    int imag_part;
    int new_real;
    int new_imag;
    for (int element = 0; element < 16; element++) begin
      real_part = $signed(signature[24 * element +: 12]);
      imag_part = $signed(signature[24 * element + 12 +: 12]);
      case (quarters)
        1: begin new_real = -imag_part; new_imag = real_part; end
        2: begin new_real = -real_part; new_imag = -imag_part; end
        3: begin new_real = imag_part; new_imag = -real_part; end
        default: begin new_real = real_part; new_imag = imag_part; end
      endcase
      if (noise > 0) begin
        new_real += int'($urandom_range(2 * noise)) - noise;
        new_imag += int'($urandom_range(2 * noise)) - noise;
      end
      result[24 * element +: 12] = saturated(new_real);
      result[24 * element + 12 +: 12] = saturated(new_imag);
    end
    return result;
  endfunction

  function automatic logic [15:0] random_fraction();
    case ($urandom_range(9))
      0, 1: return 16'h0000;
      2, 3: return 16'hFFFF;
      4, 5, 6: return 16'hE666;
      default: return 16'($urandom);
    endcase
  endfunction

  // plan of the next pulse
  logic [383:0] planned_signature;
  logic         planned_overlap;
  logic [7:0]   planned_index;
  logic [15:0]  planned_match;
  logic [15:0]  planned_overlap_fraction;
  int           planned_gap;

  task automatic plan_pulse();
    int draw;
    draw = $urandom_range(99);
    if (draw < 50) planned_signature = turned(bases[$urandom_range(BaseCount - 1)], $urandom_range(3), $urandom_range(3) == 0 ? 0 : $urandom_range(40));
    else if (draw < 62) planned_signature = turned(bases[$urandom_range(BaseCount - 1)], $urandom_range(3), 400);
    else if (draw < 77) planned_signature = random_signature();
    else if (draw < 92) planned_signature = extreme_signature();
    else planned_signature = '0;
    if ($urandom_range(9) == 0) bases[$urandom_range(BaseCount - 1)] = $urandom_range(4) == 0 ? extreme_signature() : random_signature();
    planned_overlap = $urandom_range(3) == 0;
    planned_index = 8'($urandom);
    planned_match = random_fraction();
    planned_overlap_fraction = random_fraction();
    draw = $urandom_range(99);
    if (draw < 65) planned_gap = 0;
    else if (draw < 85) planned_gap = 1 + $urandom_range(4);
    else if (draw < 95) planned_gap = 6 + $urandom_range(34);
    else planned_gap = 41 + $urandom_range(110);
  endtask

  initial begin
    foreach (bases[base]) bases[base] = random_signature();
    plan_pulse();
  end

  // Stimulus, driven at the clock edge for the next cycle. Pulse inputs are random wherever the
  // issue unit does not read them, and the planned pulse is offered from window cycle 50 plus its
  // gap, so that a pulse without a gap issues exactly 50 cycles after the one before.
  int     offer_cycle = 4;
  int     previous_take = -1;
  int     takes = 0;
  int     exact_windows = 0;
  int     gapped_windows = 0;
  int     tick_chance = 8;
  int     zero_fraction_takes = 0;
  int     full_fraction_takes = 0;
  int     lowest_component_takes = 0;
  int     zero_signature_takes = 0;
  logic [5:0] window_cycle;

  function automatic bit has_lowest_component(input logic [383:0] signature);
    for (int component = 0; component < 32; component++) if (signature[12 * component +: 12] == 12'h800) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    window_cycle = four_lane_next_take ? 6'd1 : four_lane.u_issue.window_cycle_q == 6'd63 ? 6'd63
                 : four_lane.u_issue.window_cycle_q + 6'd1;
    if (four_lane_next_take) begin
      takes++;
      if ((next_overlap ? overlap_fraction : match_fraction) == 16'h0000) zero_fraction_takes++;
      if ((next_overlap ? overlap_fraction : match_fraction) == 16'hFFFF) full_fraction_takes++;
      if (has_lowest_component(next_signature)) lowest_component_takes++;
      if (next_signature == '0) zero_signature_takes++;
      if (previous_take >= 0) begin
        if (cycle - previous_take == WindowCycles) exact_windows++;
        else gapped_windows++;
      end
      previous_take = cycle;
      offer_cycle = cycle + WindowCycles + planned_gap;
      plan_pulse();
    end
    if (!rst_n) begin
      previous_take = -1;
      offer_cycle = cycle + 2 + $urandom_range(8);
    end
    cycle++;
    aging_tick <= tick_chance > 0 && $urandom_range(tick_chance - 1) == 0;
    if (cycle >= offer_cycle && window_cycle >= 6'(WindowCycles)) begin
      next_valid <= 1'b1;
      next_signature <= planned_signature;
      next_overlap <= planned_overlap;
      next_index <= planned_index;
      match_fraction <= planned_match;
      overlap_fraction <= planned_overlap_fraction;
    end else begin
      next_valid <= window_cycle < 6'(WindowCycles) ? 1'($urandom) : 1'b0;
      next_signature <= random_signature();
      next_overlap <= 1'($urandom);
      next_index <= 8'($urandom);
      match_fraction <= 16'($urandom);
      overlap_fraction <= 16'($urandom);
    end
  end

  // coverage of the pending update, taken from the lanes' window copy once its write-back is over
  int none_windows = 0;
  int move_windows [LaneCount][4][4];
  int claim_windows [LaneCount][4];

  int decisions = 0;
  int two_cluster_decisions = 0;
  int overlap_claims = 0;
  int unassigned = 0;

  always @(posedge clk) begin
    if (four_lane_decision_valid) begin
      decisions++;
      if (four_lane_decision_cluster1 != 5'd31) two_cluster_decisions++;
      if (four_lane_count_overlap_claim) overlap_claims++;
      if (four_lane_count_unassigned) unassigned++;
    end
    if (rst_n && four_lane.g_lane[0].u_lane.cycle_q == 6'(CoverCycle)) begin
      if (four_lane.g_lane[0].u_lane.move_q) begin
        move_windows[four_lane.g_lane[0].u_lane.cluster_q[4:2]][four_lane.g_lane[0].u_lane.cluster_q[1:0]]
                    [four_lane.g_lane[0].u_lane.quadrant_q]++;
      end else if (four_lane.g_lane[0].u_lane.claim_q) begin
        claim_windows[four_lane.g_lane[0].u_lane.cluster_q[4:2]][four_lane.g_lane[0].u_lane.cluster_q[1:0]]++;
      end else begin
        none_windows++;
      end
    end
  end

  // Asynchronous resets, each at a random point of a random window cycle after a random number of
  // pulses. The release follows a clock edge, as the reset repeaters release it.
  int resets = 0;
  int resets_in_writeback = 0;
  int reset_at_cycle [64];
  int reset_target;
  int epoch_end;
  int waited;
  int held;
  bit aim_writeback;

  initial begin
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    while (takes < pulse_target) begin
      epoch_end = takes + 10 + $urandom_range(150);
      aging_limit = $urandom_range(5) == 0 ? 10'($urandom) : 10'(1 << $urandom_range(10));
      if ($urandom_range(7) == 0) aging_limit = $urandom_range(1) ? 10'd0 : 10'd1023;
      tick_chance = $urandom_range(4) == 0 ? 0 : 1 << $urandom_range(7);
      while (takes < epoch_end && takes < pulse_target) @(posedge clk);
      if (takes >= pulse_target) break;
      // a third of the resets aim at the write-back of a pending update
      aim_writeback = $urandom_range(2) == 0;
      reset_target = aim_writeback ? 30 + $urandom_range(9) : $urandom_range(19) == 0 ? 63 : 1 + $urandom_range(53);
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while ((four_lane.g_lane[0].u_lane.cycle_q != 6'(reset_target)
                  || (aim_writeback && !four_lane.g_lane[0].u_lane.move_q && !four_lane.g_lane[0].u_lane.claim_q))
                 && waited < 2000);
      #(0.1 + $urandom_range(60) / 10.0);
      resets++;
      reset_at_cycle[four_lane.g_lane[0].u_lane.cycle_q]++;
      if ((four_lane.g_lane[0].u_lane.move_q || four_lane.g_lane[0].u_lane.claim_q)
          && four_lane.g_lane[0].u_lane.cycle_q >= 6'd31 && four_lane.g_lane[0].u_lane.cycle_q <= 6'(WritebackLast)) begin
        resets_in_writeback++;
      end
      rst_n = 1'b0;
      held = 1 + $urandom_range(2);
      repeat (held) @(posedge clk);
      #(0.5 + $urandom_range(10) / 10.0);
      rst_n = 1'b1;
    end
    repeat (WindowCycles + 10) @(posedge clk);
    report();
  end

  // results
  task automatic report();
    int missed;
    int least;
    int cycles_hit;
    string line;
    missed = 0;
    least = 1 << 30;
    cycles_hit = 0;
    foreach (reset_at_cycle[position]) if (reset_at_cycle[position] > 0) cycles_hit++;
    $display("pending update at the end of its write-back, windows by lane and slot 0 to 3:");
    $display("  none %0d", none_windows);
    for (int lane = 0; lane < LaneCount; lane++) begin
      line = $sformatf("  lane %0d claim", lane);
      for (int slot = 0; slot < 4; slot++) begin
        line = {line, $sformatf(" %5d", claim_windows[lane][slot])};
        if (claim_windows[lane][slot] == 0) missed++;
        if (claim_windows[lane][slot] < least) least = claim_windows[lane][slot];
      end
      $display("%s", line);
      for (int quadrant = 0; quadrant < 4; quadrant++) begin
        line = $sformatf("  lane %0d move q=%0d", lane, quadrant);
        for (int slot = 0; slot < 4; slot++) begin
          line = {line, $sformatf(" %5d", move_windows[lane][slot][quadrant])};
          if (move_windows[lane][slot][quadrant] == 0) missed++;
          if (move_windows[lane][slot][quadrant] < least) least = move_windows[lane][slot][quadrant];
        end
        $display("%s", line);
      end
    end
    if (none_windows == 0) missed++;
    $display("COVERAGE pending update: %0d of %0d bins hit, fewest windows in a bin %0d", 81 - missed, 81, least);
    $display("windows: %0d pulses issued, %0d exactly 50 cycles after the one before, %0d after a gap",
             takes, exact_windows, gapped_windows);
    $display("pulses: %0d with fraction 0, %0d with fraction 0xFFFF, %0d with a component of -2048, %0d all zero",
             zero_fraction_takes, full_fraction_takes, lowest_component_takes, zero_signature_takes);
    $display("decisions: %0d, %0d with a second cluster, %0d overlap claims, %0d unassigned", decisions,
             two_cluster_decisions, overlap_claims, unassigned);
    $display("resets: %0d, at %0d distinct window cycles, %0d in cycles 31 to 39 of a window with a pending update",
             resets, cycles_hit, resets_in_writeback);
    line = "reset window cycles:";
    foreach (reset_at_cycle[position]) if (reset_at_cycle[position] > 0) line = {line, $sformatf(" %0d:%0d", position, reset_at_cycle[position])};
    $display("%s", line);
    $display("LOCKSTEP cycles %0d, values compared %0d", cycles_compared, values_compared);
    if (missed > 0) begin
      $display("COVERAGE MISS: %0d bins without a window", missed);
      $display("BENCH FAIL");
    end else if (resets == 0 || exact_windows == 0 || gapped_windows == 0) begin
      $display("BENCH FAIL: no reset, no back-to-back window or no gap");
    end else begin
      $display("BENCH PASS");
    end
    finished = 1'b1;
    $finish;
  endtask

  initial begin
    foreach (move_windows[lane, slot, quadrant]) move_windows[lane][slot][quadrant] = 0;
    foreach (claim_windows[lane, slot]) claim_windows[lane][slot] = 0;
    foreach (reset_at_cycle[position]) reset_at_cycle[position] = 0;
  end

endmodule
