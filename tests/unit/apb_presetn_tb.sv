`timescale 1ns/1ps

module apb_presetn_tb;

  localparam logic [27:0] THRESHOLD_RESET = 28'h0100000;
  localparam logic [15:0] MATCH_RESET = 16'he666;
  localparam logic [15:0] OVERLAP_RESET = 16'h8000;
  localparam logic [9:0]  AGING_RESET = 10'h040;
  localparam logic [1:0]  TOLERANCE_RESET = 2'd1;
  localparam logic [11:0] STATUS = 12'h018;
  localparam logic [11:0] SAMPLES = 12'h100;

  // 160 MHz against 49.98 MHz, so the phase between the clocks drifts by 8 ps every pclk cycle
  localparam realtime CLK_HALF = 3.125ns;
  localparam realtime PCLK_HALF = 10.004ns;

  typedef struct packed {
    logic [27:0] threshold;
    logic [15:0] match;
    logic [15:0] overlap;
    logic [9:0]  aging;
    logic [1:0]  tolerance;
  } config_t;

  localparam config_t RESET_CONFIG = '{THRESHOLD_RESET, MATCH_RESET, OVERLAP_RESET, AGING_RESET, TOLERANCE_RESET};

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_reset_stage = 1'b0;
  logic        apb_rst_n = 1'b0;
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
  logic [27:0] cycle = '0;
  logic [2:0]  beat = '0;
  int          window_left = 0;
  int          gap_left = 20;
  logic [8:0][31:0] counter_value;
  logic [27:0] det_threshold;
  logic [15:0] match_fraction;
  logic [15:0] overlap_fraction;
  logic [9:0]  aging_limit;
  logic [1:0]  tolerance;

  apb_registers #(.LANE_COUNT (4)) u_apb (
    .pclk, .presetn (apb_rst_n), .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata,
    .apb_prdata, .apb_pready, .apb_pslverr, .clk, .rst_n, .sample_done, .window_start,
    .window_open, .counter_value, .det_threshold, .match_fraction, .overlap_fraction, .aging_limit,
    .tolerance
  );

  initial begin
    #($urandom_range(20000, 0) * 1ps);
    forever #PCLK_HALF pclk = ~pclk;
  end

  always #CLK_HALF clk = ~clk;

  // The unit takes the reset after the top's two-stage synchronizer, so the bench drives that
  // net: low at once with presetn, high at the second rising pclk edge that samples presetn high.
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_reset_stage <= 1'b0;
      apb_rst_n <= 1'b0;
    end else begin
      apb_reset_stage <= 1'b1;
      apb_rst_n <= apb_reset_stage;
    end
  end

  // running core: a sample every eight beats, windows now and then, counters counting
  always @(posedge clk) begin
    cycle <= cycle + 28'd1;
    beat <= beat + 3'd1;
    sample_done <= (beat == 3'd6);
    if (sample_done) now <= now + 24'd1;
    window_start <= 1'b0;
    if (window_left > 0) begin
      window_left <= window_left - 1;
      window_open <= (window_left > 1);
    end else if (gap_left > 0) begin
      gap_left <= gap_left - 1;
    end else begin
      window_start <= 1'b1;
      window_open <= 1'b1;
      window_left <= int'($urandom_range(70, 40));
      gap_left <= int'($urandom_range(120, 0));
    end
  end

  always_comb begin
    counter_value[0] = {8'd0, now};
    for (int i = 1; i < 9; i++) counter_value[i] = {4'(i), cycle};
  end

  realtime last_clk_rise = 0;
  always @(posedge clk) last_clk_rise = $realtime;

  int errors = 0;
  int printed = 0;

  task automatic miss(input string message);
    errors++;
    if (printed < 60) $display("MISS %0t: %s", $time, message);
    printed++;
  endtask

  // configuration seen by the core, classified once a cycle
  typedef enum logic [1:0] {WATCH_OLD, WATCH_APPLYING, WATCH_NEW} watch_t;

  logic    watching = 1'b0;
  logic    released = 1'b0;
  config_t old_config;
  watch_t  watch_state = WATCH_OLD;
  int      watch_misses = 0;
  int      early_trials = 0;
  int      mixed_trials = 0;
  logic    early_seen;
  logic    mixed_seen;

  function automatic string show_config();
    return $sformatf("%07x %04x %04x %03x %0d", det_threshold, match_fraction, overlap_fraction,
                     aging_limit, tolerance);
  endfunction

  task automatic watch_miss(input string message);
    watch_misses++;
    if (watch_misses <= 3) miss($sformatf("%s (core sees %s, written %07x %04x %04x %03x %0d)", message,
                                          show_config(), old_config.threshold, old_config.match,
                                          old_config.overlap, old_config.aging, old_config.tolerance));
  endtask

  always @(negedge clk) begin
    logic held_old, held_new, fractions_old, fractions_new, apply_input;
    if (watching) begin
      held_old = det_threshold == old_config.threshold && aging_limit == old_config.aging
                 && tolerance == old_config.tolerance;
      held_new = det_threshold == THRESHOLD_RESET && aging_limit == AGING_RESET && tolerance == TOLERANCE_RESET;
      fractions_old = match_fraction == old_config.match && overlap_fraction == old_config.overlap;
      fractions_new = match_fraction == MATCH_RESET && overlap_fraction == OVERLAP_RESET;
      apply_input = window_start | (sample_done & ~window_open);
      case (watch_state)
        WATCH_OLD: begin
          if (held_old && fractions_old) begin
          end else if (held_old && fractions_new && apply_input) begin
            if (!released) begin
              early_seen = 1'b1;
              watch_miss("reset values applied before the synchronized release of presetn");
            end
            watch_state = WATCH_APPLYING;
          end else if (held_new && fractions_new) begin
            mixed_seen = 1'b1;
            watch_miss("reset values applied without the fractions in the applying cycle");
            watch_state = WATCH_NEW;
          end else begin
            mixed_seen = 1'b1;
            watch_miss("mixed configuration");
          end
        end
        WATCH_APPLYING: begin
          if (held_new && fractions_new) begin
            watch_state = WATCH_NEW;
          end else begin
            mixed_seen = 1'b1;
            watch_miss("configuration not fully applied the cycle after the applying cycle");
          end
        end
        default: begin
          if (!(held_new && fractions_new)) begin
            mixed_seen = 1'b1;
            watch_miss("configuration left the reset values");
          end
        end
      endcase
    end
  end

  // APB master, called at a rising pclk edge. The bus is driven 1 ps after the edge because
  // nonblocking assignments in a task run as blocking ones in Verilator.
  task automatic access_now(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits);
    #1ps;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1ps;
    apb_penable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (!apb_pready && waits < 40) begin
      waits++;
      @(posedge pclk);
    end
    if (!apb_pready) miss($sformatf("access to %03x hangs", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    #1ps;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits;
    @(posedge pclk);
    access_now(write, address, wdata, rdata, error, waits);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error) miss($sformatf("write %03x: pslverr", address));
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error || data !== expected)
      miss($sformatf("read %03x: %08x pslverr %0d, expected %08x", address, data, error, expected));
  endtask

  task automatic wait_loaded();
    logic [31:0] data;
    logic error;
    int tries;
    tries = 0;
    do begin
      apb_access(1'b0, STATUS, 32'd0, data, error);
      tries++;
    end while ((data[1] || !data[0]) && tries < 50);
    if (tries >= 50) miss($sformatf("configuration load never completes, STATUS %08x", data));
  endtask

  function automatic logic core_sees(input config_t expected);
    return det_threshold == expected.threshold && match_fraction == expected.match
           && overlap_fraction == expected.overlap && aging_limit == expected.aging
           && tolerance == expected.tolerance;
  endfunction

  task automatic wait_applied(input config_t expected, input string where);
    int cycles;
    cycles = 0;
    @(negedge clk);
    while (!core_sees(expected) && cycles < 400) begin
      cycles++;
      @(negedge clk);
    end
    if (!core_sees(expected)) miss($sformatf("%s: core sees %s", where, show_config()));
  endtask

  function automatic config_t random_config();
    config_t value;
    do value.threshold = 28'($urandom); while (value.threshold == THRESHOLD_RESET);
    do value.match = 16'($urandom); while (value.match == MATCH_RESET);
    do value.overlap = 16'($urandom); while (value.overlap == OVERLAP_RESET);
    do value.aging = 10'($urandom_range(1023, 16)); while (value.aging == AGING_RESET);
    value.tolerance = ($urandom_range(2, 0) == 0) ? 2'd0 : 2'($urandom_range(3, 2));
    return value;
  endfunction

  int trials = 0;
  int access_misses [2][4];

  task automatic run_trial(input logic counter_read, input int delay);
    config_t written;
    logic [31:0] data;
    logic error;
    int waits;
    int misses_before;
    logic [23:0] first_count;
    logic [23:0] last_count;
    logic access_ok;
    logic extra_load;
    realtime phase;
    string name;
    string outcome;

    name = counter_read ? "SAMPLES" : "STATUS";
    misses_before = errors;
    extra_load = 1'((trials + trials / 8) % 2);
    repeat ($urandom_range(20, 1)) @(posedge pclk);

    // configuration written and applied before the reset
    written = random_config();
    write_register(12'h004, {4'd0, written.threshold});
    write_register(12'h008, {16'd0, written.match});
    write_register(12'h00c, {16'd0, written.overlap});
    write_register(12'h010, {22'd0, written.aging});
    write_register(12'h014, {30'd0, written.tolerance});
    wait_loaded();

    // One more load flips the handshake toggles, so that both of their states meet the reset.
    if (extra_load) begin
      write_register(12'h014, {30'd0, written.tolerance});
      wait_loaded();
    end
    wait_applied(written, "written configuration never applied");
    old_config = written;
    watch_state = WATCH_OLD;
    watch_misses = 0;
    early_seen = 1'b0;
    mixed_seen = 1'b0;
    released = 1'b0;
    watching = 1'b1;

    // APB reset alone, 80 ns, released at a random point of the pclk period
    #($urandom_range(20000, 0) * 1ps);
    presetn = 1'b0;
    #80ns;
    presetn = 1'b1;
    @(posedge apb_rst_n);
    released = 1'b1;
    phase = $realtime - last_clk_rise;

    // the access under test: setup phase in the cycle that starts DELAY pclk edges after the release edge
    repeat (delay) @(posedge pclk);
    first_count = now;
    access_now(1'b0, counter_read ? SAMPLES : STATUS, 32'd0, data, error, waits);
    last_count = now;
    if (counter_read) access_ok = !error && waits <= 12 && data <= {8'd0, last_count} && data >= {8'd0, first_count};
    else access_ok = !error && waits == 0 && data[0];
    if (!access_ok) begin
      access_misses[counter_read][delay]++;
      miss($sformatf("%s read %0d cycles after release: %08x pslverr %0d after %0d waits", name, delay, data,
                     error, waits));
    end

    // reset values reloaded and applied as one set
    wait_loaded();
    wait_applied(RESET_CONFIG, "reset values never applied after presetn");
    watching = 1'b0;
    read_register(12'h004, {4'd0, THRESHOLD_RESET});
    read_register(12'h008, {16'd0, MATCH_RESET});
    read_register(12'h00c, {16'd0, OVERLAP_RESET});
    read_register(12'h010, {22'd0, AGING_RESET});
    read_register(12'h014, {30'd0, TOLERANCE_RESET});

    if (early_seen) early_trials++;
    if (mixed_seen) mixed_trials++;
    outcome = (errors == misses_before) ? "ok" : "MISS";
    $display("trial %0d: %s delay %0d, extra load %0d, clk phase %.3f ns: %08x pslverr %0d waits %0d, count %0d to %0d, early apply %0d, mix %0d: %s",
             trials, name, delay, extra_load, phase, data, error, waits, first_count, last_count, early_seen,
             mixed_seen, outcome);
    trials++;
  endtask

  initial begin
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 3;
    foreach (access_misses[kind, delay]) access_misses[kind][delay] = 0;

    #100ns;
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_loaded();
    wait_applied(RESET_CONFIG, "reset values after start");

    for (int round = 0; round < rounds; round++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int delay = 0; delay < 4; delay++) begin
          run_trial(kind == 1, delay);
        end
      end
    end

    for (int kind = 0; kind < 2; kind++) begin
      for (int delay = 0; delay < 4; delay++) begin
        string name;
        name = kind ? "SAMPLES" : "STATUS";
        $display("%s read %0d cycles after release: %0d of %0d trials missed", name, delay,
                 access_misses[kind][delay], rounds);
      end
    end
    $display("reset values applied before the release: %0d of %0d trials", early_trials, trials);
    $display("mixed or partial configuration: %0d of %0d trials", mixed_trials, trials);
    if (rst_n !== 1'b1) miss("core reset asserted");
    if (errors == 0 && trials == 8 * rounds) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("MISS: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
