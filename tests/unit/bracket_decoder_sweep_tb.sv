`timescale 1ns/1ps

module bracket_decoder_sweep_tb;

  localparam int TOL = 1;
  localparam logic [23:0] HALF_RANGE = 24'h80_0000;
  localparam logic [23:0] SWEEP_AGE = 24'h40_0000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] now = '0;
  logic [1:0]  tolerance = 2'(TOL);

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
    .TS_WIDTH   (24)
  ) u_bracket (
    .clk, .rst_n, .now, .tolerance, .attribute_pointer, .assignment_written,
    .read_request, .read_address, .read_grant, .read_valid, .read_data,
    .retire_pointer, .reply_valid, .reply_data, .reply_ready, .reply_lost
  );

  always #3.125 clk = ~clk;

  int errors = 0;

  task automatic expect_equal(input string name, input logic [63:0] value, input logic [63:0] expected);
    if (value !== expected) begin
      $display("ERROR %s: got 0x%0h, expected 0x%0h", name, value, expected);
      errors++;
    end
  endtask

  // ring entries, in time order
  logic [23:0] entry_ts [$];
  int          entry_cluster [$];
  logic [10:0] entry_amplitude [$];
  logic [63:0] expected_reply [$];

  task automatic add_entry(input int cluster, input logic [23:0] ts, input logic [10:0] amplitude);
    entry_ts.push_back(ts);
    entry_cluster.push_back(cluster);
    entry_amplitude.push_back(amplitude);
  endtask

  function automatic logic [63:0] framing_reply(input int cluster, input logic [23:0] f1,
                                                input logic [10:0] amplitude);
    return {7'd0, amplitude, 3'd0, 5'(cluster), 14'd0, f1};
  endfunction

  // time base: one sample every eight cycles, moved forward only while the ring is empty
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && cycle % 8 == 7) now <= now + 24'd1;
  end

  task automatic move_now(input logic [23:0] value);
    @(negedge clk);
    if (written != entry_ts.size() || decided != written || retire_pointer != attribute_pointer) begin
      $display("ERROR ring not empty before moving now to 0x%06h", value);
      errors++;
    end
    now = value;
  endtask

  task automatic wait_samples(input int samples);
    repeat (8 * samples) @(posedge clk);
  endtask

  // detection writes at now = ts + 6, decisions 60 cycles later
  int write_cycle [$];
  int written = 0;
  int decided = 0;
  int last_decision = -1000;

  always @(negedge clk) begin
    logic [23:0] age;
    decision_valid <= 1'b0;
    if (rst_n) begin
      if (detection_request && detection_grant) begin
        detection_request <= 1'b0;
        attribute_pointer <= attribute_pointer + 9'd1;
      end
      if (written < entry_ts.size()) age = now - entry_ts[written];
      if (!detection_request && written < entry_ts.size() && age >= 24'd6 && age < HALF_RANGE) begin
        detection_request <= 1'b1;
        detection_index <= attribute_pointer[7:0];
        detection_word <= {1'b0, 5'd31, 5'd31, 1'b0, 1'b0, entry_amplitude[written], entry_ts[written]};
        write_cycle.push_back(cycle);
        written++;
      end
      if (decided < written - (detection_request ? 1 : 0) && cycle >= write_cycle[decided] + 60
          && cycle >= last_decision + 50) begin
        decision_valid <= 1'b1;
        decision_index <= 8'(decided);
        decision_cluster0 <= 5'(entry_cluster[decided]);
        decision_cluster1 <= 5'd31;
        last_decision = cycle;
        decided++;
      end
    end
  end

  logic [63:0] observed_reply [$];
  int          observed_lost = 0;
  always @(posedge clk) begin
    if (rst_n && reply_valid && reply_ready) observed_reply.push_back(reply_data);
    if (rst_n && reply_lost) observed_lost++;
  end

  // The first pairs sit just below half the time stamp range and leave records at 0x7ffe05
  // (cluster 3) and 0x7ffe1d (cluster 12). The sample counter is then moved so that it passes
  // both records plus 2^22 one sample at a time, where the sweep must clear them, and moved
  // again to just before the wrap. The second pairs have F1 more than 2^23 samples after the
  // records, so a record left in place would read as newer than them and hide both replies.
  localparam logic [23:0] FIRST_F1 = 24'h7f_fc18;
  localparam logic [23:0] RECORD_3 = FIRST_F1 + 24'd493;
  localparam logic [23:0] RECORD_12 = FIRST_F1 + 24'd24 + 24'd493;

  initial begin
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (16) @(posedge clk);

    // records
    move_now(FIRST_F1 - 24'd200);
    add_entry(3, FIRST_F1, 11'd300);
    add_entry(12, FIRST_F1 + 24'd24, 11'd1500);
    add_entry(3, FIRST_F1 + 24'd406, 11'd301);
    add_entry(12, FIRST_F1 + 24'd24 + 24'd407, 11'd1501);
    expected_reply.push_back(framing_reply(3, FIRST_F1, 11'd300));
    expected_reply.push_back(framing_reply(12, FIRST_F1 + 24'd24, 11'd1500));
    wait_samples(1200);
    expect_equal("replies before the sweep", observed_reply.size(), 2);

    // through the sweep age
    move_now(RECORD_3 + SWEEP_AGE - 24'd64);
    wait_samples(128);

    // past the wrap
    move_now(RECORD_3 + HALF_RANGE - 24'd300);
    add_entry(12, RECORD_12 + HALF_RANGE + 24'd499, 11'd700);
    add_entry(3, RECORD_3 + HALF_RANGE + 24'd700, 11'd2047);
    add_entry(12, RECORD_12 + HALF_RANGE + 24'd499 + 24'd405, 11'd701);
    add_entry(3, RECORD_3 + HALF_RANGE + 24'd700 + 24'd406, 11'd0);
    expected_reply.push_back(framing_reply(12, RECORD_12 + HALF_RANGE + 24'd499, 11'd700));
    expected_reply.push_back(framing_reply(3, RECORD_3 + HALF_RANGE + 24'd700, 11'd2047));
    wait_samples(2200);

    expect_equal("replies after the wrap", observed_reply.size(), expected_reply.size());
    foreach (expected_reply[r]) begin
      if (r < observed_reply.size()) expect_equal($sformatf("reply %0d", r), observed_reply[r], expected_reply[r]);
      else $display("missing reply %0d: 0x%016h", r, expected_reply[r]);
    end
    expect_equal("lost brackets", observed_lost, 0);
    expect_equal("entries retired", retire_pointer, attribute_pointer);
    $display("record sweep: %0d entries, %0d replies, now 0x%06h", entry_ts.size(), observed_reply.size(), now);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
