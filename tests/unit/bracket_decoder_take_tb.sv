`timescale 1ns/1ps

module bracket_decoder_take_tb #(
  parameter int TS_WIDTH = 24
);

  localparam int MAX_ENTRIES = 4000;
  localparam int TAKE_LIMIT = 32;
  localparam int FRAME = 406;
  localparam int SPI_OFFSET = 493;
  localparam int CODE_STEP = 29;
  localparam int DET_LAG = 7;
  localparam int RING = 256;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] now = '0;
  logic [1:0]  tolerance = 2'd3;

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

  int tol;
  int errors = 0;

  // planned pulse train, in time order
  int plan_ts [$];
  int plan_cluster0 [$];
  int plan_cluster1 [$];
  bit plan_overlap [$];
  bit plan_gap [$];
  int plan_amplitude [$];
  string segment_name [$];
  int segment_start [$];

  // ring entries as stored, in ring order, time stamps unwrapped
  int entry_ts [MAX_ENTRIES];
  int entry_cluster0 [MAX_ENTRIES];
  int entry_cluster1 [MAX_ENTRIES];
  bit entry_overlap [MAX_ENTRIES];
  bit entry_gap [MAX_ENTRIES];
  int entry_amplitude [MAX_ENTRIES];
  int entry_count = 0;

  function automatic int amplitude();
    return ($urandom_range(4) == 0) ? $urandom_range(2047) : $urandom_range(1100, 600);
  endfunction

  function automatic void add_pulse(input int ts, input int cluster0, input int cluster1, input bit overlap);
    bit gap;
    gap = ($urandom_range(49) == 0);
    // unassigned and lone overlapped pulses break the pattern here and there
    if ($urandom_range(49) == 0) begin
      cluster0 = 31;
      cluster1 = 31;
    end else if (cluster1 == 31 && $urandom_range(24) == 0) begin
      overlap = 1'b1;
    end
    plan_ts.push_back(ts);
    plan_cluster0.push_back(cluster0);
    plan_cluster1.push_back(cluster1);
    plan_overlap.push_back(overlap);
    plan_gap.push_back(gap);
    plan_amplitude.push_back(amplitude());
  endfunction

  function automatic void begin_segment(input string name);
    segment_name.push_back(name);
    segment_start.push_back(plan_ts.size());
  endfunction

  // one random cluster of a planned pulse near ts, 31 when there is none
  function automatic int cluster_near(input int ts, input int spread);
    int found [$];
    for (int p = plan_ts.size() - 1; p >= 0 && plan_ts[p] >= ts - spread; p--) begin
      if (plan_ts[p] <= ts + spread) begin
        if (plan_cluster0[p] != 31) found.push_back(plan_cluster0[p]);
        if (plan_cluster1[p] != 31) found.push_back(plan_cluster1[p]);
      end
    end
    if (found.size() == 0) return 31;
    return found[$urandom_range(found.size() - 1)];
  endfunction

  // Every pulse on a 6-sample grid, so that each finds the pulse 408 samples earlier, which is
  // within 406 +/- tol for tol >= 2. Returns the time stamp after the train.
  function automatic int build_train(input int start);
    int t;
    t = start;

    // four directions in turn, each every 24 samples
    begin_segment("four directions");
    for (int n = 0; n < 336; n++) begin
      add_pulse(t, n % 4, 31, 1'b0);
      t += 6;
    end

    // overlapped pairs: every pulse claims two clusters and opens two brackets
    begin_segment("overlapped pairs");
    for (int n = 0; n < 336; n++) begin
      add_pulse(t, 4 + 2 * (n % 4), 5 + 2 * (n % 4), 1'b1);
      t += 6;
    end

    // sixteen directions every 102 samples and an unassigned pulse: sixteen openings in a row
    begin_segment("sixteen directions");
    for (int n = 0; n < 425; n++) begin
      add_pulse(t, (n % 17 == 16) ? 31 : n % 17, 31, 1'b0);
      t += 6;
    end

    // random spacing, clusters copied from the framing, code and SPI distances
    begin_segment("random echoes");
    for (int n = 0; n < 700; n++) begin
      int choice;
      int cluster0;
      int cluster1;
      bit overlap;
      choice = $urandom_range(99);
      if (choice < 55) cluster0 = cluster_near(t - FRAME, tol);
      else if (choice < 80) cluster0 = cluster_near(t - CODE_STEP * $urandom_range(13, 1), tol);
      else if (choice < 88) cluster0 = cluster_near(t - SPI_OFFSET, tol);
      else cluster0 = 31;
      if (cluster0 == 31 && choice < 95) cluster0 = $urandom_range(15);
      cluster1 = 31;
      overlap = 1'b0;
      if (cluster0 != 31 && $urandom_range(7) == 0) begin
        overlap = 1'b1;
        cluster1 = cluster_near(t - FRAME, tol);
        if (cluster1 == 31 || cluster1 == cluster0) cluster1 = (cluster0 + 1 + $urandom_range(14)) % 16;
      end
      add_pulse(t, cluster0, cluster1, overlap);
      t += ($urandom_range(2) == 0) ? 6 : $urandom_range(9, 6);
    end
    return t;
  endfunction

  // reference brackets, opened or lost, in opening order
  typedef struct {
    int          f1;
    int          f2;
    int          cluster;
    int          t1;
    int          settle_index;
    bit          kept;
    logic [63:0] word;
  } bracket_t;

  bracket_t candidate [$];

  function automatic bit member(input int j, input int k);
    return entry_cluster0[j] == k || entry_cluster1[j] == k;
  endfunction

  function automatic bit near_time(input int ts, input int centre);
    return ts >= centre - tol && ts <= centre + tol;
  endfunction

  function automatic void find_brackets();
    int record_ts [32];
    bit record_valid [32];
    int low;
    candidate.delete();
    for (int k = 0; k < 32; k++) record_valid[k] = 1'b0;
    low = 0;
    for (int i = 0; i < entry_count; i++) begin
      int t;
      t = entry_ts[i];
      while (entry_ts[low] < t - FRAME - tol) low++;
      for (int c = 0; c < 2; c++) begin
        int k;
        int f1;
        int t1;
        bit [13:1] position;
        bit spi;
        bit code_overlap;
        bit incomplete;
        int j;
        bracket_t b;
        k = (c == 0) ? entry_cluster0[i] : entry_cluster1[i];
        if (k == 31) continue;
        f1 = -1;
        for (j = low; j < i && f1 < 0 && entry_ts[j] <= t - FRAME + tol; j++) begin
          if (member(j, k) && (!record_valid[k] || entry_ts[j] > record_ts[k] + tol)) f1 = j;
        end
        if (f1 < 0) continue;
        t1 = entry_ts[f1];
        record_ts[k] = t1 + SPI_OFFSET;
        record_valid[k] = 1'b1;

        position = '0;
        code_overlap = 1'b0;
        for (j = f1 + 1; j < i; j++) begin
          if (!member(j, k)) continue;
          for (int p = 1; p <= 13; p++) begin
            if (near_time(entry_ts[j], t1 + CODE_STEP * p)) begin
              position[p] = 1'b1;
              if (entry_overlap[j]) code_overlap = 1'b1;
            end
          end
        end
        spi = 1'b0;
        for (j = i + 1; j < entry_count && entry_ts[j] <= t1 + SPI_OFFSET + tol; j++) begin
          if (member(j, k) && near_time(entry_ts[j], t1 + SPI_OFFSET)) begin
            spi = 1'b1;
            if (entry_overlap[j]) code_overlap = 1'b1;
          end
        end
        incomplete = 1'b0;
        for (j = f1 + 1; j < entry_count && entry_ts[j] <= t1 + SPI_OFFSET + tol; j++) begin
          if (entry_gap[j] || entry_cluster0[j] == 31) incomplete = 1'b1;
        end

        b.f1 = f1;
        b.f2 = i;
        b.cluster = k;
        b.t1 = t1;
        b.settle_index = j;
        b.kept = 1'b0;
        b.word = '0;
        b.word[TS_WIDTH-1:0] = TS_WIDTH'(t1);
        b.word[35:24] = {position[6], position[4], position[2], position[12], position[10], position[8],
                         position[5], position[3], position[1], position[13], position[11], position[9]};
        b.word[36] = spi;
        b.word[37] = position[7];
        b.word[42:38] = 5'(k);
        b.word[43] = entry_overlap[f1] | entry_overlap[i];
        b.word[44] = code_overlap;
        b.word[45] = incomplete;
        b.word[56:46] = 11'(entry_amplitude[f1]);
        b.word[57] = entry_amplitude[f1] > 2 * entry_amplitude[i] || entry_amplitude[i] > 2 * entry_amplitude[f1];
        candidate.push_back(b);
      end
    end
  endfunction

  // Reply stalls are tied to the decoder's progress: reply_ready is low while the next entry to
  // take lies in [stall_first, stall_end). Tying them to time would make the lost brackets depend
  // on how far the decoder lags, which is the very thing under test.
  int stall_first [$];
  int stall_end [$];

  function automatic int ready_from(input int pointer);
    bit moved;
    do begin
      moved = 1'b0;
      foreach (stall_first[s]) begin
        if (pointer >= stall_first[s] && pointer < stall_end[s]) begin
          pointer = stall_end[s];
          moved = 1'b1;
        end
      end
    end while (moved);
    return pointer;
  endfunction

  function automatic bit near_index(input int low, input int high, input bit settle);
    foreach (candidate[c]) begin
      int value;
      value = settle ? candidate[c].settle_index : candidate[c].f2;
      if (value >= low && value <= high) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void add_stall(input int first, input int stop);
    while (near_index(first - 1, first + 1, 1'b1)) first++;
    if (stop <= first) stop = first + 1;
    while (near_index(stop - 1, stop + 2, 1'b0)) stop++;
    stall_first.push_back(first);
    stall_end.push_back(stop);
  endfunction

  // In each segment one stall holds the brackets of a group of openings through the next group,
  // and a short one lands anywhere. Edges are moved off the entries where a settle or an opening
  // would race them.
  function automatic void plan_stalls();
    foreach (segment_start[g]) begin
      int last;
      int middle;
      int group;
      int next_group;
      last = (g + 1 < segment_start.size()) ? segment_start[g + 1] : plan_ts.size();
      middle = (segment_start[g] + last) / 2;
      group = -1;
      next_group = -1;
      foreach (candidate[c]) begin
        if (group < 0 && candidate[c].f2 >= middle) group = candidate[c].f2;
        else if (group >= 0 && next_group < 0 && candidate[c].f2 > group + 15) next_group = candidate[c].f2;
      end
      if (group >= 0 && next_group >= 0 && next_group < last) add_stall(group + 2, next_group + 6);
      add_stall(segment_start[g] + $urandom_range((last - segment_start[g]) / 3, 10), 0);
    end
    foreach (stall_first[s]) stall_end[s] = (stall_end[s] - stall_first[s] > 4) ? stall_end[s]
                                             : stall_first[s] + $urandom_range(4, 1);
  endfunction

  // time base: one sample every eight cycles
  int edge_number = 0;
  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    if (rst_n && edge_number % 8 == 7) now <= now + 24'd1;
  end

  // detection writes five cycles after now passes ts + 5, issue and decision as in the cluster engine
  int  write_edge [MAX_ENTRIES];
  int  decision_edge [MAX_ENTRIES];
  int  take_edge [MAX_ENTRIES];
  int  next_pulse = 0;
  int  request_edge = -1;
  int  request_pulse;
  int  dropped = 0;
  bit  gap_pending = 1'b0;
  int  last_issue = -1000;
  int  decided = 0;
  int  ring_peak = 0;
  int  backlog_peak = 0;
  int  taken = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      // a granted request was written at this edge
      if (detection_request && detection_grant) begin
        int issue;
        detection_request <= 1'b0;
        attribute_pointer <= attribute_pointer + 9'd1;
        write_edge[entry_count] = edge_number;
        issue = (edge_number + 5 > last_issue + 50) ? edge_number + 5 : last_issue + 50;
        last_issue = issue;
        decision_edge[entry_count] = issue + 48;
        take_edge[entry_count] = -1;
        entry_count++;
        if (entry_count - decided > backlog_peak) backlog_peak = entry_count - decided;
        if (int'(9'(attribute_pointer - retire_pointer)) + 1 > ring_peak) begin
          ring_peak = int'(9'(attribute_pointer - retire_pointer)) + 1;
        end
      end

      if (next_pulse < plan_ts.size() && request_edge < 0 && edge_number % 8 == 7
          && int'(now) + 1 >= plan_ts[next_pulse] + 6) begin
        request_edge = edge_number + 4;
        request_pulse = next_pulse;
        next_pulse++;
      end
      if (request_edge == edge_number) begin
        int p;
        p = request_pulse;
        request_edge = -1;
        if (9'(attribute_pointer - retire_pointer) == 9'(RING)) begin
          dropped++;
          gap_pending = 1'b1;
        end else begin
          entry_ts[entry_count] = plan_ts[p];
          entry_cluster0[entry_count] = plan_cluster0[p];
          entry_cluster1[entry_count] = plan_cluster1[p];
          entry_overlap[entry_count] = plan_overlap[p];
          entry_gap[entry_count] = plan_gap[p] | gap_pending;
          entry_amplitude[entry_count] = plan_amplitude[p];
          gap_pending = 1'b0;
          detection_request <= 1'b1;
          detection_index <= attribute_pointer[7:0];
          detection_word <= {1'b0, 5'd31, 5'd31, entry_gap[entry_count], entry_overlap[entry_count],
                             11'(entry_amplitude[entry_count]), 24'(entry_ts[entry_count])};
        end
      end

      decision_valid <= 1'b0;
      if (decided < entry_count && decision_edge[decided] == edge_number + 1) begin
        decision_valid <= 1'b1;
        decision_index <= 8'(decided);
        decision_cluster0 <= 5'(entry_cluster0[decided]);
        decision_cluster1 <= 5'(entry_cluster1[decided]);
        decided++;
      end

      reply_ready <= (ready_from(taken) == taken);
    end
  end

  // takes, replies and lost brackets, sampled between edges
  // A take counts at the edge that advances decoder_pointer_q past the entry, and the decision at
  // the edge that samples decision_valid, so the latency is the number of edges between them.
  logic [63:0] observed_reply [$];
  int          observed_lost = 0;
  logic [8:0]  pointer_seen = '0;
  bit          waiting = 1'b0;
  logic [63:0] waiting_word;
  int          stall_errors = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      while (9'(u_bracket.decoder_pointer_q - pointer_seen) != 9'd0) begin
        if (taken < entry_count) take_edge[taken] = edge_number - 1;
        else begin
          $display("ERROR: decoder pointer passed entry %0d before it was written", taken);
          errors++;
        end
        taken++;
        pointer_seen = pointer_seen + 9'd1;
      end
      if (waiting && (!reply_valid || reply_data !== waiting_word)) begin
        if (stall_errors < 10) $display("ERROR: reply %016x withdrawn or changed while reply_ready was low", waiting_word);
        stall_errors++;
        errors++;
      end
      waiting = reply_valid && !reply_ready;
      waiting_word = reply_data;
      if (reply_valid && reply_ready) observed_reply.push_back(reply_data);
      if (reply_lost) observed_lost++;
    end
  end

  // replies against the reference: a bracket is surely held at an opening while its leave
  // pointer lies beyond the F2 entry; where it could go either way the decoder's choice is taken
  // A bracket that settles at the F2 entry itself without waiting counts as gone, because it
  // settles once the entry before is taken.
  int expected_lost;
  int ambiguous;
  int kept_count;
  int held_peak;

  task automatic check_replies();
    int queue_leave [$];
    bit queue_direct [$];
    int last_leave;
    int r;
    int mismatches;
    expected_lost = 0;
    ambiguous = 0;
    kept_count = 0;
    held_peak = 0;
    last_leave = -1;
    r = 0;
    mismatches = 0;
    foreach (candidate[c]) begin
      int i;
      int held;
      int either;
      bit keep;
      i = candidate[c].f2;
      while (queue_leave.size() > 0
             && (queue_leave[0] < i || (queue_leave[0] == i && queue_direct[0]))) begin
        void'(queue_leave.pop_front());
        void'(queue_direct.pop_front());
        // only the first bracket that leaves at this pointer is surely out before the opening
        if (queue_direct.size() > 0 && queue_leave[0] == i) queue_direct[0] = 1'b0;
      end
      held = 0;
      either = 0;
      foreach (queue_leave[q]) begin
        if (queue_leave[q] > i) held++;
        else either++;
      end
      if (held + either > held_peak) held_peak = held + either;
      if (held + either < 4) keep = 1'b1;
      else if (held >= 4) keep = 1'b0;
      else begin
        ambiguous++;
        keep = (r < observed_reply.size() && observed_reply[r] === candidate[c].word);
      end
      candidate[c].kept = keep;
      if (!keep) begin
        expected_lost++;
        continue;
      end
      kept_count++;
      if (r >= observed_reply.size()) begin
        if (mismatches < 20) $display("ERROR: reply %0d missing, expected %016x (F1 entry %0d, F2 entry %0d)", r,
                                    candidate[c].word, candidate[c].f1, candidate[c].f2);
        mismatches++;
      end else if (observed_reply[r] !== candidate[c].word) begin
        if (mismatches < 20) $display("ERROR: reply %0d: %016x, expected %016x (F1 entry %0d, F2 entry %0d)", r,
                                    observed_reply[r], candidate[c].word, candidate[c].f1, candidate[c].f2);
        mismatches++;
      end
      r++;
      begin
        int settle;
        int leave;
        settle = candidate[c].settle_index;
        leave = ready_from(settle > last_leave ? settle : last_leave);
        queue_direct.push_back(leave == settle && leave != last_leave);
        queue_leave.push_back(leave);
        last_leave = leave;
      end
    end
    if (observed_reply.size() > r) begin
      $display("ERROR: %0d replies beyond the %0d expected", observed_reply.size() - r, r);
      mismatches++;
    end
    errors += mismatches;
    $display("replies: %0d observed, %0d expected, %0d mismatched, %0d openings decided by the decoder's timing",
             observed_reply.size(), r, mismatches, ambiguous);
    $display("lost brackets: %0d reply_lost events, %0d expected (%0d without the reply stalls)", observed_lost,
             expected_lost, lost_without_stalls());
    if (observed_lost != expected_lost) begin
      $display("ERROR: lost brackets: %0d, expected %0d", observed_lost, expected_lost);
      errors++;
    end
  endtask

  // the same count with reply_ready always high, to show what the stalls added
  function automatic int lost_without_stalls();
    int queue_leave [$];
    int last_leave;
    int lost;
    last_leave = -1;
    lost = 0;
    foreach (candidate[c]) begin
      while (queue_leave.size() > 0 && queue_leave[0] <= candidate[c].f2) void'(queue_leave.pop_front());
      if (queue_leave.size() >= 4) begin
        lost++;
      end else begin
        if (candidate[c].settle_index > last_leave) last_leave = candidate[c].settle_index;
        queue_leave.push_back(last_leave);
      end
    end
    return lost;
  endfunction

  // take latency of every decided entry against the bound
  task automatic check_takes();
    int bucket_limit [9] = '{8, 16, 24, 32, 64, 128, 256, 512, 1 << 30};
    int bucket_count [9] = '{0, 0, 0, 0, 0, 0, 0, 0, 0};
    int worst;
    int worst_entry;
    int violations;
    worst = -1;
    worst_entry = -1;
    violations = 0;
    for (int i = 0; i < entry_count; i++) begin
      int latency;
      if (take_edge[i] < 0) begin
        $display("take: entry %0d (ts %0d) never taken", i, entry_ts[i]);
        violations++;
        continue;
      end
      latency = take_edge[i] - decision_edge[i];
      if (latency > worst) begin
        worst = latency;
        worst_entry = i;
      end
      for (int b = 0; b < 9; b++) begin
        if (latency <= bucket_limit[b]) begin
          bucket_count[b]++;
          break;
        end
      end
      if (latency > TAKE_LIMIT) begin
        int found;
        int kept;
        found = 0;
        kept = 0;
        foreach (candidate[c]) begin
          if (candidate[c].f2 == i) begin
            found++;
            kept += int'(candidate[c].kept);
          end
        end
        $display("take: entry %0d (ts %0d, clusters %0d/%0d, %0d brackets found, %0d kept) taken %0d cycles after its decision",
                 i, entry_ts[i], entry_cluster0[i], entry_cluster1[i], found, kept, latency);
        violations++;
      end
    end
    $display("take latency: maximum %0d cycles at entry %0d, %0d of %0d entries over %0d cycles",
             worst, worst_entry, violations, entry_count, TAKE_LIMIT);
    $display("take latency distribution: <=8 %0d, 9-16 %0d, 17-24 %0d, 25-32 %0d, 33-64 %0d, 65-128 %0d, 129-256 %0d, 257-512 %0d, >512 %0d",
             bucket_count[0], bucket_count[1], bucket_count[2], bucket_count[3], bucket_count[4],
             bucket_count[5], bucket_count[6], bucket_count[7], bucket_count[8]);
    errors += violations;
  endtask

  // load figures of the reference
  task automatic report_load();
    int openings_at [$];
    int run;
    int longest;
    int doubles;
    for (int i = 0; i < entry_count; i++) openings_at.push_back(0);
    foreach (candidate[c]) openings_at[candidate[c].f2]++;
    run = 0;
    longest = 0;
    doubles = 0;
    foreach (openings_at[i]) begin
      if (openings_at[i] > 0) run++;
      else run = 0;
      if (run > longest) longest = run;
      if (openings_at[i] > 1) doubles++;
    end
    $display("load (tolerance %0d, TS_WIDTH %0d): %0d entries, %0d dropped, ring peak %0d, undecided peak %0d",
             tol, TS_WIDTH, entry_count, dropped, ring_peak, backlog_peak);
    $display("load: %0d brackets found, %0d kept, held peak %0d", candidate.size(), kept_count, held_peak);
    $display("load: %0d entries open two brackets, longest run of entries that open one %0d, %0d reply stalls",
             doubles, longest, stall_first.size());
    foreach (segment_name[g]) begin
      int last;
      int found;
      last = (g + 1 < segment_start.size()) ? segment_start[g + 1] : entry_count;
      found = 0;
      foreach (candidate[c]) begin
        if (candidate[c].f2 >= segment_start[g] && candidate[c].f2 < last) found++;
      end
      $display("load: segment '%s' from entry %0d, %0d brackets found", segment_name[g], segment_start[g], found);
    end
    foreach (stall_first[s]) $display("load: reply stall while entries %0d to %0d are next to take", stall_first[s],
                                      stall_end[s] - 1);
  endtask

  initial begin
    int last_ts;
    if (!$value$plusargs("tol=%d", tol)) tol = 3;
    tolerance = 2'(tol);
    last_ts = build_train(40);

    // stalls are placed on the reference of the planned train
    entry_count = plan_ts.size();
    foreach (plan_ts[p]) begin
      entry_ts[p] = plan_ts[p];
      entry_cluster0[p] = plan_cluster0[p];
      entry_cluster1[p] = plan_cluster1[p];
      entry_overlap[p] = plan_overlap[p];
      entry_gap[p] = plan_gap[p];
      entry_amplitude[p] = plan_amplitude[p];
    end
    find_brackets();
    plan_stalls();
    entry_count = 0;

    #100;
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (next_pulse == plan_ts.size() && request_edge < 0 && !detection_request
              && decided == entry_count && taken == entry_count && int'(now) >= last_ts + SPI_OFFSET + 2 * DET_LAG);
        repeat (400) @(posedge clk);
      end
      begin
        wait (int'(now) >= last_ts + 4000);
        $display("time-out: %0d of %0d entries taken", taken, entry_count);
        errors++;
      end
    join_any
    disable fork;

    if (retire_pointer != attribute_pointer) begin
      $display("ERROR: ring holds %0d entries at the end", 9'(attribute_pointer - retire_pointer));
      errors++;
    end
    find_brackets();
    check_replies();
    check_takes();
    report_load();
    if (errors == 0) $display("TEST PASS");
    else begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
