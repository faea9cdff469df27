`timescale 1ns/1ps

module pulse_list_tb;

  localparam int PULSES = 900;
  localparam int MAX_CYCLES = 120000;
  localparam int ISSUE_SPACING = 50;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         signature_valid = 1'b0;
  logic [383:0] signature = '0;
  logic         pulse_valid = 1'b0;
  logic [23:0]  pulse_ts = '0;
  logic [10:0]  pulse_amplitude = '0;
  logic         pulse_overlap = 1'b0;
  logic         detection_request;
  logic [7:0]   detection_index;
  logic [47:0]  detection_word;
  logic         detection_grant = 1'b0;
  logic [8:0]   attribute_pointer;
  logic [8:0]   retire_pointer = '0;
  logic         next_valid;
  logic [383:0] next_signature;
  logic         next_overlap;
  logic [7:0]   next_index;
  logic         next_take = 1'b0;
  logic         pulse_dropped;

  pulse_list u_pulse_list (
    .clk, .rst_n, .scan_en, .signature_valid, .signature, .pulse_valid, .pulse_ts,
    .pulse_amplitude, .pulse_overlap, .detection_request, .detection_index, .detection_word,
    .detection_grant, .attribute_pointer, .retire_pointer, .next_valid, .next_signature,
    .next_overlap, .next_index, .next_take, .pulse_dropped
  );

  always #3.125 clk = ~clk;

  // pulses offered, in order
  logic [383:0] pulse_signature [PULSES];
  int           pulse_start [PULSES];
  logic [23:0]  pulse_time [PULSES];
  logic [10:0]  pulse_amp [PULSES];
  bit           pulse_ovl [PULSES];

  // stored entries, by store count
  int           entry_pulse [$];
  bit           entry_gap [$];
  int           entry_store_cycle [$];

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Trains of pulses 48 to 70 cycles apart. From pulse 300 the retire pointer is held for
  // 400 pulses, so the ring fills, later pulses are dropped, and stores resume with gap set.
  localparam int STALL_FIRST = 300;
  localparam int STALL_LAST = 700;

  task automatic build_pulses();
    int start;
    start = 20;
    for (int p = 0; p < PULSES; p++) begin
      for (int w = 0; w < 12; w++) pulse_signature[p][32*w +: 32] = $urandom;
      pulse_start[p] = start;
      pulse_time[p] = 24'($urandom);
      pulse_amp[p] = 11'($urandom);
      pulse_ovl[p] = ($urandom_range(3) == 0);
      start += ($urandom_range(3) == 0) ? $urandom_range(70, 48) : 48;
    end
  endtask

  // model state
  int  next_pulse = 0;
  int  stored = 0;
  int  dropped = 0;
  int  detected = 0;
  int  issued = 0;
  int  retired = 0;
  int  retire_seen = 0;
  int  last_issue = -1000;
  bit  gap_pending = 1'b0;
  bit  request_waited = 1'b0;
  int  attribute_due [$];

  // Every input is driven just after the rising edge. The signature bus carries junk until
  // after the falling edge and its real value from then to the next rising edge, which is
  // the only edge that may sample it.
  task automatic drive_cycle();
    int p;
    bit take;
    #0.5;
    signature_valid = 1'b0;
    pulse_valid = 1'b0;
    for (int w = 0; w < 12; w++) signature[32*w +: 32] = $urandom;

    // signature, then the attribute two cycles later
    if (next_pulse < PULSES && cycle == pulse_start[next_pulse]) begin
      signature_valid = 1'b1;
      attribute_due.push_back(next_pulse);
      next_pulse++;
    end
    if (attribute_due.size() > 0 && cycle == pulse_start[attribute_due[0]] + 2) begin
      p = attribute_due.pop_front();
      pulse_valid = 1'b1;
      pulse_ts = pulse_time[p];
      pulse_amplitude = pulse_amp[p];
      pulse_overlap = pulse_ovl[p];
    end else begin
      pulse_ts = 24'($urandom);
      pulse_amplitude = 11'($urandom);
      pulse_overlap = $urandom_range(1);
    end

    // attribute port, a cycle late when the assignment write takes it
    detection_grant = detection_request && (request_waited || $urandom_range(2) != 0);
    request_waited = detection_request && !detection_grant;

    // issue, at most every 50 cycles and sometimes later
    if (next_valid && issued >= stored)
      fail("next_valid with no entry waiting");
    else if (next_valid && cycle < entry_store_cycle[issued] + 5)
      fail($sformatf("entry %0d ready in cycle %0d, stored in %0d", issued, cycle, entry_store_cycle[issued]));
    take = next_valid && cycle >= last_issue + ISSUE_SPACING && ($urandom_range(4) != 0);
    next_take = take;
    if (take) last_issue = cycle;

    // retirement a few entries behind the issue, held during the stall
    if (retired < issued && !(next_pulse > STALL_FIRST && next_pulse < STALL_LAST) && $urandom_range(3) == 0)
      retired++;
    retire_pointer = 9'(retired);

    #3.5;
    if (signature_valid) signature = pulse_signature[next_pulse - 1];
    else if (stored > 0) signature = pulse_signature[entry_pulse[stored - 1]];
  endtask

  // outputs as the next rising edge sees them
  task automatic check_cycle();
    bit full;
    int e;
    logic [47:0] word;
    #2.0;
    full = (stored - retire_seen) == 256;
    if (pulse_dropped !== (signature_valid && full))
      fail($sformatf("pulse_dropped %b with %0d entries held", pulse_dropped, stored - retire_seen));
    retire_seen = retired;
    if (signature_valid) begin
      if (full) begin
        dropped++;
        gap_pending = 1'b1;
      end else begin
        entry_pulse.push_back(next_pulse - 1);
        entry_gap.push_back(gap_pending);
        entry_store_cycle.push_back(cycle);
        gap_pending = 1'b0;
        stored++;
      end
    end

    if (attribute_pointer !== 9'(detected))
      fail($sformatf("attribute_pointer %0d, expected %0d", attribute_pointer, 9'(detected)));
    if (detection_request && detection_grant) begin
      if (detected >= stored) begin
        fail("detection request with no entry stored");
      end else begin
        e = detected;
        word = {1'b0, 5'd31, 5'd31, entry_gap[e], pulse_ovl[entry_pulse[e]], pulse_amp[entry_pulse[e]],
                pulse_time[entry_pulse[e]]};
        if (detection_index !== 8'(e) || detection_word !== word)
          fail($sformatf("detection of entry %0d: index %0d word %012h, expected %0d %012h",
                         e, detection_index, detection_word, 8'(e), word));
      end
      detected++;
    end

    if (next_take) begin
      e = issued;
      if (e >= detected) begin
        fail($sformatf("entry %0d issued before its attribute word", e));
      end else begin
        if (next_index !== 8'(e))
          fail($sformatf("issue index %0d, expected %0d", next_index, 8'(e)));
        if (next_overlap !== pulse_ovl[entry_pulse[e]])
          fail($sformatf("entry %0d: next_overlap %b, expected %b", e, next_overlap, pulse_ovl[entry_pulse[e]]));
        for (int j = 0; j < 6; j++) begin
          if (next_signature[64*j +: 64] !== pulse_signature[entry_pulse[e]][64*j +: 64])
            fail($sformatf("entry %0d: signature SRAM %0d read %016h, expected %016h", e, j,
                           next_signature[64*j +: 64], pulse_signature[entry_pulse[e]][64*j +: 64]));
        end
      end
      issued++;
    end
  endtask

  initial begin
    build_pulses();
    #20;
    @(negedge clk);
    rst_n = 1'b1;
    while ((issued < stored || next_pulse < PULSES || attribute_due.size() > 0) && cycle < MAX_CYCLES) begin
      @(posedge clk);
      cycle++;
      drive_cycle();
      check_cycle();
    end

    if (next_pulse != PULSES || issued != stored || detected != stored)
      fail($sformatf("%0d of %0d pulses offered, %0d stored, %0d detected, %0d issued",
                     next_pulse, PULSES, stored, detected, issued));
    if (dropped == 0) fail("the ring never filled");
    $display("pulse list: %0d pulses, %0d stored, %0d dropped, %0d issued, %0d cycles",
             PULSES, stored, dropped, issued, cycle);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
