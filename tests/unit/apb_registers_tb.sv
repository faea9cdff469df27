`timescale 1ns/1ps

module apb_registers_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        sample_done = 1'b0;
  logic        window_start = 1'b0;
  logic        window_open = 1'b0;
  logic [23:0] now = '0;
  logic [7:0]  strobe = '0;
  logic [8:0][31:0] counter_value;
  logic [27:0] det_threshold;
  logic [15:0] match_fraction;
  logic [15:0] overlap_fraction;
  logic [9:0]  aging_limit;
  logic [1:0]  tolerance;

  reset_synchronizer u_core_reset (.clk (clk), .rst_n (rst_n), .test_mode (1'b0), .rst_n_sync (core_rst_n));
  reset_synchronizer u_apb_reset (.clk (pclk), .rst_n (presetn), .test_mode (1'b0), .rst_n_sync (apb_rst_n));

  core_counters u_counters (
    .clk (clk), .rst_n (core_rst_n), .now (now),
    .pulse_detected (strobe[0]), .pulse_dropped (strobe[1]), .pulse_decided (strobe[2]),
    .pulse_unassigned (strobe[3]), .overlap_claim (strobe[4]), .reply_sent (strobe[5]),
    .reply_lost (strobe[6]), .align_error (strobe[7]), .counter_value (counter_value)
  );

  apb_registers #(.LANE_COUNT (4)) u_apb (
    .pclk, .presetn (apb_rst_n), .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr, .clk, .rst_n (core_rst_n), .sample_done, .window_start,
    .window_open, .counter_value, .det_threshold, .match_fraction, .overlap_fraction, .aging_limit,
    .tolerance
  );

  always #3.125 clk = ~clk;
  always #10 pclk = ~pclk;

  int errors = 0;
  int longest_wait = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, input int abort_after = -1);
    int waits;
    @(posedge pclk);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= wdata;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!apb_pready) begin
      waits++;
      if (waits == abort_after) rst_n = 1'b0;
      if (waits > 40) begin
        $error("access to %03x hangs", address);
        errors++;
        break;
      end
      @(posedge pclk);
    end
    if (waits > longest_wait) longest_wait = waits;
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    check(error == expect_error, $sformatf("write %03x: pslverr %0d", address, error));
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected, input logic expect_error);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    check(error == expect_error && data == expected,
          $sformatf("read %03x: %08x pslverr %0d, expected %08x pslverr %0d", address, data, error, expected, expect_error));
  endtask

  task automatic wait_loaded();
    logic [31:0] data;
    logic error;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, 12'h018, 32'd0, data, error);
      tries++;
    end while ((data[1] || !data[0]) && tries < 50);
    check(tries < 50, "configuration load never completes");
  endtask

  // sample boundaries outside windows apply the shadow
  task automatic sample_boundary();
    @(negedge clk);
    sample_done = 1'b1;
    @(negedge clk);
    sample_done = 1'b0;
  endtask

  task automatic check_config(input string where, input logic [27:0] threshold, input logic [15:0] match,
                              input logic [15:0] overlap, input logic [9:0] aging, input logic [1:0] tol);
    check(det_threshold == threshold && match_fraction == match && overlap_fraction == overlap
          && aging_limit == aging && tolerance == tol,
          $sformatf("%s: active %07x %04x %04x %03x %0d", where, det_threshold, match_fraction,
                    overlap_fraction, aging_limit, tolerance));
  endtask

  int expected_count [8];

  task automatic count_events(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      strobe = 8'($urandom);
      for (int i = 0; i < 8; i++) expected_count[i] += int'(strobe[i]);
    end
    @(negedge clk);
    strobe = '0;
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    for (int i = 0; i < 8; i++) expected_count[i] = 0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);

    // reset values and identification
    read_register(12'h000, 32'h4752_0401, 1'b0);
    read_register(12'h004, 32'h0010_0000, 1'b0);
    read_register(12'h008, 32'h0000_e666, 1'b0);
    read_register(12'h00c, 32'h0000_8000, 1'b0);
    read_register(12'h010, 32'h0000_0040, 1'b0);
    read_register(12'h014, 32'h0000_0001, 1'b0);
    wait_loaded();
    read_register(12'h018, 32'h0000_0001, 1'b0);

    // writes, masks and the aging floor
    write_register(12'h004, 32'hffff_ffff, 1'b0);
    read_register(12'h004, 32'h0fff_ffff, 1'b0);
    write_register(12'h004, 32'h0012_3456, 1'b0);
    write_register(12'h008, 32'hdead_1234, 1'b0);
    write_register(12'h00c, 32'h0000_4321, 1'b0);
    write_register(12'h010, 32'h0000_0005, 1'b0);
    read_register(12'h010, 32'h0000_0010, 1'b0);
    write_register(12'h010, 32'h0000_0123, 1'b0);
    write_register(12'h016, 32'h0000_0006, 1'b0);
    read_register(12'h008, 32'h0000_1234, 1'b0);
    read_register(12'h00c, 32'h0000_4321, 1'b0);
    read_register(12'h010, 32'h0000_0123, 1'b0);
    read_register(12'h014, 32'h0000_0002, 1'b0);

    // errors: RO, RC and unmapped writes, unmapped reads return 0
    write_register(12'h000, 32'h1, 1'b1);
    write_register(12'h018, 32'h1, 1'b1);
    write_register(12'h100, 32'h1, 1'b1);
    write_register(12'h120, 32'h1, 1'b1);
    write_register(12'h01c, 32'h1, 1'b1);
    write_register(12'h800, 32'h1, 1'b1);
    read_register(12'h01c, 32'h0, 1'b0);
    read_register(12'h124, 32'h0, 1'b0);
    read_register(12'hffc, 32'h0, 1'b0);
    read_register(12'h000, 32'h4752_0401, 1'b0);

    // shadow loads, applied at a sample boundary with no window open
    wait_loaded();
    check_config("before apply", 28'h0100000, 16'he666, 16'h8000, 10'h040, 2'd1);
    @(negedge clk);
    window_open = 1'b1;
    sample_boundary();
    check_config("boundary inside a window", 28'h0100000, 16'he666, 16'h8000, 10'h040, 2'd1);
    @(negedge clk);
    window_start = 1'b1;
    #1;
    check(match_fraction == 16'h1234 && overlap_fraction == 16'h4321, "fractions not bypassed in the applying cycle");
    @(negedge clk);
    window_start = 1'b0;
    window_open = 1'b0;
    check_config("after window start", 28'h0123456, 16'h1234, 16'h4321, 10'h123, 2'd2);

    // writes in a burst: the last value wins
    write_register(12'h008, 32'h0000_1111, 1'b0);
    write_register(12'h008, 32'h0000_2222, 1'b0);
    write_register(12'h008, 32'h0000_3333, 1'b0);
    wait_loaded();
    sample_boundary();
    check_config("after burst", 28'h0123456, 16'h3333, 16'h4321, 10'h123, 2'd2);

    // counters
    count_events(500);
    now = 24'h00abcd;
    repeat (4) @(posedge clk);
    read_register(12'h100, 32'h0000_abcd, 1'b0);
    for (int i = 0; i < 8; i++) begin
      read_register(12'h104 + 12'(4 * i), 32'(expected_count[i]), 1'b0);
    end
    read_register(12'h102, 32'h0000_abcd, 1'b0);

    // a read while the counter moves returns a value between start and end
    fork
      count_events(200);
      begin
        apb_access(1'b0, 12'h104, 32'd0, data, error);
        check(!error && data <= 32'(expected_count[0]) && data >= 32'(expected_count[0]) - 32'd200,
              $sformatf("moving counter read %0d", data));
      end
    join

    // core reset alone
    rst_n = 1'b0;
    repeat (2) @(posedge pclk);
    read_register(12'h104, 32'h0, 1'b1);
    read_register(12'h120, 32'h0, 1'b1);
    read_register(12'h008, 32'h0000_3333, 1'b0);
    write_register(12'h014, 32'h0000_0003, 1'b0);
    read_register(12'h018, 32'h0000_0002, 1'b0);
    check_config("in core reset", 28'h0100000, 16'he666, 16'h8000, 10'h040, 2'd1);
    rst_n = 1'b1;
    for (int i = 0; i < 8; i++) expected_count[i] = 0;
    wait_loaded();
    sample_boundary();
    check_config("after core reset", 28'h0123456, 16'h3333, 16'h4321, 10'h123, 2'd3);
    read_register(12'h104, 32'h0, 1'b0);

    // core reset asserting while a counter read waits
    apb_access(1'b0, 12'h108, 32'd0, data, error, 1);
    check(error && data == 0, $sformatf("read cut by core reset: %08x pslverr %0d", data, error));
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    wait_loaded();
    sample_boundary();
    check_config("after the cut read", 28'h0123456, 16'h3333, 16'h4321, 10'h123, 2'd3);

    // APB reset alone: registers to reset values, shadow reloaded, core keeps its active copy
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    check_config("in APB reset", 28'h0123456, 16'h3333, 16'h4321, 10'h123, 2'd3);
    presetn = 1'b1;
    @(posedge pclk);
    @(posedge pclk);
    @(posedge pclk);
    read_register(12'h008, 32'h0000_e666, 1'b0);
    wait_loaded();
    check_config("APB reset, before apply", 28'h0123456, 16'h3333, 16'h4321, 10'h123, 2'd3);
    sample_boundary();
    check_config("APB reset, applied", 28'h0100000, 16'he666, 16'h8000, 10'h040, 2'd1);

    // both resets together
    write_register(12'h010, 32'h0000_0200, 1'b0);
    wait_loaded();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    read_register(12'h010, 32'h0000_0040, 1'b0);
    wait_loaded();
    sample_boundary();
    check_config("after both resets", 28'h0100000, 16'he666, 16'h8000, 10'h040, 2'd1);

    check(longest_wait <= 12, $sformatf("pready low for %0d cycles", longest_wait));
    $display("apb: longest counter wait %0d pclk cycles", longest_wait);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #500us;
    $error("watchdog");
    $finish;
  end

endmodule
