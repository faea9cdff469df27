`timescale 1ns/1ps

module front_end_tb;

  localparam int SAMPLES = 2500;
  localparam int MAX_CYCLES = 40000;
  localparam logic [27:0] THRESHOLD = 28'h0100000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sample_valid = 1'b0;
  logic         sample_first = 1'b0;
  logic [47:0]  sample_data = '0;

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [2:0]   beat_index;
  logic [47:0]  beat_data;
  logic [23:0]  sample_ts;
  logic [23:0]  now;
  logic         aging_tick;
  logic         align_error;
  logic         leading_edge;
  logic         pulse_valid;
  logic [23:0]  pulse_ts;
  logic [10:0]  pulse_amplitude;
  logic         pulse_overlap;
  logic         signature_valid;
  logic [383:0] signature;

  sample_ingest u_sample_ingest (
    .clk, .rst_n, .sample_valid, .sample_first, .sample_data,
    .beat_valid, .beat_first, .beat_last, .beat_index, .beat_data,
    .sample_ts, .now, .aging_tick, .align_error
  );

  envelope_detector u_envelope (
    .clk, .rst_n, .beat_valid, .beat_first, .beat_last, .beat_data, .sample_ts,
    .threshold (THRESHOLD),
    .leading_edge, .pulse_valid, .pulse_ts, .pulse_amplitude, .pulse_overlap
  );

  signature_builder u_signature (
    .clk, .rst_n, .scan_en (1'b0), .beat_valid, .beat_last, .beat_index, .beat_data,
    .leading_edge, .signature_valid, .signature
  );

  always #3.125 clk = ~clk;

  // stimulus, one entry per cycle
  logic         stream_valid [MAX_CYCLES];
  logic         stream_first [MAX_CYCLES];
  logic [47:0]  stream_data [MAX_CYCLES];
  int           stream_length;

  // complete samples as the specification aligns them
  int           channel_i [SAMPLES+64][16];
  int           channel_q [SAMPLES+64][16];
  int           accept_cycle [SAMPLES+64];
  int           complete_count;
  int           expected_align_errors;

  int           errors = 0;
  int           cycle = 0;

  function automatic int saturate12(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  // nearest, ties to even, for a divisor that is a power of two
  function automatic longint round_even(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  // build the beat stream
  initial begin
    int amplitude_i [4][16];
    int amplitude_q [4][16];
    int remaining [4];
    int position;
    int n;
    int value_i;
    int value_q;
    int sample_i [16];
    int sample_q [16];
    int beats;
    position = 0;
    for (int p = 0; p < 4; p++) remaining[p] = 0;
    n = 0;
    while (position < MAX_CYCLES - 200 && n < SAMPLES) begin
      // pulses of 9 samples, up to two at once
      for (int p = 0; p < 2; p++) begin
        if (remaining[p] == 0 && $urandom_range(99) < 4) begin
          int level;
          level = (p == 1) ? $urandom_range(1200, 100) : $urandom_range(2047, 250);
          remaining[p] = 9;
          for (int c = 0; c < 16; c++) begin
            amplitude_i[p][c] = $urandom_range(2 * level) - level;
            amplitude_q[p][c] = $urandom_range(2 * level) - level;
          end
        end
      end
      for (int c = 0; c < 16; c++) begin
        value_i = $urandom_range(16) - 8;
        value_q = $urandom_range(16) - 8;
        for (int p = 0; p < 2; p++) begin
          if (remaining[p] != 0) begin
            value_i += amplitude_i[p][c];
            value_q += amplitude_q[p][c];
          end
        end
        sample_i[c] = saturate12(value_i);
        sample_q[c] = saturate12(value_q);
      end
      if ($urandom_range(99) == 0) begin
        for (int c = 0; c < 16; c++) begin
          sample_i[c] = -2048;
          sample_q[c] = -2048;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (remaining[p] != 0) remaining[p]--;
      end

      // an aborted partial sample, or stray beats with no sample in progress
      if ($urandom_range(99) < 2) begin
        beats = $urandom_range(7, 1);
        for (int b = 0; b < beats; b++) begin
          stream_valid[position] = 1'b1;
          stream_first[position] = (b == 0);
          stream_data[position] = {$urandom, $urandom};
          position++;
        end
        expected_align_errors++;
      end else if ($urandom_range(99) < 2) begin
        stream_valid[position] = 1'b1;
        stream_first[position] = 1'b0;
        stream_data[position] = {$urandom, $urandom};
        position++;
      end

      for (int b = 0; b < 8; b++) begin
        while ($urandom_range(99) < 15) begin
          stream_valid[position] = 1'b0;
          stream_first[position] = 1'b0;
          stream_data[position] = {$urandom, $urandom};
          position++;
        end
        stream_valid[position] = 1'b1;
        stream_first[position] = (b == 0);
        stream_data[position] = {12'(sample_q[2*b+1]), 12'(sample_i[2*b+1]), 12'(sample_q[2*b]), 12'(sample_i[2*b])};
        position++;
      end
      for (int c = 0; c < 16; c++) begin
        channel_i[n][c] = sample_i[c];
        channel_q[n][c] = sample_q[c];
      end
      accept_cycle[n] = position - 1;
      n++;
    end
    complete_count = n;
    stream_length = position;
  end

  // expected pulses
  longint energy [SAMPLES+64];
  int     edge_sample [$];
  int     expected_pulses;

  task automatic check_pulse(input int index, input int ts, input int amplitude, input logic overlap,
                             input logic [383:0] observed_signature, input int signature_cycle);
    int n;
    int expected_amplitude;
    logic expected_overlap;
    logic [383:0] expected_signature;
    n = edge_sample[index];
    expected_amplitude = int'(round_even(energy[n+2], 17));
    expected_overlap = 1'b0;
    for (int m = n + 2; m <= n + 5; m++) begin
      if (energy[m] >= 2 * energy[m-1] || 2 * energy[m] < energy[m-1]) expected_overlap = 1'b1;
    end
    for (int c = 0; c < 16; c++) begin
      longint sum_i;
      longint sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int m = n + 2; m <= n + 5; m++) begin
        sum_i += channel_i[m][c];
        sum_q += channel_q[m][c];
      end
      expected_signature[24*c +: 12] = 12'(saturate12(int'(round_even(sum_i, 2))));
      expected_signature[24*c+12 +: 12] = 12'(saturate12(int'(round_even(sum_q, 2))));
    end
    if (ts != n || amplitude != expected_amplitude || overlap != expected_overlap) begin
      $error("pulse %0d: ts %0d amp %0d ovl %0d, expected ts %0d amp %0d ovl %0d",
             index, ts, amplitude, overlap, n, expected_amplitude, expected_overlap);
      errors++;
    end
    if (observed_signature != expected_signature) begin
      $error("pulse %0d (ts %0d): signature differs", index, n);
      errors++;
    end
    // stream position t is driven in cycle t + 1
    if (signature_cycle != accept_cycle[n+5] + 1 + 3) begin
      $error("pulse %0d (ts %0d): signature ready in cycle %0d, expected %0d",
             index, n, signature_cycle, accept_cycle[n+5] + 1 + 3);
      errors++;
    end
  endtask

  int observed_edges = 0;
  int observed_pulses = 0;
  int observed_signatures = 0;
  int observed_align_errors = 0;
  int pulse_ts_seen [$];
  int pulse_amplitude_seen [$];
  logic pulse_overlap_seen [$];
  logic [383:0] signature_seen [$];
  int           signature_cycle_seen [$];
  int           pulse_cycle_seen [$];

  initial begin
    #20;
    @(negedge clk);
    rst_n = 1'b1;
    for (int t = 0; t < stream_length + 40; t++) begin
      @(negedge clk);
      if (t < stream_length) begin
        sample_valid = stream_valid[t];
        sample_first = stream_first[t];
        sample_data = stream_data[t];
      end else begin
        sample_valid = 1'b0;
        sample_first = 1'b0;
      end
    end
    @(negedge clk);

    // reference envelope and edges
    for (int n = 0; n < complete_count; n++) begin
      energy[n] = 0;
      for (int c = 0; c < 16; c++) begin
        energy[n] += longint'(channel_i[n][c]) * channel_i[n][c] + longint'(channel_q[n][c]) * channel_q[n][c];
      end
    end
    begin
      int last_edge;
      longint previous;
      last_edge = -100;
      previous = 0;
      for (int n = 0; n < complete_count; n++) begin
        if (energy[n] >= THRESHOLD && energy[n] >= 2 * previous && n - last_edge > 5) begin
          edge_sample.push_back(n);
          last_edge = n;
        end
        previous = energy[n];
      end
    end
    expected_pulses = 0;
    foreach (edge_sample[i]) begin
      if (edge_sample[i] + 5 < complete_count) expected_pulses++;
    end

    if (observed_edges != edge_sample.size()) begin
      $error("leading edges: %0d, expected %0d", observed_edges, edge_sample.size());
      errors++;
    end
    if (observed_align_errors != expected_align_errors) begin
      $error("alignment errors: %0d, expected %0d", observed_align_errors, expected_align_errors);
      errors++;
    end
    if (observed_pulses != expected_pulses || observed_signatures != expected_pulses) begin
      $error("pulses %0d, signatures %0d, expected %0d", observed_pulses, observed_signatures, expected_pulses);
      errors++;
    end
    if (now != 24'(complete_count)) begin
      $error("now %0d, expected %0d", now, complete_count);
      errors++;
    end
    for (int i = 0; i < observed_pulses && i < observed_signatures && i < edge_sample.size(); i++) begin
      check_pulse(i, pulse_ts_seen[i], pulse_amplitude_seen[i], pulse_overlap_seen[i],
                  signature_seen[i], signature_cycle_seen[i]);
      // the pulse list needs the overlap flag before the W+5 issue
      if (pulse_cycle_seen[i] != signature_cycle_seen[i] + 3) begin
        $error("pulse %0d: attributes %0d cycles after the signature, expected 3", i,
               pulse_cycle_seen[i] - signature_cycle_seen[i]);
        errors++;
      end
    end
    begin
      int overlapped;
      int full_scale;
      overlapped = 0;
      full_scale = 0;
      foreach (pulse_overlap_seen[i]) overlapped += int'(pulse_overlap_seen[i]);
      foreach (pulse_amplitude_seen[i]) full_scale += int'(pulse_amplitude_seen[i] == 11'd1024);
      $display("front end: %0d samples, %0d edges, %0d pulses (%0d overlapped, %0d full scale), %0d alignment errors",
               complete_count, edge_sample.size(), expected_pulses, overlapped, full_scale, expected_align_errors);
    end
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL: %0d errors", errors);
    $finish;
  end


  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (leading_edge) observed_edges++;
      if (align_error) observed_align_errors++;
      if (pulse_valid) begin
        pulse_ts_seen.push_back(int'(pulse_ts));
        pulse_amplitude_seen.push_back(int'(pulse_amplitude));
        pulse_overlap_seen.push_back(pulse_overlap);
        pulse_cycle_seen.push_back(cycle);
        observed_pulses++;
      end
      if (signature_valid) begin
        signature_seen.push_back(signature);
        signature_cycle_seen.push_back(cycle);
        observed_signatures++;
      end
    end
  end

endmodule
