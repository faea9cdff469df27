`timescale 1ns/1ps

module cluster_engine_tb;

  parameter int LANE_COUNT = 4;
  localparam int MAX_PULSES = 4096;
  localparam int DECISION_DELAY = 48;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         next_valid = 1'b0;
  logic [383:0] next_signature = '0;
  logic         next_overlap = 1'b0;
  logic [7:0]   next_index = '0;
  logic         next_take;
  logic [15:0]  match_fraction = '0;
  logic [15:0]  overlap_fraction = '0;
  logic [9:0]   aging_limit = 10'd16;
  logic         aging_tick = 1'b0;
  logic         window_open;
  logic         decision_valid;
  logic [7:0]   decision_index;
  logic [4:0]   decision_cluster0;
  logic [4:0]   decision_cluster1;
  logic         count_unassigned;
  logic         count_overlap_claim;

  cluster_engine #(
    .LANE_COUNT (LANE_COUNT)
  ) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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

  always #3.125 clk = ~clk;

  // vectors
  int           pulse_count;
  int           tick_period;
  int           tick_phase;
  int           request_cycle [MAX_PULSES];
  logic         pulse_overlap [MAX_PULSES];
  logic [7:0]   pulse_index [MAX_PULSES];
  logic [15:0]  pulse_match_fraction [MAX_PULSES];
  logic [15:0]  pulse_overlap_fraction [MAX_PULSES];
  logic [9:0]   pulse_aging_limit [MAX_PULSES];
  logic [383:0] pulse_signature [MAX_PULSES];
  int           expected_issue [MAX_PULSES];
  int           expected_cluster0 [MAX_PULSES];
  int           expected_cluster1 [MAX_PULSES];
  int           expected_overlap_claim [MAX_PULSES];

  // lane results after stage 10 of each slot, packed as {best valid, score, slot, quadrant, second
  // valid, score, slot}, with the fields of an absent best or second at zero
  logic [47:0]  expected_lane [MAX_PULSES][LANE_COUNT][4];

  initial begin
    string path;
    int    file;
    int    fields;
    int    overlap;
    int    index;
    int    match;
    int    other;
    int    limit;
    int    lanes;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    fields = $fscanf(file, "%d %d %d", pulse_count, tick_period, tick_phase);
    if (fields != 3 || pulse_count > MAX_PULSES) begin
      $fatal(1, "bad vector header");
    end
    for (int pulse = 0; pulse < pulse_count; pulse++) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %h %d %d %d %d", request_cycle[pulse], overlap, index, match, other, limit,
                       pulse_signature[pulse], expected_issue[pulse], expected_cluster0[pulse], expected_cluster1[pulse],
                       expected_overlap_claim[pulse]);
      if (fields != 11) begin
        $fatal(1, "bad vector line %0d", pulse);
      end
      pulse_overlap[pulse] = overlap[0];
      pulse_index[pulse] = index[7:0];
      pulse_match_fraction[pulse] = match[15:0];
      pulse_overlap_fraction[pulse] = other[15:0];
      pulse_aging_limit[pulse] = limit[9:0];
    end
    $fclose(file);

    if (!$value$plusargs("lanes=%s", path)) begin
      $fatal(1, "no +lanes= given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    fields = $fscanf(file, "%d %d", other, lanes);
    if (fields != 2 || other != pulse_count || lanes != LANE_COUNT) begin
      $fatal(1, "lane results are not for %0d pulses and %0d lanes", pulse_count, LANE_COUNT);
    end
    for (int pulse = 0; pulse < pulse_count; pulse++) begin
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        for (int step = 0; step < 4; step++) begin
          fields = $fscanf(file, "%h", expected_lane[pulse][lane][step]);
          if (fields != 1) begin
            $fatal(1, "bad lane result of pulse %0d", pulse);
          end
        end
      end
    end
    $fclose(file);
  end

  // stimulus and checks, cycle 0 being the first cycle out of reset
  int         cycle = -1;
  int         reset_cycles = 0;
  int         presented = 0;
  int         decided = 0;
  int         passed = 0;
  int         failed = 0;
  int         take_cycle [MAX_PULSES];
  int         unassigned_strobes = 0;
  int         overlap_claim_strobes = 0;
  logic [63:0] take_history = '0;
  int         lane_checks = 0;
  int         lane_misses = 0;
  int         since_take;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic string lane_fields(input logic [47:0] word);
    return $sformatf("best %0b %0d slot %0d quadrant %0d, second %0b %0d slot %0d", word[47], $signed(word[46:27]),
                     word[26:25], word[24:23], word[22], $signed(word[21:2]), word[1:0]);
  endfunction

  // Scores, slots and the quadrant count only while their valid bit is set, since the lane leaves
  // them unchanged otherwise.
  task automatic check_lanes(input int pulse, input int step);
    logic [47:0] seen;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      seen = '0;
      seen[47] = dut.lane_best_valid[lane];
      if (seen[47]) begin
        seen[46:23] = {dut.lane_best_score[20 * lane +: 20], dut.lane_best_slot[2 * lane +: 2],
                       dut.lane_best_quadrant[2 * lane +: 2]};
      end
      seen[22] = dut.lane_second_valid[lane];
      if (seen[22]) begin
        seen[21:0] = {dut.lane_second_score[20 * lane +: 20], dut.lane_second_slot[2 * lane +: 2]};
      end
      lane_checks++;
      if (seen === expected_lane[pulse][lane][step]) begin
        passed++;
      end else begin
        failed++;
        lane_misses++;
        $display("FAIL cycle %0d: pulse %0d lane %0d after slot %0d: %s, expected %s", cycle, pulse, lane, step,
                 lane_fields(seen), lane_fields(expected_lane[pulse][lane][step]));
      end
    end
  endtask

  always @(posedge clk) begin
    if (reset_cycles < 6) begin
      reset_cycles <= reset_cycles + 1;
    end else begin
      if (cycle >= 0) begin
        take_history <= {take_history[62:0], next_take};
        // decision exactly 48 cycles after its take, window open in cycles 0 to 49
        assert (decision_valid == take_history[DECISION_DELAY - 1])
        else begin
          failed++;
          $error("decision_valid at cycle %0d is not 48 cycles after a take", cycle);
        end
        assert (window_open == (next_take | (|take_history[48:0])))
        else begin
          failed++;
          $error("window_open wrong at cycle %0d", cycle);
        end
        if (next_take) begin
          check(presented < pulse_count && cycle == expected_issue[presented],
                $sformatf("pulse %0d taken in cycle %0d, expected %0d", presented, cycle, expected_issue[presented]));
          take_cycle[presented] = cycle;
          presented++;
        end
        if (decision_valid) begin
          check(decided < presented && cycle == take_cycle[decided] + DECISION_DELAY,
                $sformatf("decision %0d in cycle %0d", decided, cycle));
          check(decision_index == pulse_index[decided] && decision_cluster0 == 5'(expected_cluster0[decided])
                && decision_cluster1 == 5'(expected_cluster1[decided]),
                $sformatf("pulse %0d: index %0d clusters %0d %0d, expected %0d %0d", decided, decision_index,
                          decision_cluster0, decision_cluster1, expected_cluster0[decided], expected_cluster1[decided]));
          check(count_unassigned == (expected_cluster0[decided] == 31)
                && count_overlap_claim == expected_overlap_claim[decided][0],
                $sformatf("pulse %0d: counter strobes %0b %0b", decided, count_unassigned, count_overlap_claim));
          decided++;
        end else begin
          check(!count_unassigned && !count_overlap_claim, "counter strobe without a decision");
        end
        // stage 10 of slot k loads in cycle 8k + 18 of the window, seen from 8k + 19
        if (presented > 0) begin
          since_take = cycle - take_cycle[presented - 1];
          if (since_take >= 19 && since_take <= 43 && since_take % 8 == 3) begin
            check_lanes(presented - 1, (since_take - 19) / 8);
          end
        end
      end
      cycle = cycle + 1;
      rst_n <= 1'b1;
      aging_tick <= (cycle % tick_period) == tick_phase;
      if (presented < pulse_count && cycle >= request_cycle[presented]) begin
        next_valid <= 1'b1;
        next_signature <= pulse_signature[presented];
        next_overlap <= pulse_overlap[presented];
        next_index <= pulse_index[presented];
        match_fraction <= pulse_match_fraction[presented];
        overlap_fraction <= pulse_overlap_fraction[presented];
        aging_limit <= pulse_aging_limit[presented];
      end else begin
        next_valid <= 1'b0;
        next_signature <= {12{32'hdeadbeef}};
      end
      if (decided == pulse_count && pulse_count > 0) begin
        check(lane_checks == 4 * LANE_COUNT * pulse_count, $sformatf("%0d lane results checked", lane_checks));
        $display("%0d passed, %0d failed, %0d of %0d lane results wrong", passed, failed, lane_misses, lane_checks);
        if (failed == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $finish;
      end
    end
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
