`timescale 1ns/1ps

module garble_resolver_smoke_tb;

  localparam int F1_SAMPLE = 20;
  localparam int TOTAL_SAMPLES = 700;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         sample_valid = 1'b0;
  logic         sample_first = 1'b0;
  logic [47:0]  sample_data = '0;
  logic [127:0] event_in = '0;
  logic [127:0] event_out;
  logic         reply_tvalid;
  logic         reply_tready = 1'b1;
  logic [63:0]  reply_tdata;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  garble_resolver dut (
    .clk, .pclk, .rst_n, .presetn, .sample_valid, .sample_first, .sample_data,
    .event_in, .event_out, .reply_tvalid, .reply_tready, .reply_tdata,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out
  );

  always #3.125 clk = ~clk;
  always #10 pclk = ~pclk;

  int errors = 0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b1;
    apb_pwdata <= data;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // pulse pattern of one reply: F1, code positions, F2, SPI, and one unassigned pulse inside it
  function automatic int pulse_kind(int n);
    int offset;
    int positions [6] = '{1, 2, 4, 6, 10, 13};
    for (int p = 0; p < 6; p++) begin
      offset = F1_SAMPLE + 29 * positions[p];
      if (n >= offset && n < offset + 9) return 1;
    end
    if (n >= F1_SAMPLE && n < F1_SAMPLE + 9) return 1;
    if (n >= F1_SAMPLE + 406 && n < F1_SAMPLE + 415) return 1;
    if (n >= F1_SAMPLE + 493 && n < F1_SAMPLE + 502) return 1;
    if (n >= F1_SAMPLE + 45 && n < F1_SAMPLE + 54) return 2;
    return 0;
  endfunction

  // event bus runs through everything
  logic [127:0] event_history [3];
  always @(posedge clk) begin
    event_history[2] <= event_history[1];
    event_history[1] <= event_history[0];
    event_history[0] <= event_in;
  end
  always @(negedge clk) begin
    event_in <= {$urandom, $urandom, $urandom, $urandom};
  end
  int event_checks = 0;
  always @(posedge clk) begin
    if ($time > 100 && event_out !== event_history[1]) begin
      $error("event_out differs from event_in two cycles earlier");
      errors++;
    end
    event_checks++;
  end

  // reply port
  logic [63:0] replies [$];
  always @(posedge clk) begin
    if (!dut.core_rst_n && reply_tvalid) begin
      $error("reply_tvalid during core reset");
      errors++;
    end
    if (reply_tvalid && reply_tready) replies.push_back(reply_tdata);
  end

  // decisions as the cluster engine gives them, in ring order
  int decision_cluster [$];
  always @(posedge clk) begin
    if (dut.decision_valid) decision_cluster.push_back(int'(dut.decision_cluster0));
  end

  logic [63:0] expected_reply;
  int          unassigned;
  logic [31:0] value;
  logic        error;
  int          pulses;

  initial begin
    expected_reply = '0;
    expected_reply[23:0] = 24'(F1_SAMPLE);
    expected_reply[35:24] = 12'b1110_1000_1100;
    expected_reply[36] = 1'b1;
    expected_reply[56:46] = 11'd44;

    #200;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    apb_read(12'h000, value, error);
    if (value != 32'h4752_0301 || error) begin
      $error("ID reads %08x", value);
      errors++;
    end
    apb_write(12'h004, 32'h0010_0000, error);
    apb_write(12'h014, 32'h1, error);
    do apb_read(12'h018, value, error); while (value[1] || !value[0]);
    repeat (16) @(posedge clk);

    // samples back to back, no gaps
    pulses = 0;
    for (int n = 0; n < TOTAL_SAMPLES; n++) begin
      int kind;
      kind = pulse_kind(n);
      if (kind != 0 && pulse_kind(n - 1) == 0) pulses++;
      for (int b = 0; b < 8; b++) begin
        @(negedge clk);
        sample_valid = 1'b1;
        sample_first = (b == 0);
        if (kind == 1) sample_data = {12'd0, 12'd600, 12'd0, 12'd600};
        else if (kind == 2) sample_data = {12'd0, -12'sd600, 12'd0, -12'sd600};
        else sample_data = '0;
      end
    end
    @(negedge clk);
    sample_valid = 1'b0;
    repeat (400) @(posedge clk);

    // every pulse of the reply must join the cluster of F1; unassigned ones flag it incomplete
    unassigned = 0;
    foreach (decision_cluster[d]) begin
      if (decision_cluster[d] == 31) unassigned++;
      else if (decision_cluster[d] != decision_cluster[0]) begin
        $error("pulse %0d joined cluster %0d, F1 cluster %0d", d, decision_cluster[d], decision_cluster[0]);
        errors++;
      end
    end
    if (decision_cluster.size() != pulses) begin
      $error("%0d decisions for %0d pulses", decision_cluster.size(), pulses);
      errors++;
    end
    expected_reply[42:38] = 5'(decision_cluster[0]);
    expected_reply[45] = (unassigned != 0);
    if (replies.size() != 1 || replies[0] != expected_reply) begin
      $error("replies: %0d, first %016x, expected %016x", replies.size(),
             (replies.size() != 0) ? replies[0] : 64'd0, expected_reply);
      errors++;
    end

    begin
      logic [31:0] expected [9];
      expected = '{TOTAL_SAMPLES, pulses, 0, pulses, unassigned, 0, 1, 0, 0};
      for (int i = 0; i < 9; i++) begin
        apb_read(12'h100 + 12'(4 * i), value, error);
        if (value != expected[i] || error) begin
          $error("counter %03x reads %0d (error %0d), expected %0d", 12'h100 + 4 * i, value, error, expected[i]);
          errors++;
        end
      end
    end

    // core reset alone: counter reads fail, configuration stays
    rst_n = 1'b0;
    repeat (8) @(posedge pclk);
    apb_read(12'h100, value, error);
    if (!error || value != 0) begin
      $error("counter read during core reset did not fail");
      errors++;
    end
    apb_read(12'h004, value, error);
    if (error || value != 32'h0010_0000) begin
      $error("configuration lost in core reset");
      errors++;
    end
    rst_n = 1'b1;
    do apb_read(12'h018, value, error); while (value[1] || !value[0]);
    apb_read(12'h100, value, error);
    if (error || value != 0) begin
      $error("SAMPLES after core reset reads %0d", value);
      errors++;
    end
    if (dut.u_apb.active_threshold_q != 28'h0010_0000 && dut.u_apb.shadow_threshold_q != 28'h0010_0000) begin
      $error("shadow not reloaded after core reset");
      errors++;
    end

    $display("smoke: %0d pulses, %0d unassigned, %0d replies, %0d event checks", pulses, unassigned, replies.size(), event_checks);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #300us;
    $error("watchdog");
    $finish;
  end

endmodule
