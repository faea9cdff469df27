`timescale 1ns/1ps

module bracket_decoder_tb #(
  parameter int TS_WIDTH = 24
);

  localparam int SAMPLES = 24000;
  localparam int MAX_ENTRIES = 4000;
  localparam int MAX_PULSES = 8000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] now = '0;
  logic [1:0]  tolerance = 2'd1;

  logic        decision_valid = 1'b0;
  logic [7:0]  decision_index = '0;
  logic [4:0]  decision_cluster0 = '0;
  logic [4:0]  decision_cluster1 = '0;
  logic        assignment_written;
  logic        detection_request = 1'b0;
  logic [7:0]  detection_index = '0;
  logic [47:0] detection_word = '0;
  logic        detection_grant;
  logic        read_request;
  logic [7:0]  read_address;
  logic        read_grant;
  logic        read_valid;
  logic [47:0] read_data;
  logic [8:0]  attribute_pointer = '0;
  logic [8:0]  retire_pointer;
  logic        reply_valid;
  logic [63:0] reply_data;
  logic        reply_ready = 1'b1;
  logic        reply_lost;

  attribute_store u_attribute (
    .clk, .rst_n, .decision_valid, .decision_index, .decision_cluster0, .decision_cluster1,
    .assignment_written, .detection_request, .detection_index, .detection_word, .detection_grant,
    .read_request, .read_address, .read_grant, .read_valid, .read_data
  );

  bracket_decoder #(
    .LANE_COUNT (4),
    .TS_WIDTH   (TS_WIDTH)
  ) u_bracket (
    .clk, .rst_n, .now, .tolerance, .attribute_pointer, .assignment_written,
    .read_request, .read_address, .read_grant, .read_valid, .read_data,
    .retire_pointer, .reply_valid, .reply_data, .reply_ready, .reply_lost
  );

  always #3.125 clk = ~clk;

  // ring entries in ring order, time stamps kept unwrapped
  int   entry_ts [MAX_ENTRIES];
  int   entry_cluster0 [MAX_ENTRIES];
  int   entry_cluster1 [MAX_ENTRIES];
  bit   entry_overlap [MAX_ENTRIES];
  bit   entry_gap [MAX_ENTRIES];
  int   entry_amplitude [MAX_ENTRIES];
  int   entry_count;

  int   tol;
  int   errors = 0;

  // pulses before merging
  int   pulse_ts [$];
  int   pulse_cluster [$];

  function automatic int jitter();
    return $urandom_range(2 * tol) - tol;
  endfunction

  task automatic add_reply(input int cluster, input int t1, input bit [13:1] positions, input bit spi);
    pulse_ts.push_back(t1);
    pulse_cluster.push_back(cluster);
    for (int j = 1; j <= 13; j++) begin
      if (positions[j]) begin
        pulse_ts.push_back(t1 + 29 * j + jitter());
        pulse_cluster.push_back(cluster);
      end
    end
    pulse_ts.push_back(t1 + 406 + jitter());
    pulse_cluster.push_back(cluster);
    if (spi) begin
      pulse_ts.push_back(t1 + 493 + jitter());
      pulse_cluster.push_back(cluster);
    end
  endtask

  // scenario: random replies and noise, dedicated cases, quiet stretches
  int quiet_end [$];

  task automatic build_scenario();
    int t;
    int order [$];
    int last_ts;
    t = 40;
    for (int a = 0; a < 5; a++) begin
      add_reply(10 + a, t + 10 * a, 13'd0, 1'b1);
    end
    t += 700;
    add_reply(5, t, 13'b0_0000_0000_0100, 1'b1);
    t += 650;
    while (t < SAMPLES - 1200) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 6) begin
        // quiet stretch longer than the retirement age
        t += 1500;
        quiet_end.push_back(t - 20);
      end else if (choice < 9) begin
        // five brackets at once: the fifth is lost
        for (int a = 0; a < 5; a++) begin
          add_reply(10 + a, t + 10 * a, 13'd0, 1'b1);
        end
        t += 700;
      end else if (choice < 13) begin
        // C2 and SPI 406 apart must not frame a second reply
        add_reply($urandom_range(15), t, 13'b0_0000_0000_0100, 1'b1);
        t += 650;
      end else begin
        add_reply($urandom_range(15), t, 13'($urandom), $urandom_range(1));
        if ($urandom_range(3) == 0) begin
          add_reply($urandom_range(15), t + $urandom_range(40, 3), 13'($urandom), $urandom_range(1));
        end
        for (int r = 0; r < 6; r++) begin
          pulse_ts.push_back(t + $urandom_range(500));
          pulse_cluster.push_back(($urandom_range(9) == 0) ? 31 : $urandom_range(15));
        end
        t += $urandom_range(260, 60);
      end
    end

    // time order, then merge pulses closer than six samples
    for (int i = 0; i < pulse_ts.size(); i++) order.push_back(i);
    order.sort() with (pulse_ts[item]);
    entry_count = 0;
    last_ts = -100;
    foreach (order[o]) begin
      int p;
      p = order[o];
      if (pulse_ts[p] < 0) continue;
      if (entry_count > 0 && pulse_ts[p] - last_ts < 6) begin
        int e;
        e = entry_count - 1;
        entry_overlap[e] = 1'b1;
        if (entry_cluster1[e] == 31 && entry_cluster0[e] != pulse_cluster[p] && pulse_cluster[p] != 31
            && entry_cluster0[e] != 31) begin
          entry_cluster1[e] = pulse_cluster[p];
        end
        continue;
      end
      entry_ts[entry_count] = pulse_ts[p];
      entry_cluster0[entry_count] = pulse_cluster[p];
      entry_cluster1[entry_count] = 31;
      entry_overlap[entry_count] = ($urandom_range(19) == 0);
      entry_gap[entry_count] = ($urandom_range(49) == 0);
      entry_amplitude[entry_count] = $urandom_range(2047);
      last_ts = pulse_ts[p];
      entry_count++;
    end
  endtask

  // reference decoder on the whole entry list
  logic [63:0] expected_reply [$];
  int          expected_lost;
  int          ambiguous_opens;

  task automatic reference();
    int record_ts [32];
    bit record_valid [32];
    int open_limit [$];
    expected_lost = 0;
    ambiguous_opens = 0;
    for (int k = 0; k < 32; k++) record_valid[k] = 1'b0;
    for (int i = 0; i < entry_count; i++) begin
      int t;
      t = entry_ts[i];
      for (int c = 0; c < 2; c++) begin
        int k;
        int f1;
        int held;
        int near;
        k = (c == 0) ? entry_cluster0[i] : entry_cluster1[i];
        if (k == 31) continue;
        f1 = -1;
        for (int j = 0; j < i && f1 < 0; j++) begin
          if ((entry_cluster0[j] == k || entry_cluster1[j] == k)
              && entry_ts[j] >= t - 406 - tol && entry_ts[j] <= t - 406 + tol
              && (!record_valid[k] || entry_ts[j] > record_ts[k] + tol)) begin
            f1 = j;
          end
        end
        if (f1 < 0) continue;
        record_ts[k] = entry_ts[f1] + 493;
        record_valid[k] = 1'b1;

        // a bracket is held while F2 of the new one lies at or before its SPI limit
        held = 0;
        near = 0;
        foreach (open_limit[b]) begin
          if (t <= open_limit[b]) held++;
          if (t <= open_limit[b] && t > open_limit[b] - 30) near++;
        end
        if (held >= 4 && held - near < 4) ambiguous_opens++;
        if (held >= 4) begin
          expected_lost++;
          continue;
        end
        begin
          int t1;
          bit [13:1] position;
          bit spi;
          bit code_overlap;
          bit incomplete;
          logic [63:0] word;
          t1 = entry_ts[f1];
          position = '0;
          spi = 1'b0;
          code_overlap = 1'b0;
          incomplete = 1'b0;
          for (int j = f1 + 1; j < i; j++) begin
            if (entry_cluster0[j] == k || entry_cluster1[j] == k) begin
              for (int p = 1; p <= 13; p++) begin
                if (entry_ts[j] >= t1 + 29 * p - tol && entry_ts[j] <= t1 + 29 * p + tol) begin
                  position[p] = 1'b1;
                  if (entry_overlap[j]) code_overlap = 1'b1;
                end
              end
            end
          end
          for (int j = i + 1; j < entry_count; j++) begin
            if ((entry_cluster0[j] == k || entry_cluster1[j] == k)
                && entry_ts[j] >= t1 + 493 - tol && entry_ts[j] <= t1 + 493 + tol) begin
              spi = 1'b1;
              if (entry_overlap[j]) code_overlap = 1'b1;
            end
          end
          for (int j = 0; j < entry_count; j++) begin
            if (entry_ts[j] >= t1 + 1 && entry_ts[j] <= t1 + 493 + tol
                && (entry_gap[j] || entry_cluster0[j] == 31)) begin
              incomplete = 1'b1;
            end
          end
          word = '0;
          word[TS_WIDTH-1:0] = TS_WIDTH'(t1);
          word[35:24] = {position[6], position[4], position[2], position[12], position[10], position[8],
                         position[5], position[3], position[1], position[13], position[11], position[9]};
          word[36] = spi;
          word[37] = position[7];
          word[42:38] = 5'(k);
          word[43] = entry_overlap[f1] | entry_overlap[i];
          word[44] = code_overlap;
          word[45] = incomplete;
          word[56:46] = 11'(entry_amplitude[f1]);
          expected_reply.push_back(word);
          open_limit.push_back(t1 + 493 + tol);
        end
      end
    end
  endtask

  // time base: one sample every eight cycles
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && cycle % 8 == 7) now <= now + 24'd1;
  end

  // detection writes at now = ts + 6, issue and decision timing as in the cluster engine
  int write_cycle [MAX_ENTRIES];
  int written = 0;
  int decided = 0;
  int last_decision = -1000;
  int wait_cycles = 0;

  always @(negedge clk) begin
    decision_valid <= 1'b0;
    if (rst_n) begin
      if (detection_request && detection_grant) begin
        detection_request <= 1'b0;
        attribute_pointer <= attribute_pointer + 9'd1;
      end
      if (!detection_request && written < entry_count && int'(now) >= entry_ts[written] + 6) begin
        if (9'(attribute_pointer - retire_pointer) == 9'h100) begin
          $error("ring full in the decoder testbench");
          errors++;
        end
        detection_request <= 1'b1;
        detection_index <= attribute_pointer[7:0];
        detection_word <= {1'b0, 5'd31, 5'd31, entry_gap[written], entry_overlap[written],
                           11'(entry_amplitude[written]), 24'(entry_ts[written])};
        write_cycle[written] = cycle;
        written++;
      end
      if (decided < written - (detection_request ? 1 : 0) && cycle >= write_cycle[decided] + 60
          && cycle >= last_decision + 50) begin
        decision_valid <= 1'b1;
        decision_index <= 8'(decided);
        decision_cluster0 <= 5'(entry_cluster0[decided]);
        decision_cluster1 <= 5'(entry_cluster1[decided]);
        last_decision = cycle;
        decided++;
      end
    end
  end

  // observed replies and counts
  logic [63:0] observed_reply [$];
  int          observed_lost = 0;
  always @(posedge clk) begin
    if (rst_n && reply_valid && reply_ready) observed_reply.push_back(reply_data);
    if (rst_n && reply_lost) observed_lost++;
  end

  // retirement by time: every quiet stretch ends with an empty ring
  int quiet_checks = 0;
  initial begin
    wait (rst_n);
    foreach (quiet_end[q]) begin
      wait (int'(now) >= quiet_end[q]);
      @(negedge clk);
      if (retire_pointer != attribute_pointer) begin
        $error("sample %0d: ring holds %0d entries after a quiet stretch", quiet_end[q],
               9'(attribute_pointer - retire_pointer));
        errors++;
      end
      quiet_checks++;
    end
  end

  // reply stalls inside quiet stretches, where no bracket opens; brackets wait and leave in order
  initial begin
    wait (rst_n);
    foreach (quiet_end[q]) begin
      wait (int'(now) >= quiet_end[q] - 900);
      reply_ready <= 1'b0;
      wait (int'(now) >= quiet_end[q] - 400);
      reply_ready <= 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("tol=%d", tol)) tol = 1;
    tolerance = 2'(tol);
    build_scenario();
    reference();
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    wait (int'(now) >= SAMPLES);
    repeat (200) @(posedge clk);

    if (observed_reply.size() != expected_reply.size()) begin
      $error("replies: %0d, expected %0d", observed_reply.size(), expected_reply.size());
      errors++;
    end
    for (int r = 0; r < observed_reply.size() && r < expected_reply.size(); r++) begin
      if (observed_reply[r] != expected_reply[r]) begin
        $error("reply %0d: %016x, expected %016x", r, observed_reply[r], expected_reply[r]);
        errors++;
      end
    end
    if (observed_lost != expected_lost) begin
      $error("lost brackets: %0d, expected %0d", observed_lost, expected_lost);
      errors++;
    end
    if (written != entry_count || decided != entry_count) begin
      $error("entries written %0d, decided %0d, of %0d", written, decided, entry_count);
      errors++;
    end
    $display("decoder (TS_WIDTH %0d, tolerance %0d): %0d entries, %0d replies, %0d lost, %0d quiet checks, %0d ambiguous opens",
             TS_WIDTH, tol, entry_count, expected_reply.size(), expected_lost, quiet_checks, ambiguous_opens);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
