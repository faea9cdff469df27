`timescale 1ns/1ps

module bracket_decoder_lag_tb #(
  parameter int TS_WIDTH = 24,
  parameter int LANE_COUNT = 4
);

  localparam int MAX_ENTRIES = 16384;
  localparam int TAKE_LIMIT = 32;
  localparam int REPLY_LIMIT = TAKE_LIMIT + 12;
  localparam int FRAME = 406;
  localparam int SPI_OFFSET = 493;
  localparam int CODE_STEP = 29;
  localparam int DET_LAG = 7;
  localparam int RING = 256;
  localparam int SLOT = 6;
  localparam int GRID_START = 40;
  localparam int PAUSE = 480;
  localparam int RESUMED = 80;
  localparam int LONE_CLUSTER = 4;
  localparam int CROWD = 4;
  localparam int LATE_F1 = 108;
  localparam int TOLERANCE = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] now = '0;
  logic [1:0]  tolerance = 2'(TOLERANCE);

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
    .LANE_COUNT (LANE_COUNT),
    .TS_WIDTH   (TS_WIDTH)
  ) u_bracket (
    .clk, .rst_n, .now, .tolerance, .attribute_pointer, .assignment_written,
    .read_request, .read_address, .read_grant, .read_valid, .read_data,
    .retire_pointer, .reply_valid, .reply_data, .reply_ready, .reply_lost
  );

  always #3.125 clk = ~clk;

  int    tol = TOLERANCE;
  string case_name;
  int    errors = 0;

  // planned pulses in time order
  int plan_ts [$];
  int plan_cluster0 [$];
  int plan_cluster1 [$];
  bit plan_overlap [$];
  int plan_amplitude [$];

  // planned brackets, as plan indices
  int bracket_f1 [$];
  int bracket_f2 [$];

  // ring entries as stored, time stamps unwrapped
  int entry_ts [MAX_ENTRIES];
  int entry_cluster0 [MAX_ENTRIES];
  int entry_cluster1 [MAX_ENTRIES];
  bit entry_overlap [MAX_ENTRIES];
  bit entry_gap [MAX_ENTRIES];
  int entry_amplitude [MAX_ENTRIES];
  int entry_count = 0;

  function automatic int amplitude();
    return $urandom_range(1100, 600);
  endfunction

  function automatic int f2_amplitude(input int number, input int amp1);
    int amp2;
    case (number % 3)
      0: amp2 = amp1 + $urandom_range(40);
      1: amp2 = amp1 / 2 - 1 - $urandom_range(40);
      default: amp2 = 2 * amp1 + 1 + $urandom_range(40);
    endcase
    return (amp2 > 2047) ? 2047 : amp2;
  endfunction

  function automatic void add_pulse(input int ts, input int cluster0, input bit overlap, input int amp);
    plan_ts.push_back(ts);
    plan_cluster0.push_back(cluster0);
    plan_cluster1.push_back(31);
    plan_overlap.push_back(overlap);
    plan_amplitude.push_back(amp);
  endfunction

  // The train keeps one grid of six-sample slots with its directions in turn, and pauses only leave
  // slots empty. Two train pulses of one direction then always lie a multiple of 18 or 24 samples
  // apart, never 406, so the train opens no bracket at tolerance 0.
  int slot = 0;
  int directions = 4;
  int direction_cluster [4] = '{0, 1, 2, 3};

  function automatic int slot_ts(input int index);
    return GRID_START + SLOT * index;
  endfunction

  function automatic void train(input int count);
    repeat (count) begin
      add_pulse(slot_ts(slot), direction_cluster[slot % directions], 1'b0, amplitude());
      slot++;
    end
  endfunction

  function automatic void skip_to(input int ts);
    while (slot_ts(slot) < ts) slot++;
  endfunction

  // F1 on the next slot and F2 406 samples later, alone in cluster LONE_CLUSTER
  function automatic void lone_bracket(input bit train_between, input int resume);
    int t1;
    int number;
    int amp1;
    int amp2;
    number = bracket_f1.size();
    amp1 = amplitude();
    amp2 = f2_amplitude(number, amp1);
    t1 = slot_ts(slot);
    slot++;
    bracket_f1.push_back(plan_ts.size());
    add_pulse(t1, LONE_CLUSTER, number % 4 == 1, amp1);
    if (train_between) begin
      while (slot_ts(slot) < t1 + 401) train(1);
    end
    skip_to(t1 + FRAME);
    bracket_f2.push_back(plan_ts.size());
    add_pulse(t1 + FRAME, LONE_CLUSTER, number % 4 == 2, amp2);
    skip_to(t1 + resume);
    train(RESUMED);
  endfunction

  // Four F1s on consecutive slots and a fifth on slot t1 + 108, each in a cluster of its own, in a
  // three-direction train. The train stops before the first F2, and the five F2s follow 406 samples
  // after their F1s, so the four first settle together and the fifth opens right after them.
  function automatic void crowd_brackets(input int count);
    int cluster [CROWD + 4];
    int t1 [CROWD + 1];
    int amp2 [CROWD + 1];
    int resume;

    // distinct clusters, three for the train
    for (int n = 0; n < CROWD + 4; n++) begin
      bit fresh;
      do begin
        cluster[n] = $urandom_range(4 * LANE_COUNT - 1);
        fresh = 1'b1;
        for (int m = 0; m < n; m++) if (cluster[m] == cluster[n]) fresh = 1'b0;
      end while (!fresh);
    end
    directions = 3;
    for (int n = 0; n < 3; n++) direction_cluster[n] = cluster[CROWD + 1 + n];

    // F1s in place of train pulses
    train(count);
    for (int e = 0; e <= CROWD; e++) begin
      int amp1;
      if (e == CROWD) while (slot_ts(slot) < t1[0] + LATE_F1) train(1);
      t1[e] = slot_ts(slot);
      slot++;
      amp1 = amplitude();
      amp2[e] = f2_amplitude(e, amp1);
      bracket_f1.push_back(plan_ts.size());
      add_pulse(t1[e], cluster[e], e % 4 == 1, amp1);
    end
    while (slot_ts(slot) < t1[0] + 401) train(1);

    // F2s off the grid, then a pause that clears the last SPI window
    for (int e = 0; e <= CROWD; e++) begin
      bracket_f2.push_back(plan_ts.size());
      add_pulse(t1[e] + FRAME, cluster[e], e % 4 == 2, amp2[e]);
    end
    resume = SLOT * $urandom_range(105, 101);
    skip_to(t1[0] + resume);
    train(RESUMED);
  endfunction

  // Case D places its pulses off the train grid, at least SLOT samples apart. Filler clusters are
  // kept clear of any pulse of theirs 406 samples back at the widest tolerance, so that only the
  // planned brackets open.
  localparam int ALIAS_SHIFT = 512;
  localparam int ALIAS_REACH = 13;
  localparam int WIDEST = 3;
  localparam int ALIAS_BRACKETS = 6;

  int next_free = GRID_START;
  int fixed_ts [$];
  bit fixed_member [$];
  int spread_ts [$];

  function automatic int deviation();
    return int'($urandom_range(2 * tol)) - tol;
  endfunction

  function automatic bit meets_frame(input int ts, input int cluster);
    for (int i = plan_ts.size() - 1; i >= 0 && plan_ts[i] >= ts - FRAME - WIDEST; i--) begin
      if ((plan_cluster0[i] == cluster || plan_cluster1[i] == cluster) && plan_ts[i] <= ts - FRAME + WIDEST) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void add_filler(input int ts, input int own);
    int cluster;
    do cluster = $urandom_range(4 * LANE_COUNT - 1);
    while (cluster == own || meets_frame(ts, cluster));
    add_pulse(ts, cluster, $urandom_range(7) == 0, amplitude());
  endfunction

  // pulses that fit strictly between neighbouring fixed time stamps
  function automatic int room(input int gap);
    return gap / SLOT - 1;
  endfunction

  function automatic int capacity();
    int total;
    total = fixed_ts.size() - 2;
    for (int i = 0; i + 1 < fixed_ts.size(); i++) total += room(fixed_ts[i + 1] - fixed_ts[i]);
    return total;
  endfunction

  // count time stamps at random strictly between the fixed ones, into spread_ts
  function automatic void spread(input int count);
    int share [$];
    int total;
    spread_ts.delete();
    total = 0;
    for (int i = 0; i + 1 < fixed_ts.size(); i++) begin
      share.push_back(0);
      total += room(fixed_ts[i + 1] - fixed_ts[i]);
    end
    if (count > total) count = total;
    repeat (count) begin
      int pick;
      do pick = $urandom_range(share.size() - 1);
      while (share[pick] >= room(fixed_ts[pick + 1] - fixed_ts[pick]));
      share[pick]++;
    end
    foreach (share[i]) begin
      int extra [$];
      int ts;
      for (int n = 0; n <= share[i]; n++) extra.push_back(0);
      repeat (fixed_ts[i + 1] - fixed_ts[i] - SLOT * (share[i] + 1)) extra[$urandom_range(share[i])]++;
      ts = fixed_ts[i];
      for (int n = 0; n < share[i]; n++) begin
        ts += SLOT + extra[n];
        spread_ts.push_back(ts);
      end
    end
  endfunction

  // members of k among the fixed time stamps and fillers on spread_ts, in time order
  function automatic void add_merged(input int k);
    int f;
    int s;
    f = 0;
    s = 0;
    while (f < fixed_ts.size() || s < spread_ts.size()) begin
      if (s < spread_ts.size() && (f >= fixed_ts.size() || spread_ts[s] < fixed_ts[f])) begin
        add_filler(spread_ts[s], k);
        s++;
      end else begin
        if (fixed_member[f]) begin
          if (meets_frame(fixed_ts[f], k)) add_filler(fixed_ts[f], k);
          else add_pulse(fixed_ts[f], k, $urandom_range(3) == 0, amplitude());
        end
        f++;
      end
    end
  endfunction

  // One bracket of cluster k with count entries between F1 and F2. Members of k lie on some code
  // positions, and before F1 others lie 512 samples early on clear positions, the latest of them
  // right before F1 and none more than 13 entries before it. A train of lead pulses comes first.
  function automatic void alias_bracket(input int count, input int lead);
    int number;
    int k;
    int t1;
    int t2;
    int amp1;
    int amp2;
    int first;
    int aliases;
    bit [13:1] code;
    bit [13:1] early;

    number = bracket_f1.size();
    k = $urandom_range(4 * LANE_COUNT - 1);
    amp1 = amplitude();
    amp2 = f2_amplitude(number, amp1);
    do code = 13'($urandom); while (code == '0 || code == '1);
    do early = 13'($urandom) & ~code; while (early == '0);
    first = 0;
    aliases = 0;
    for (int j = 13; j >= 1; j--) begin
      if (early[j]) begin
        first = j;
        aliases++;
      end
    end

    // lead train
    repeat (lead) begin
      add_filler(next_free, k);
      next_free += SLOT;
    end
    t1 = next_free + tol + $urandom_range(60) + ALIAS_SHIFT - CODE_STEP * first;

    // aliasing members of k, fillers only between them
    fixed_ts.delete();
    fixed_member.delete();
    for (int j = 1; j <= 13; j++) begin
      if (early[j]) begin
        fixed_ts.push_back(t1 + CODE_STEP * j - ALIAS_SHIFT + deviation());
        fixed_member.push_back(1'b1);
      end
    end
    spread($urandom_range(ALIAS_REACH - aliases));
    add_merged(k);

    bracket_f1.push_back(plan_ts.size());
    add_pulse(t1, k, number % 4 == 1, amp1);

    // code members, a near miss of k on a clear position and fillers up to count entries
    t2 = t1 + FRAME + deviation();
    fixed_ts.delete();
    fixed_member.delete();
    fixed_ts.push_back(t1);
    fixed_member.push_back(1'b0);
    for (int j = 1; j <= 13; j++) begin
      int ts;
      ts = -1;
      if (code[j]) ts = t1 + CODE_STEP * j + deviation();
      else if ($urandom_range(5) == 0) ts = t1 + CODE_STEP * j + (($urandom_range(1) == 0) ? -tol - 1 : tol + 1);
      if (ts >= 0) begin
        fixed_ts.push_back(ts);
        fixed_member.push_back(1'b1);
      end
    end
    fixed_ts.push_back(t2);
    fixed_member.push_back(1'b0);

    // drop members, those that cost room first, until count entries fit
    while (capacity() < count && fixed_ts.size() > 2) begin
      int best;
      int gain;
      best = 1 + $urandom_range(fixed_ts.size() - 3);
      gain = -1;
      for (int i = 1; i + 1 < fixed_ts.size(); i++) begin
        int saved;
        int ts;
        int member;
        ts = fixed_ts[i];
        member = fixed_member[i];
        fixed_ts.delete(i);
        fixed_member.delete(i);
        saved = capacity();
        fixed_ts.insert(i, ts);
        fixed_member.insert(i, member);
        if (saved > gain || (saved == gain && $urandom_range(1) == 0)) begin
          best = i;
          gain = saved;
        end
      end
      fixed_ts.delete(best);
      fixed_member.delete(best);
    end
    spread(count - (fixed_ts.size() - 2));
    add_merged(k);

    bracket_f2.push_back(plan_ts.size());
    add_pulse(t2, k, number % 4 == 2, amp2);

    // SPI member and a few fillers to the end of the window, then a pause
    fixed_ts.delete();
    fixed_member.delete();
    fixed_ts.push_back(t2);
    fixed_member.push_back(1'b0);
    if ($urandom_range(1) == 0) begin
      fixed_ts.push_back(t1 + SPI_OFFSET + deviation());
      fixed_member.push_back(1'b1);
    end
    fixed_ts.push_back(t1 + SPI_OFFSET + tol + SLOT);
    fixed_member.push_back(1'b0);
    spread($urandom_range(6));
    add_merged(k);
    next_free = t1 + SPI_OFFSET + tol + 60 + $urandom_range(60);
  endfunction

  function automatic void alias_brackets();
    int count [ALIAS_BRACKETS] = '{20, 35, 50, 66, 0, 0};
    count[4] = $urandom_range(34, 18);
    count[5] = $urandom_range(65, 36);
    count.shuffle();
    foreach (count[b]) alias_bracket(count[b], $urandom_range(400, 60));
  endfunction

  // Case A: F1 in the train, the slots from t1 + 401 to the resume empty but for F2.
  // Case B: F1 six samples after a long train, nothing until F2, the train back after the SPI window.
  // Case C: five brackets after 460 to 500 train pulses, as crowd_brackets builds them.
  // Case D: six brackets with 18 to 66 entries between F1 and F2, as alias_bracket builds them.
  // A pause drains the undecided queue before each train.
  function automatic int build_case(input string name);
    int count_a [6] = '{400, 415, 430, 445, 460, 423};
    int resume_a [6] = '{498, 504, 516, 522, 534, 510};
    int count_b [4] = '{2300, 2333, 2367, 2400};
    int resume_b [4] = '{498, 510, 522, 534};
    if (name == "a") begin
      foreach (count_a[b]) begin
        if (b > 0) skip_to(slot_ts(slot) + PAUSE);
        train(count_a[b]);
        lone_bracket(1'b1, resume_a[b]);
      end
    end else if (name == "c") begin
      crowd_brackets($urandom_range(500, 460));
    end else if (name == "d") begin
      alias_brackets();
    end else begin
      foreach (count_b[b]) begin
        if (b > 0) skip_to(slot_ts(slot) + PAUSE);
        train(count_b[b]);
        lone_bracket(1'b0, resume_b[b]);
      end
    end
    return plan_ts[plan_ts.size() - 1];
  endfunction

  // reference brackets from the bracket decoder rules, in opening order
  typedef struct {
    int          f1;
    int          f2;
    int          cluster;
    int          t1;
    int          settle_index;
    bit [13:1]   code;
    logic [63:0] word;
  } bracket_t;

  bracket_t reference [$];

  function automatic bit belongs(input int entry, input int cluster);
    return entry_cluster0[entry] == cluster || entry_cluster1[entry] == cluster;
  endfunction

  function automatic bit near(input int ts, input int centre);
    return ts >= centre - tol && ts <= centre + tol;
  endfunction

  function automatic void find_brackets();
    bit record_valid [32];
    int record [32];
    int oldest;
    reference.delete();
    foreach (record_valid[k]) record_valid[k] = 1'b0;
    oldest = 0;
    for (int p = 0; p < entry_count; p++) begin
      while (entry_ts[oldest] < entry_ts[p] - FRAME - tol) oldest++;
      for (int side = 0; side < 2; side++) begin
        int k;
        int f1;
        int t1;
        int last;
        bit [13:1] position;
        bit spi;
        bit code_overlap;
        bit incomplete;
        bracket_t b;
        k = (side == 0) ? entry_cluster0[p] : entry_cluster1[p];
        if (k == 31) continue;

        // F1 search and record
        f1 = -1;
        for (int j = oldest; j < p && f1 < 0; j++) begin
          if (belongs(j, k) && near(entry_ts[j], entry_ts[p] - FRAME)
              && (!record_valid[k] || entry_ts[j] > record[k] + tol)) f1 = j;
        end
        if (f1 < 0) continue;
        t1 = entry_ts[f1];
        record[k] = t1 + SPI_OFFSET;
        record_valid[k] = 1'b1;

        // code positions between F1 and F2
        position = '0;
        code_overlap = 1'b0;
        for (int j = f1 + 1; j < p; j++) begin
          if (!belongs(j, k)) continue;
          for (int n = 1; n <= 13; n++) begin
            if (near(entry_ts[j], t1 + CODE_STEP * n)) begin
              position[n] = 1'b1;
              code_overlap |= entry_overlap[j];
            end
          end
        end

        // SPI and the end of the bracket
        spi = 1'b0;
        last = p + 1;
        while (last < entry_count && entry_ts[last] <= t1 + SPI_OFFSET + tol) begin
          if (belongs(last, k) && near(entry_ts[last], t1 + SPI_OFFSET)) begin
            spi = 1'b1;
            code_overlap |= entry_overlap[last];
          end
          last++;
        end
        incomplete = 1'b0;
        for (int j = f1 + 1; j < last; j++) begin
          if (entry_gap[j] || entry_cluster0[j] == 31) incomplete = 1'b1;
        end

        b.f1 = f1;
        b.f2 = p;
        b.cluster = k;
        b.t1 = t1;
        b.settle_index = last;
        b.code = position;
        b.word = '0;
        b.word[TS_WIDTH-1:0] = TS_WIDTH'(t1);
        b.word[35:24] = {position[6], position[4], position[2], position[12], position[10], position[8],
                         position[5], position[3], position[1], position[13], position[11], position[9]};
        b.word[36] = spi;
        b.word[37] = position[7];
        b.word[42:38] = 5'(k);
        b.word[43] = entry_overlap[f1] | entry_overlap[p];
        b.word[44] = code_overlap;
        b.word[45] = incomplete;
        b.word[56:46] = 11'(entry_amplitude[f1]);
        b.word[57] = entry_amplitude[f1] > 2 * entry_amplitude[p] || entry_amplitude[p] > 2 * entry_amplitude[f1];
        reference.push_back(b);
      end
    end
  endfunction

  // time base: one sample every eight cycles
  int edge_number = 0;
  int reset_edge = 0;
  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    if (rst_n && edge_number % 8 == 7) now <= now + 24'd1;
  end

  // detection writes after the flat top, then issue and decision at the ring's pace
  int decision_edge [MAX_ENTRIES];
  int take_edge [MAX_ENTRIES];
  int decision_now [MAX_ENTRIES];
  int queue_at_write [MAX_ENTRIES];
  int ring_at_decision [MAX_ENTRIES];
  int next_pulse = 0;
  int request_edge = -1;
  int request_pulse;
  int dropped = 0;
  bit gap_pending = 1'b0;
  int last_issue = -1000;
  int decided = 0;
  int ring_peak = 0;
  int queue_peak = 0;
  int taken = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (detection_request && detection_grant) begin
        int issue;
        detection_request <= 1'b0;
        attribute_pointer <= attribute_pointer + 9'd1;
        issue = (edge_number + 5 > last_issue + 50) ? edge_number + 5 : last_issue + 50;
        last_issue = issue;
        decision_edge[entry_count] = issue + 48;
        take_edge[entry_count] = -1;
        queue_at_write[entry_count] = entry_count - decided;
        entry_count++;
        if (entry_count - decided > queue_peak) queue_peak = entry_count - decided;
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
        request_edge = -1;
        if (9'(attribute_pointer - retire_pointer) == 9'(RING)) begin
          dropped++;
          gap_pending = 1'b1;
        end else begin
          entry_ts[entry_count] = plan_ts[request_pulse];
          entry_cluster0[entry_count] = plan_cluster0[request_pulse];
          entry_cluster1[entry_count] = plan_cluster1[request_pulse];
          entry_overlap[entry_count] = plan_overlap[request_pulse];
          entry_gap[entry_count] = gap_pending;
          entry_amplitude[entry_count] = plan_amplitude[request_pulse];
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
    end
  end

  // Takes count at the edge that advances decoder_pointer_q past the entry, decisions at the edge
  // that samples decision_valid and replies at the edge that raises reply_valid with the word. A
  // value of now counts from the edge that first samples it, as a decision does.
  logic [63:0] reply_word [$];
  int          now_edge [int];
  int          reply_edge [$];
  int          lost_count = 0;
  int          decisions_seen = 0;
  logic [8:0]  pointer_seen = '0;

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
      if (!now_edge.exists(int'(now))) now_edge[int'(now)] = edge_number;
      if (decision_valid) begin
        decision_now[decisions_seen] = int'(now);
        ring_at_decision[decisions_seen] = int'(9'(attribute_pointer - retire_pointer));
        decisions_seen++;
      end
      if (reply_valid && reply_ready) begin
        reply_word.push_back(reply_data);
        reply_edge.push_back(edge_number - 1);
      end
      if (reply_lost) lost_count++;
    end
  end

  // The plan must give exactly its own brackets. In cases A and B each opens after the one before
  // has settled, so that none can be lost and each reply belongs to one bracket.
  task automatic check_plan();
    if (dropped != 0) begin
      $display("ERROR: %0d pulses met a full ring", dropped);
      errors++;
    end
    if (reference.size() != bracket_f2.size()) begin
      $display("ERROR: the reference finds %0d brackets, the plan has %0d", reference.size(), bracket_f2.size());
      errors++;
      return;
    end
    foreach (reference[c]) begin
      if (reference[c].f1 != bracket_f1[c] || reference[c].f2 != bracket_f2[c]) begin
        $display("ERROR: reference bracket %0d spans entries %0d to %0d, planned %0d to %0d", c,
                 reference[c].f1, reference[c].f2, bracket_f1[c], bracket_f2[c]);
        errors++;
      end
      if (case_name != "c" && c > 0 && reference[c - 1].settle_index >= reference[c].f2) begin
        $display("ERROR: bracket %0d opens before bracket %0d has settled", c, c - 1);
        errors++;
      end
    end
    if (case_name == "c") check_crowd();
    if (case_name == "d") check_alias();
  endtask

  // Case D holds only with enough entries between F1 and F2 and, among the 13 entries before F1, a
  // member of the bracket's cluster that lies 512 samples before a clear code position.
  task automatic check_alias();
    int positions;
    positions = 0;
    foreach (reference[c]) begin
      int f1;
      int between;
      int aliased;
      int farthest;
      string set_text;
      string alias_text;
      f1 = reference[c].f1;
      between = reference[c].f2 - f1 - 1;
      aliased = 0;
      farthest = 0;
      set_text = "";
      alias_text = "";
      for (int n = 1; n <= 13; n++) begin
        if (reference[c].code[n]) set_text = {set_text, $sformatf(" %0d", n)};
      end
      positions += $countones(reference[c].code);
      for (int back = 1; back <= ALIAS_REACH && back <= f1; back++) begin
        if (!belongs(f1 - back, reference[c].cluster)) continue;
        for (int n = 1; n <= 13; n++) begin
          if (!reference[c].code[n] && near(entry_ts[f1 - back] + ALIAS_SHIFT, reference[c].t1 + CODE_STEP * n)) begin
            alias_text = {alias_text, $sformatf(" %0d", n)};
            aliased++;
            farthest = back;
          end
        end
      end
      $display("bracket D%0d plan: cluster %0d, %0d entries between F1 and F2, positions set%s, aliases of clear positions%s back to F1 - %0d",
               c + 1, reference[c].cluster, between, (set_text == "") ? " none" : set_text,
               (alias_text == "") ? " none" : alias_text, farthest);
      if (between < 18) begin
        $display("ERROR: bracket D%0d has only %0d entries between F1 and F2", c + 1, between);
        errors++;
      end
      if (aliased == 0) begin
        $display("ERROR: bracket D%0d has no member of its cluster before F1 on a clear position", c + 1);
        errors++;
      end
    end
    if (positions == 0) begin
      $display("ERROR: no case D bracket sets a code position");
      errors++;
    end
  endtask

  // Case C holds only if the queue still lags at the F2s, so that they are decided 50 cycles apart,
  // and the four first brackets have nothing left to wait for but the fourth F2.
  task automatic check_crowd();
    int fourth;
    int last;
    fourth = reference[CROWD - 1].f2;
    for (int e = 0; e <= CROWD; e++) begin
      if (decision_edge[reference[e].f2] != decision_edge[fourth] + 50 * (e + 1 - CROWD)) begin
        $display("ERROR: F2 of bracket C%0d decided at cycle %0d, expected %0d", e + 1,
                 decision_edge[reference[e].f2] - reset_edge, decision_edge[fourth] + 50 * (e + 1 - CROWD) - reset_edge);
        errors++;
      end
      last = (e < CROWD) ? fourth : reference[e].f2;
      if (reference[e].settle_index - 1 != last) begin
        $display("ERROR: bracket C%0d waits for entry %0d, expected %0d", e + 1, reference[e].settle_index - 1, last);
        errors++;
      end
      if (e < CROWD && decision_now[fourth] - (reference[e].t1 + SPI_OFFSET + tol) < DET_LAG) begin
        $display("ERROR: bracket C%0d cannot settle by time at the decision of the fourth F2 (now %0d)", e + 1,
                 decision_now[fourth]);
        errors++;
      end
    end
  endtask

  task automatic check_brackets();
    int take_worst;
    int reply_worst;
    int take_over;
    int reply_over;
    int mismatched;
    int entry_worst;
    take_worst = -1;
    reply_worst = -1;
    take_over = 0;
    reply_over = 0;
    mismatched = 0;
    foreach (reference[c]) begin
      int f2;
      int limit;
      int take;
      int reply;
      int start;
      int due;
      bit ready;
      string take_text;
      string reply_text;
      string basis;
      string mark;
      f2 = reference[c].f2;
      limit = reference[c].t1 + SPI_OFFSET + tol;

      // settling conditions when F2 is decided
      ready = decision_now[f2] - limit >= DET_LAG && reference[c].settle_index == f2 + 1;
      start = decision_edge[f2];
      due = start + REPLY_LIMIT;
      basis = "";

      // Case C counts from the decision of the last entry up to the end of the SPI window, or from
      // the edge that samples now = end + DET_LAG when that comes later. The 32 cycles for the take
      // run from the decision, so a bracket that settles by time well after it gets 12 cycles.
      if (case_name == "c") begin
        int settle;
        int time_edge;
        settle = reference[c].settle_index - 1;
        time_edge = 0;
        if (now_edge.exists(limit + DET_LAG)) time_edge = now_edge[limit + DET_LAG];
        else begin
          $display("ERROR: now never reached %0d", limit + DET_LAG);
          errors++;
        end
        ready = 1'b1;
        if (decision_edge[settle] >= time_edge) begin
          start = decision_edge[settle];
          due = start + REPLY_LIMIT;
          basis = $sformatf(" after the decision at cycle %0d", start - reset_edge);
        end else begin
          start = time_edge;
          due = ((decision_edge[settle] + TAKE_LIMIT > time_edge) ? decision_edge[settle] + TAKE_LIMIT : time_edge) + 12;
          basis = $sformatf(" after now reaches %0d at cycle %0d", limit + DET_LAG, start - reset_edge);
        end
      end

      mark = "";
      take = (take_edge[f2] < 0) ? -1 : take_edge[f2] - decision_edge[f2];
      if (take < 0) begin
        take_text = "never";
        take_over++;
        mark = {mark, " take-missing"};
      end else begin
        take_text = $sformatf("%0d", take);
        if (take > take_worst) take_worst = take;
        if (take > TAKE_LIMIT) begin
          take_over++;
          mark = {mark, " take-late"};
        end
      end

      reply = -1;
      if (c < reply_word.size()) begin
        reply = reply_edge[c] - start;
        if (reply_word[c] !== reference[c].word) begin
          mismatched++;
          mark = {mark, " word"};
          $display("ERROR: reply %0d is %016x, expected %016x (bits %016x differ)", c, reply_word[c],
                   reference[c].word, reply_word[c] ^ reference[c].word);
        end
      end
      reply_text = (c < reply_word.size()) ? $sformatf("%0d%s", reply, basis) : "none";
      if (c >= reply_word.size()) begin
        mismatched++;
        mark = {mark, " reply-missing"};
      end else if (ready) begin
        if (reply > reply_worst) reply_worst = reply;
        if (reply_edge[c] > due) begin
          reply_over++;
          mark = {mark, " reply-late"};
        end
      end

      if (!ready) reply_text = {reply_text, " (not settled at the decision)"};
      if (mark != "") reply_text = {reply_text, " FAIL", mark};
      $display("bracket %s%0d: F1 ts %0d, F2 ts %0d, queue at F1 %0d, F2 decided at cycle %0d (now %0d, ring %0d), take latency %s, reply latency %s",
               case_name.toupper(), c + 1, reference[c].t1, entry_ts[f2], queue_at_write[reference[c].f1],
               decision_edge[f2] - reset_edge, decision_now[f2], ring_at_decision[f2], take_text, reply_text);
    end
    if (reply_word.size() > reference.size()) begin
      $display("ERROR: %0d replies beyond the %0d expected", reply_word.size() - reference.size(), reference.size());
      mismatched++;
    end

    entry_worst = 0;
    for (int i = 0; i < entry_count; i++) begin
      if (take_edge[i] >= 0 && take_edge[i] - decision_edge[i] > entry_worst) entry_worst = take_edge[i] - decision_edge[i];
    end

    $display("take latency of F2: maximum %0d cycles, %0d of %0d brackets over %0d (every entry: maximum %0d)",
             take_worst, take_over, reference.size(), TAKE_LIMIT, entry_worst);
    if (case_name == "c") begin
      $display("reply latency: maximum %0d cycles, %0d of %0d brackets late (over %0d after a decision, 12 after now)",
               reply_worst, reply_over, reference.size(), REPLY_LIMIT);
    end else begin
      $display("reply latency: maximum %0d cycles, %0d of %0d brackets over %0d", reply_worst, reply_over,
               reference.size(), REPLY_LIMIT);
    end
    $display("replies: %0d observed, %0d expected, %0d mismatched or missing", reply_word.size(),
             reference.size(), mismatched);
    $display("lost brackets: %0d reply_lost events, 0 expected", lost_count);
    $display("load: %0d entries, %0d dropped, ring peak %0d, undecided peak %0d", entry_count, dropped,
             ring_peak, queue_peak);
    errors += take_over + reply_over + mismatched + lost_count;
  endtask

  initial begin
    int last_ts;
    if (!$value$plusargs("case=%s", case_name)) case_name = "a";
    if (!$value$plusargs("tol=%d", tol)) tol = TOLERANCE;
    if (case_name != "a" && case_name != "b" && case_name != "c" && case_name != "d") begin
      $display("ERROR: unknown case %s", case_name);
      $display("TEST FAIL");
      $finish;
    end

    // The trains of cases A to C open brackets of their own above tolerance 0.
    if (tol < 0 || tol > WIDEST || (case_name != "d" && tol != 0)) begin
      $display("ERROR: case %s cannot run at tolerance %0d", case_name, tol);
      $display("TEST FAIL");
      $finish;
    end
    tolerance = 2'(tol);
    last_ts = build_case(case_name);
    if (plan_ts.size() > MAX_ENTRIES) $fatal(1, "plan of %0d pulses exceeds %0d", plan_ts.size(), MAX_ENTRIES);

    #100;
    @(negedge clk);
    rst_n = 1'b1;
    reset_edge = edge_number;
    fork
      begin
        wait (next_pulse == plan_ts.size() && request_edge < 0 && !detection_request
              && decided == entry_count && taken == entry_count
              && int'(now) >= last_ts + SPI_OFFSET + 2 * DET_LAG);
        repeat (400) @(posedge clk);
      end
      begin
        wait (int'(now) >= last_ts + 4000);
        $display("ERROR: time-out with %0d of %0d entries taken", taken, entry_count);
        errors++;
      end
    join_any
    disable fork;

    if (retire_pointer != attribute_pointer) begin
      $display("ERROR: ring holds %0d entries at the end", 9'(attribute_pointer - retire_pointer));
      errors++;
    end
    find_brackets();
    check_plan();
    check_brackets();
    if (errors == 0) $display("TEST PASS");
    else begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
